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
  input  logic [2:0]       slot_own_id,
  input  logic             behind_held,     // slot behind, on link 6, carries a flit for a held stop
  input  logic [STOPS-1:0] token_held,
  input  logic             drop_request,    // CTRL.TOKEN_DROP
  output logic             link_tok,
  output logic             link_own,
  output logic [2:0]       link_own_id,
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
  // leaving reset means that all eight tiles have. A token is issued only
  // in the tiles' odd cycles (issue_odd follows stop 0's count), into the
  // slot that reaches stop 0 in the next cycle, so that it passes every
  // stop in even cycles.
  logic issue_odd;

  always_ff @(posedge clk) begin
    issue_odd <= tiles_running & !issue_odd;
    issued    <= tiles_running & (issued | issue_odd);
  end

  assign first_token = tiles_running & !issued & issue_odd;

  // LOSS DETECTION
  // A lap without a pass ends with idle_cycles at 15 and still no token. A
  // held token stops the count for exactly the cycles by which it is delayed.
  // A loss found in an even cycle keeps the count at 15 for one cycle and
  // issues the new token in the odd cycle after it.
  logic lap_idle;

  assign held     = |token_held;
  assign lap_idle = !slot_tok & !held & (idle_cycles == 4'(LAP_CYCLES - 1));
  assign lost     = lap_idle & issue_odd;
  assign issue    = first_token | lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (slot_tok | moved | issue) begin
      idle_cycles <= '0;
    end else if (!held & !lap_idle) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  // PARITY OF THE TOKEN
  // A token that left a token register late passes in the tiles' odd
  // cycles. It is moved to the slot behind it, which restores the even
  // parity, unless that slot carries a flit for a held stop, which would
  // take a claimed token back into a register there.
  logic       move;
  logic       moved;
  logic       moved_own;
  logic [2:0] moved_own_id;

  assign move = slot_tok & !issue_odd & !drop_request & !behind_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= move;
    end
  end

  always_ff @(posedge clk) begin
    moved_own    <= slot_own;
    moved_own_id <= slot_own_id;
  end

  // SLOT HEADER
  assign drop_done   = drop_request & (slot_tok | moved);
  assign link_tok    = issue | ((moved | (slot_tok & !move)) & !drop_request);
  assign link_own    = (moved ? moved_own : slot_own & !move) & !drop_request;
  assign link_own_id = moved ? moved_own_id : slot_own_id;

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
