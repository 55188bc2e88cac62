// Two-entry ejection buffer with the parity check and the agent_out port.
module stop_eject
  import ring_pkg::*;
(
  input  logic                  clk,
  input  logic                  entry_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            stop_id,

  // RING
  input  logic [SLOT_WIDTH-1:0] ring_in,
  input  logic                  eject_kept,     // ejected whether or not the head is taken
  input  logic                  eject_popped,   // ejected if the head is taken this cycle
  output logic                  free_any,       // from registers, without this cycle's pop
  output logic                  free_both,
  output logic                  popped,
  output logic                  two_held_next,  // both entries hold a flit next cycle

  // AGENT
  output logic                  agent_out_valid,
  input  logic                  agent_out_ready,
  output logic [SLOT_WIDTH-1:0] agent_out_data,

  // EVENTS
  output logic                  ev_eject,
  output logic                  ev_parity_err,
  output logic                  ev_slow
);

  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH + 4;

  // PARITY CHECK
  logic [PAR_WIDTH-1:0] lane_parity;
  logic                 mismatch;

  always_comb begin
    for (int lane = 0; lane < PAR_WIDTH; lane++) begin
      lane_parity[lane] = ^ring_in[64 * lane +: 64];
    end
  end

  assign mismatch = lane_parity != ring_in[PAR_LSB +: PAR_WIDTH];

  // OCCUPANCY
  // The ejection test counts this cycle's pop, and agent_out_ready arrives
  // late, so it selects between the two outcomes last.
  logic eject;
  logic two_held;

  assign popped    = agent_out_valid & agent_out_ready;
  assign free_both = ~agent_out_valid;
  assign free_any  = ~two_held;
  assign eject     = popped ? eject_popped : eject_kept;

  assign two_held_next = popped ? (two_held & eject_popped) : (two_held | (agent_out_valid & eject_kept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agent_out_valid <= 1'b0;
      two_held        <= 1'b0;
      ev_eject        <= 1'b0;
      ev_parity_err   <= 1'b0;
    end else begin
      agent_out_valid <= eject | two_held | (agent_out_valid & ~popped);
      two_held        <= two_held_next;
      ev_eject        <= eject;
      ev_parity_err   <= eject & mismatch;
    end
  end

  // AGENT RATE
  // Each run of cycles in which the agent refuses a flit counts three up,
  // and each flit taken counts one down. An agent that is ready every
  // second cycle while flits wait gains one a flit and is slow from 8,
  // while a stall of any length counts once, so a fast agent is not slow
  // after it. The count stops at 11.
  logic [3:0] refused;
  logic       refusing;
  logic       refused_last;

  assign refusing = agent_out_valid & ~agent_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused      <= '0;
      refused_last <= 1'b0;
    end else begin
      refused_last <= refusing;
      if (refusing & ~refused_last) begin
        refused <= (refused > 4'd8) ? 4'd11 : refused + 4'd3;
      end else if (popped & (refused != 4'd0)) begin
        refused <= refused - 4'd1;
      end
    end
  end

  assign ev_slow = refused[3];

  // ENTRIES
  // agent_out is driven straight from the head entry. An ejected flit goes
  // to the head when it is empty or popped with the spare empty, and to the
  // spare entry otherwise. The spare moves up when the head is popped, and a
  // flit ejected in that cycle takes its place.
  logic                   head_load;
  logic                   spare_load;
  logic                   head_clk;
  logic                   spare_clk;
  logic [ENTRY_WIDTH-1:0] ejected;
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] spare;

  assign head_load  = popped ? (eject_popped | two_held) : (eject_kept & ~agent_out_valid);
  assign spare_load = popped ? (eject_popped & two_held) : (eject_kept & agent_out_valid);
  assign ejected    = {ring_in[PAR_LSB +: PAR_WIDTH], mismatch, ring_in[SRC_LSB +: 3], ring_in[PAYLOAD_WIDTH-1:0]};

  clock_gate u_head_gate (
    .clk       (entry_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_spare_gate (
    .clk       (entry_clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // The select is the registered two_held, so that the slot decision
  // reaches only the gate enable and not the 260 multiplexer selects.
  always_ff @(posedge head_clk) begin
    head <= two_held ? spare : ejected;
  end

  always_ff @(posedge spare_clk) begin
    spare <= ejected;
  end

  // AGENT_OUT
  // Bit 263 flags a parity mismatch, own and own_id are driven to zero.
  assign agent_out_data = {head[ENTRY_WIDTH-1 -: PAR_WIDTH],
                           4'b0000,
                           head[PAYLOAD_WIDTH + 3],
                           head[PAYLOAD_WIDTH +: 3],
                           stop_id,
                           agent_out_valid,
                           head[PAYLOAD_WIDTH-1:0]};

endmodule
