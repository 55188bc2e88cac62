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
  input  logic                  eject,
  output logic                  free_any,     // from registers, without this cycle's pop
  output logic                  free_both,

  // AGENT
  output logic                  agent_out_valid,
  input  logic                  agent_out_ready,
  output logic [SLOT_WIDTH-1:0] agent_out_data,

  // EVENTS
  output logic                  ev_eject,
  output logic                  ev_parity_err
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
  logic popped;
  logic two_held;
  logic write_pointer;
  logic read_pointer;

  assign popped    = agent_out_valid & agent_out_ready;
  assign free_both = ~agent_out_valid;
  assign free_any  = ~two_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agent_out_valid <= 1'b0;
      two_held        <= 1'b0;
      write_pointer   <= 1'b0;
      read_pointer    <= 1'b0;
      ev_eject        <= 1'b0;
      ev_parity_err   <= 1'b0;
    end else begin
      agent_out_valid <= eject | two_held | (agent_out_valid & ~popped);
      two_held        <= ~popped & (two_held | (agent_out_valid & eject));
      write_pointer   <= write_pointer ^ eject;
      read_pointer    <= read_pointer ^ popped;
      ev_eject        <= eject;
      ev_parity_err   <= eject & mismatch;
    end
  end

  // ENTRIES
  logic [ENTRY_WIDTH-1:0] entry_data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic                   gated_clk;
    logic [ENTRY_WIDTH-1:0] stored_data;

    clock_gate u_gate (
      .clk       (entry_clk),
      .enable    (eject & (write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= {ring_in[PAR_LSB +: PAR_WIDTH], mismatch, ring_in[SRC_LSB +: 3], ring_in[PAYLOAD_WIDTH-1:0]};
    end

    assign entry_data[entry] = stored_data;
  end

  // AGENT_OUT
  // Bit 263 flags a parity mismatch, own and own_id are driven to zero.
  logic [ENTRY_WIDTH-1:0] head;

  assign head = entry_data[read_pointer];

  assign agent_out_data = {head[ENTRY_WIDTH-1 -: PAR_WIDTH],
                           4'b0000,
                           head[PAYLOAD_WIDTH + 3],
                           head[PAYLOAD_WIDTH +: 3],
                           stop_id,
                           agent_out_valid,
                           head[PAYLOAD_WIDTH-1:0]};

endmodule
