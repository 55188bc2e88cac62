// Ring master on link 7 to 0: token issue, loss detection and regeneration.
module ring_master
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tiles_running,   // reset register of stop 0
  input  logic             slot_tok,        // slot entering link 7
  input  logic             slot_own,
  input  logic [STOPS-1:0] token_held,
  input  logic             drop_request,    // CTRL.TOKEN_DROP
  output logic             link_tok,
  output logic             link_own,
  output logic             drop_done,
  output logic             token_regen,
  output logic [31:0]      regen_count
);

  logic       issued;
  logic       first_token;
  logic       held;
  logic       lost;
  logic       issue;
  logic [3:0] idle_cycles;                   // cycles without a pass or a held token

  // FIRST TOKEN
  // Every tile reset register loads from the same synchronizer, so stop 0
  // leaving reset means that all eight tiles have.
  always_ff @(posedge clk) begin
    issued <= tiles_running;
  end

  assign first_token = tiles_running & !issued;

  // LOSS DETECTION
  // A lap without a pass ends with idle_cycles at 15 and still no token. A
  // held token stops the count for exactly the cycles by which it is delayed.
  assign held  = |token_held;
  assign lost  = !slot_tok & !held & (idle_cycles == 4'(LAP_CYCLES - 1));
  assign issue = first_token | lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (slot_tok | issue) begin
      idle_cycles <= '0;
    end else if (!held) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  // SLOT HEADER
  assign drop_done = drop_request & slot_tok;
  assign link_tok  = issue | (slot_tok & !drop_request);
  assign link_own  = slot_own & !drop_request;

  // REGENERATION
  // The pulse is registered, so it reaches stop 0 in the same cycle as the
  // new token leaves link 7.
  always_ff @(posedge clk) begin
    token_regen <= lost;
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (lost | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      regen_count <= '0;
    end else begin
      regen_count <= regen_count + 32'd1;
    end
  end

endmodule
