// Per-stop traffic counters, five of 32 bits for each stop.
module ring_counters
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [STOPS-1:0] ev_inject,
  input  logic [STOPS-1:0] ev_eject,
  input  logic [STOPS-1:0] ev_bounce,
  input  logic [STOPS-1:0] ev_parity_err,
  input  logic [STOPS-1:0] starve_event,
  input  logic [2:0]       stop_select,
  input  logic [2:0]       counter_select,   // word offset within the stop's block
  output logic [31:0]      counter_value
);

  localparam int COUNTERS = 5;

  logic [31:0] counts [STOPS][COUNTERS];

  // COUNTERS
  // Index order follows the offsets: INJECTED, EJECTED, BOUNCED,
  // PARITY_ERRORS, STARVE_EVENTS.
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_stop
    logic [COUNTERS-1:0] events;

    assign events = {starve_event[stop], ev_parity_err[stop], ev_bounce[stop], ev_eject[stop], ev_inject[stop]};

    // Each counter is clocked only on its event or in reset, so the gate's
    // enable covers every change of the count.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      logic        count_clk;
      logic [31:0] count;

      clock_gate u_count_gate (
        .clk       (clk),
        .enable    (events[index] | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counts[stop][index] = count;
    end
  end

  // READ
  assign counter_value = (counter_select < 3'(COUNTERS)) ? counts[stop_select][counter_select] : '0;

endmodule
