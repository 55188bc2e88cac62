// Registered destination hold and slow-agent flags for one column of facing tiles.
module ring_hold
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic [STOPS-1:0] ev_bouncing,
  input  logic [STOPS-1:0] ev_slow,
  output logic [STOPS-1:0] dst_hold,
  output logic [STOPS-1:0] dst_slow
);

  // No reset: both flags are 0 while the tiles are in reset.
  always_ff @(posedge clk) begin
    dst_hold <= ev_bouncing;
    dst_slow <= ev_slow;
  end

endmodule
