// Starvation detection from the wait reports of the eight stops.
module ring_starve
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [STOPS-1:0] ev_wait,
  input  logic [15:0]      threshold,
  input  logic             irq_enable,
  input  logic [STOPS-1:0] flag_clear,      // STARVE_FLAGS write 1 to clear
  output logic [STOPS-1:0] flags,
  output logic [STOPS-1:0] starve_event,
  output logic             alert
);

  // WAIT COUNTERS
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_stop
    logic        wait_clk;
    logic        waited;               // ev_wait of the cycle before
    logic [15:0] wait_cycles;
    logic [15:0] next_cycles;
    logic        reached;
    logic        counted;

    // next_cycles is never 0, so a threshold of 0 acts as 1 without a case
    // of its own. The count stops once reached, so it cannot wrap.
    assign next_cycles = wait_cycles + 16'd1;
    assign reached     = ev_wait[stop] & (next_cycles >= threshold);

    // The count and its flag change only while the stop waits and in the
    // cycle after, when they clear. They need no reset of their own: the
    // gate is open in reset, and ev_wait is 0 while the tiles are in reset.
    always_ff @(posedge clk) begin
      waited <= ev_wait[stop];
    end

    clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (ev_wait[stop] | waited | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (!ev_wait[stop]) begin
        wait_cycles <= '0;
      end else if (!reached) begin
        wait_cycles <= next_cycles;
      end
    end

    always_ff @(posedge wait_clk) begin
      if (!ev_wait[stop]) begin
        counted <= 1'b0;
      end else if (reached) begin
        counted <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      starve_event[stop] <= reached & !counted;
    end
  end

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= starve_event | (flags & ~flag_clear);
    end
  end

  // INTERRUPT
  // Registered so that the reg_clk synchronizer sees a single flop.
  always_ff @(posedge clk) begin
    alert <= |flags & irq_enable;
  end

endmodule
