// Registered destination hold flags for one column of facing tiles.
module ring_hold
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic [STOPS-1:0] ev_bouncing,
  output logic [STOPS-1:0] dst_hold
);

  // No reset: ev_bouncing is 0 while the tiles are in reset.
  always_ff @(posedge clk) begin
    dst_hold <= ev_bouncing;
  end

endmodule
