// Stop tile of the Altair-RS ring: ring stage, injection queues, ejection buffer and reservation.
module ring_stop #(
  parameter int QUEUE_DEPTH = 2
) (
  // CLOCK, RESET AND CONTROL (south edge)
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,
  input  logic         token_regen,     // pulse: the master issued a new token
  input  logic [7:0]   dst_hold,        // destinations whose trackers hold bounced flits
  input  logic         parity_inject,   // pulse: invert par[0] of the next accepted flit
  output logic         ev_inject,
  output logic         ev_eject,
  output logic         ev_bounce,
  output logic         ev_parity_err,
  output logic         ev_wait,
  output logic         ev_token_held,
  output logic         ev_bouncing,

  // SCAN (south edge)
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // RING (west in, east out)
  input  logic [271:0] ring_in,
  output logic [271:0] ring_out,

  // AGENT (north edge)
  input  logic         agent_in_valid,
  output logic         agent_in_ready,
  input  logic [271:0] agent_in_data,
  output logic         agent_out_valid,
  input  logic         agent_out_ready,
  output logic [271:0] agent_out_data
);

endmodule
