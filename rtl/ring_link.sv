// Link pipeline register between two neighbouring stops.
module ring_link
  import ring_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SLOT_WIDTH-1:0] slot_in,
  output logic [SLOT_WIDTH-1:0] slot_out
);

  logic [SLOT_WIDTH-1:PAYLOAD_WIDTH] header;
  logic [PAYLOAD_WIDTH-1:0]          payload;
  logic                              payload_clk;

  // HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= slot_in[SLOT_WIDTH-1:PAYLOAD_WIDTH];
    end
  end

  // PAYLOAD
  // The gate opens on the upstream tile's valid flop, so an empty slot
  // leaves the payload register unclocked.
  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (slot_in[VALID_BIT]),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= slot_in[PAYLOAD_WIDTH-1:0];
  end

  assign slot_out = {header, payload};

endmodule
