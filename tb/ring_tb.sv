module ring_tb;

  localparam int STOPS = 8;
  localparam int LAP = 16;

  // REGISTER MAP
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] STARVE_FLAGS     = 12'h004;
  localparam logic [11:0] STARVE_THRESHOLD = 12'h008;
  localparam logic [11:0] REGEN_COUNT      = 12'h00C;
  localparam logic [11:0] PARITY_INJECT    = 12'h010;
  localparam logic [11:0] COUNTERS         = 12'h100;
  localparam logic [11:0] INJECTED         = 12'h000;
  localparam logic [11:0] EJECTED          = 12'h004;
  localparam logic [11:0] BOUNCED          = 12'h008;
  localparam logic [11:0] PARITY_ERRORS    = 12'h00C;
  localparam logic [11:0] STARVE_EVENTS    = 12'h010;
  localparam logic [31:0] THRESHOLD_RESET  = 32'h0000_0400;

  // AGENT BEHAVIOUR
  localparam int SOURCE_OFF     = 0;
  localparam int SOURCE_UNIFORM = 1;   // any other stop
  localparam int SOURCE_FIXED   = 2;
  localparam int SOURCE_ANY     = 3;   // now and then its own stop, which the stop must discard
  localparam int SOURCE_TOWARD  = 4;   // source_dst for source_toward_percent of flits, else any other stop
  localparam int SINK_READY     = 0;
  localparam int SINK_STALL     = 1;
  localparam int SINK_RANDOM    = 2;
  localparam int SINK_SCHEDULE  = 3;
  localparam int SINK_ALTERNATE = 4;   // ready on the ring cycles of sink_odd's parity from sink_ready_from on
  localparam int SINK_PERCENT   = 5;   // ready on sink_ready_percent of the cycles

  // LIMITS
  localparam int     QUIET_CYCLES      = 48;
  localparam int     SERVICE_BOUND     = 48;    // arbiter 1, wait 16, token pass 15, lap 16
  localparam int     RESERVATION_BOUND = 80;    // wait 16, token pass 16, lap 16, margin
  localparam int     REGEN_BOUND       = 80;    // service, the lost lap and one lap to claim the new token
  localparam int     QUEUE_DEPTH       = 3;     // the tile's default
  localparam int     WORKLOAD_WINDOW   = 2000;
  localparam int     NEIGHBOR_WINDOW   = 1000;
  localparam int     IDLE_WINDOW       = 2000;
  localparam int     ACK_TIMEOUT       = 400;   // reg_clk cycles
  localparam int     REG_RESET_GRACE   = 4;     // reg_clk edges until reg_ack must be 0
  localparam longint NEVER             = 64'h7FFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real  period_ns = 0.943;
  int   clk_high_ps = 472;
  int   clk_low_ps = 471;
  int   reg_phase_ps = 0;
  int   seed = 1;
  string test_name = "workload";

  // AGENT PORTS
  logic [7:0]   in_valid = '0;
  logic [7:0]   valid_probe = '0;
  logic [7:0]   in_valid_port;
  logic [7:0]   in_ready;
  logic [271:0] in_data [STOPS];
  logic [7:0]   out_valid;
  logic [7:0]   out_ready = '0;
  logic [271:0] out_data [STOPS];

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // SCAN
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // DESIGN

  assign in_valid_port = in_valid | valid_probe;

  ring_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .agent0_in_valid  (in_valid_port[0]),
    .agent0_in_ready  (in_ready[0]),
    .agent0_in_data   (in_data[0]),
    .agent0_out_valid (out_valid[0]),
    .agent0_out_ready (out_ready[0]),
    .agent0_out_data  (out_data[0]),
    .agent1_in_valid  (in_valid_port[1]),
    .agent1_in_ready  (in_ready[1]),
    .agent1_in_data   (in_data[1]),
    .agent1_out_valid (out_valid[1]),
    .agent1_out_ready (out_ready[1]),
    .agent1_out_data  (out_data[1]),
    .agent2_in_valid  (in_valid_port[2]),
    .agent2_in_ready  (in_ready[2]),
    .agent2_in_data   (in_data[2]),
    .agent2_out_valid (out_valid[2]),
    .agent2_out_ready (out_ready[2]),
    .agent2_out_data  (out_data[2]),
    .agent3_in_valid  (in_valid_port[3]),
    .agent3_in_ready  (in_ready[3]),
    .agent3_in_data   (in_data[3]),
    .agent3_out_valid (out_valid[3]),
    .agent3_out_ready (out_ready[3]),
    .agent3_out_data  (out_data[3]),
    .agent4_in_valid  (in_valid_port[4]),
    .agent4_in_ready  (in_ready[4]),
    .agent4_in_data   (in_data[4]),
    .agent4_out_valid (out_valid[4]),
    .agent4_out_ready (out_ready[4]),
    .agent4_out_data  (out_data[4]),
    .agent5_in_valid  (in_valid_port[5]),
    .agent5_in_ready  (in_ready[5]),
    .agent5_in_data   (in_data[5]),
    .agent5_out_valid (out_valid[5]),
    .agent5_out_ready (out_ready[5]),
    .agent5_out_data  (out_data[5]),
    .agent6_in_valid  (in_valid_port[6]),
    .agent6_in_ready  (in_ready[6]),
    .agent6_in_data   (in_data[6]),
    .agent6_out_valid (out_valid[6]),
    .agent6_out_ready (out_ready[6]),
    .agent6_out_data  (out_data[6]),
    .agent7_in_valid  (in_valid_port[7]),
    .agent7_in_ready  (in_ready[7]),
    .agent7_in_data   (in_data[7]),
    .agent7_out_valid (out_valid[7]),
    .agent7_out_ready (out_ready[7]),
    .agent7_out_data  (out_data[7]),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REFERENCE MODEL

  ring_ref u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // BENCH STATE

  typedef struct packed {
    logic [63:0]  not_before;   // edge at which the flit is offered at the earliest
    logic [2:0]   dst;
    logic [255:0] payload;
  } plan_t;

  longint      cycle = 0;
  int          errors = 0;

  typedef struct packed {
    logic [63:0]  cycle;
    logic [2:0]   source;
    logic [2:0]   dst;
    logic [255:0] payload;
  } transfer_t;

  plan_t       script [STOPS][$];
  transfer_t   transfer_log [$];        // every transfer on agent_in, flits for the stop itself too
  bit          transfer_log_on = 1'b0;
  bit          ready_probe_on = 1'b0;
  int          source_mode [STOPS];
  int          source_dst [STOPS];
  int          source_gap [STOPS];
  int          source_idle_percent [STOPS];
  int          source_left [STOPS];
  int          source_self_percent [STOPS];
  int          source_toward_percent [STOPS];
  bit [7:0]    offering = '0;
  int          gap_left [STOPS];

  int          sink_mode [STOPS];
  int          sink_stall_permille [STOPS];
  int          sink_stall_max [STOPS];
  int          sink_ready_percent [STOPS];
  bit          sink_odd [STOPS];
  longint      sink_ready_from [STOPS];
  longint      sink_pulses [STOPS][$];
  int          stall_left [STOPS];

  longint unsigned draw_state = 1;      // the served run's own random sequence, see draw

  int          bounce_expect [STOPS];       // -1 where only the bound applies
  int          regen_expect = 0;
  bit          starve_expect_zero = 1;

  bit          reg_monitor_on = 1'b0;
  bit          transfer_active = 1'b0;
  bit          transfer_write = 1'b0;
  int          transfer_acks = 0;
  int          transfer_cycles = 0;
  int          reg_reset_edges = 0;
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  realtime     ack_time = 0;
  realtime     ring_release_time = 0;
  event        request_raised;
  bit          request_write [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  int          requests_made = 0;
  int          requests_done = 0;
  logic [31:0] result_data = '0;
  bit          result_acked = 1'b0;

  bit          irq_enable_shadow = 1'b0;
  int          irq_grace = 0;

  int unsigned snapshot_delivered [2][STOPS];
  int unsigned snapshot_accepted [2][STOPS];
  int unsigned snapshot_from [2][STOPS];

  initial begin
    for (int k = 0; k < STOPS; k++) begin
      in_data[k] = '0;
      source_mode[k] = SOURCE_OFF;
      source_dst[k] = (k + 1) % STOPS;
      source_gap[k] = 0;
      source_idle_percent[k] = 0;
      source_left[k] = -1;
      source_self_percent[k] = 0;
      source_toward_percent[k] = 0;
      gap_left[k] = 0;
      sink_mode[k] = SINK_READY;
      sink_stall_permille[k] = 0;
      sink_stall_max[k] = 1;
      sink_ready_percent[k] = 100;
      sink_odd[k] = 1'b0;
      sink_ready_from[k] = NEVER;
      stall_left[k] = 0;
      bounce_expect[k] = -1;
      for (int copy = 0; copy < 2; copy++) begin
        snapshot_delivered[copy][k] = 0;
        snapshot_accepted[copy][k] = 0;
        snapshot_from[copy][k] = 0;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 30) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] payload;
    for (int word = 0; word < 8; word++)
      payload[32*word +: 32] = $urandom;
    return payload;
  endfunction

  function automatic int stop_at(int stop);
    return (stop + 2 * STOPS) % STOPS;
  endfunction

  // A splitmix64 sequence that only the bench steps, so that a run repeats whatever seeds the
  // simulator gives $urandom (gate-level runs reseed it).
  function automatic int draw(int range);
    longint unsigned mixed;
    draw_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = draw_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return int'(mixed % 64'(range));
  endfunction

  // RING CYCLE PARITY
  // The stops count cycles from the end of the ring reset, cycle 0 being even. agent_in_ready is
  // a register that the reset clears and that rises at the first edge after the tiles leave
  // reset, so the first bench cycle in which it reads 1 is ring cycle 1. A cycle is named by the
  // bench's count at the edge that ends it, as transfers are.
  longint ring_cycle_zero = -1;     // bench cycle of ring cycle 0, -1 until agent_in_ready rises

  function automatic void watch_ring_start();
    if (!rst_n) begin
      ring_cycle_zero = -1;
    end else if (ring_cycle_zero < 0 && in_ready != 8'h00) begin
      if (in_ready != 8'hFF)
        fail($sformatf("agent_in_ready of stops %b rose a cycle after the others after the ring reset", ~in_ready));
      ring_cycle_zero = cycle - 1;
    end
  endfunction

  function automatic bit ring_odd(longint at);
    return (at - ring_cycle_zero) % 2 != 0;
  endfunction

  // TOKEN PARITY
  // The token passes every stop in even cycles, and after a late exit from a token register in
  // odd cycles until it next waits in one or the master moves it. ring_in is not a port, so the
  // token's slot is read from a claimant's flit in its reserved slot. +token_parity=odd expects
  // the other parity and must fail.
  //
  // A late exit at stop k needs a bounced flit for k in all eight even slots, and a bounce needs a
  // stall of agent k. The parity is therefore held to its value at the ring reset or the last
  // check until a stop that has stalled has eight flits outstanding, or, with the token in odd
  // cycles, until any agent stalls. The next check takes the parity that it finds.
  //
  // No stop is held without a stall, and the master moves a token in odd cycles at its first pass
  // of link 7 to 0 with no flit for a held stop behind it. Two laps after every agent's stall has
  // drained, the token is back in even cycles.
  localparam int LATE_EXIT_FLITS = 8;
  localparam int TOKEN_SETTLE    = 2 * LAP;

  bit     token_odd_expected = 1'b0;
  bit     token_odd_now = 1'b0;         // parity that the checks hold the token to
  longint token_known_from = 0;         // cycle from which that parity is known
  longint token_open_at = -1;           // last cycle in which the token may have changed parity
  longint token_stall_at = -1;          // last cycle in which a stop may have been held
  int     token_checks = 0;
  int     token_checks_open = 0;
  int     token_found_late = 0;         // open checks that found the token in the other parity

  always @(posedge clk) begin
    if (!rst_n) begin
      token_odd_now = token_odd_expected;
      token_known_from = cycle;
    end else begin
      for (int k = 0; k < STOPS; k++)
        if (u_ref.pace_open[k] && (u_ref.flits_for(k) >= LATE_EXIT_FLITS || token_odd_now != token_odd_expected))
          token_open_at = cycle;
      if (u_ref.pace_open != 8'h00) begin
        token_stall_at = cycle;
      end else if (cycle == token_stall_at + TOKEN_SETTLE &&
                   (token_odd_now != token_odd_expected || token_open_at >= token_known_from)) begin
        token_odd_now = token_odd_expected;
        token_known_from = cycle;
      end
    end
  end

  // A case that has shown where the token is passes its parity, which is then checked whatever
  // happened before. A check of a cycle before the parity was last settled is left open.
  function automatic void check_token_parity(int stop, longint at, string how, int odd = -1);
    bit expected = odd < 0 ? token_odd_now : odd[0];
    token_checks++;
    if (odd < 0 && (token_open_at >= token_known_from || at < token_known_from)) begin
      token_checks_open++;
      token_found_late += int'(ring_odd(at) != token_odd_expected);
    end else if (ring_odd(at) != expected) begin
      fail($sformatf("the token's slot was on stop %0d's ring_in in %s cycle %0d (%s), expected in %s cycles",
                     stop, phase_name(ring_odd(at)), at, how, phase_name(expected)));
      return;
    end
    if (at > token_open_at) begin
      token_odd_now = ring_odd(at);
      token_known_from = at;
    end
  endfunction

  // CLOCKS

  task automatic run_clk();
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clk();
    #(reg_phase_ps * 1ps);
    forever begin
      reg_clk = 1'b1;
      #(2500 * 1ps);
      reg_clk = 1'b0;
      #(2500 * 1ps);
    end
  endtask

  // AGENTS

  function automatic void present(int k, int destination, logic [255:0] payload);
    logic [271:0] flit;
    flit[255:0] = payload;
    flit[271:256] = 16'($urandom);       // the stop must ignore every header bit but dst
    flit[259:257] = 3'(destination);
    in_data[k] <= flit;
    in_valid[k] <= 1'b1;
    offering[k] = 1'b1;
  endfunction

  // One of the six stops other than the source and the avoided one, drawn evenly.
  function automatic int other_stop(int source, int avoided);
    int other = draw(STOPS - 2);
    for (int stop = 0; stop < STOPS; stop++)
      if (stop != source && stop != avoided) begin
        if (other == 0)
          return stop;
        other--;
      end
    return avoided;
  endfunction

  function automatic int next_destination(int k);
    case (source_mode[k])
      SOURCE_FIXED: return source_dst[k];
      SOURCE_ANY:   if ($urandom_range(99) < source_self_percent[k]) return k;
      SOURCE_TOWARD: begin
        if (draw(100) < source_toward_percent[k])
          return source_dst[k];
        return other_stop(k, source_dst[k]);
      end
      default:      ;
    endcase
    return (k + 1 + $urandom_range(STOPS - 2)) % STOPS;
  endfunction

  function automatic void drive_source(int k);
    bit transferred = in_valid[k] && in_ready[k];

    if (offering[k] && !transferred)
      return;
    if (transferred) begin
      if (transfer_log_on)
        transfer_log.push_back('{cycle: cycle, source: 3'(k), dst: in_data[k][259:257], payload: in_data[k][255:0]});
      offering[k] = 1'b0;
      gap_left[k] = source_gap[k];
    end
    if (gap_left[k] > 0) begin
      gap_left[k]--;
      in_valid[k] <= 1'b0;
      return;
    end

    if (script[k].size() > 0) begin
      if (longint'(script[k][0].not_before) <= cycle) begin
        plan_t plan = script[k].pop_front();
        present(k, int'(plan.dst), plan.payload);
      end else begin
        in_valid[k] <= 1'b0;
      end
      return;
    end

    if (source_mode[k] != SOURCE_OFF && source_left[k] != 0 && $urandom_range(99) >= source_idle_percent[k]) begin
      present(k, next_destination(k), random_payload());
      if (source_left[k] > 0)
        source_left[k]--;
    end else begin
      in_valid[k] <= 1'b0;
    end
  endfunction

  function automatic void drive_sink(int k);
    bit ready = 1'b1;
    case (sink_mode[k])
      SINK_STALL: ready = 1'b0;
      SINK_RANDOM: begin
        if (stall_left[k] > 0) begin
          stall_left[k]--;
          ready = 1'b0;
        end else if ($urandom_range(999) < sink_stall_permille[k]) begin
          stall_left[k] = $urandom_range(sink_stall_max[k] - 1);
          ready = 1'b0;
        end
      end
      SINK_SCHEDULE: begin
        ready = (cycle + 1 >= sink_ready_from[k]);
        foreach (sink_pulses[k][i])
          if (sink_pulses[k][i] == cycle + 1)
            ready = 1'b1;
      end
      SINK_ALTERNATE: ready = cycle + 1 >= sink_ready_from[k] && ring_odd(cycle + 1) == sink_odd[k];
      SINK_PERCENT:   ready = draw(100) < sink_ready_percent[k];
      default: ;
    endcase
    out_ready[k] <= ready;
  endfunction

  always @(posedge clk) begin
    watch_ring_start();
    for (int k = 0; k < STOPS; k++) begin
      drive_source(k);
      drive_sink(k);
    end
    cycle = cycle + 1;
  end

  // IDLE AGENT_OUT
  // agent_out is driven from the head entry of the ejection buffer, whose gate opens only when a
  // flit enters it, so agent_out_data holds every bit while agent_out_valid stays 0.
  logic [271:0] idle_out_data [STOPS];
  bit   [7:0]   idle_out_before = '0;

  always @(posedge clk) begin
    for (int k = 0; k < STOPS; k++) begin
      if (idle_out_before[k] && rst_n && !out_valid[k] && out_data[k] != idle_out_data[k])
        fail($sformatf("stop %0d changed agent_out_data while agent_out_valid was 0", k));
      idle_out_before[k] = reg_monitor_on && rst_n && !out_valid[k];
      idle_out_data[k] = out_data[k];
    end
  end

  // AGENT_IN_READY FROM A REGISTER
  // While the probe is on, every agent that offers nothing raises agent_in_valid for a moment in
  // the low phase of clk and lowers it before the edge. agent_in_ready must not follow.
  always @(negedge clk) begin
    if (ready_probe_on && rst_n) begin
      logic [7:0] ready_before;
      ready_before = in_ready;
      #(100ps);
      valid_probe = ~in_valid;
      #(100ps);
      if (in_ready !== ready_before)
        fail($sformatf("agent_in_ready of stops %b followed agent_in_valid between clock edges",
                       in_ready ^ ready_before));
      valid_probe = '0;
    end
  end

  // AGENT CONTROL

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void set_sources(int mode);
    for (int k = 0; k < STOPS; k++) begin
      source_mode[k] = mode;
      source_gap[k] = 0;
      source_idle_percent[k] = 0;
      source_left[k] = -1;
    end
  endfunction

  function automatic void set_sinks(int mode, int permille, int longest);
    for (int k = 0; k < STOPS; k++) begin
      sink_mode[k] = mode;
      sink_stall_permille[k] = permille;
      sink_stall_max[k] = longest;
    end
  endfunction

  function automatic logic [255:0] queue_flit(int source, int destination, longint not_before);
    logic [255:0] payload = random_payload();
    script[source].push_back('{not_before: not_before, dst: 3'(destination), payload: payload});
    return payload;
  endfunction

  function automatic bit sources_idle();
    for (int k = 0; k < STOPS; k++)
      if (script[k].size() > 0 || offering[k] || (source_mode[k] != SOURCE_OFF && source_left[k] != 0))
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!(sources_idle() && u_ref.outstanding == 0 && out_valid == 8'h00)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d flits outstanding)", limit, u_ref.outstanding));
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic bit pacing_left(bit [7:0] unpaced);
    for (int k = 0; k < STOPS; k++)
      if (unpaced[k] && u_ref.may_be_paced(k, u_ref.now))
        return 1'b1;
    return 1'b0;
  endfunction

  // A destination stays paced for 255 cycles after its hold, or up to 2,040 when its agent was
  // slow, far longer than the quiet time, so the destinations that the next traffic needs unpaced
  // are waited for one by one.
  task automatic wait_quiet(bit [7:0] unpaced = 8'h00);
    while (!(sources_idle() && u_ref.outstanding == 0 && u_ref.now - u_ref.last_activity >= QUIET_CYCLES &&
             !pacing_left(unpaced)))
      wait_cycles(1);
  endtask

  // One flit on an otherwise empty ring, so the model checks its latency.
  task automatic send_lone(int source, int destination);
    int measured = u_ref.lone_total();
    wait_quiet(8'(1 << destination));
    void'(queue_flit(source, destination, cycle));
    wait_drained(200);
    if (u_ref.lone_total() != measured + 1)
      fail($sformatf("flit from stop %0d to stop %0d was not measured alone", source, destination));
  endtask

  // REGISTER PORT

  task automatic take_snapshot(int copy);
    for (int k = 0; k < STOPS; k++) begin
      snapshot_delivered[copy][k] = u_ref.delivered_count[k];
      snapshot_accepted[copy][k] = u_ref.accepted_count[k];
      snapshot_from[copy][k] = u_ref.delivered_from[k];
    end
  endtask

  // The requester works on the falling edge of reg_clk. A task resumed on the rising edge can
  // see the design's registers already updated, so reg_ack is read half a cycle later.
  task automatic perform_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit acked);
    int waited = 0;
    acked = 1'b0;
    read_data = '0;

    while (!reg_rst_n)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    transfer_active = 1'b1;
    transfer_write = write;
    transfer_acks = 0;
    transfer_cycles = 0;
    if (write && address[11:2] == CTRL[11:2] && data[8])
      irq_enable_shadow = 1'b1;
    take_snapshot(0);
    -> request_raised;

    forever begin
      @(negedge reg_clk);
      transfer_cycles++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        transfer_active = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACK_TIMEOUT, address));
        reg_req = 1'b0;
        transfer_active = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    read_data = reg_rdata;
    ack_time = $realtime;
    take_snapshot(1);
    reg_req = 1'b0;
    if (write && address[11:2] == CTRL[11:2] && !data[8] && irq_enable_shadow) begin
      irq_enable_shadow = 1'b0;
      irq_grace = 8;
    end

    waited = 0;
    forever begin
      @(negedge reg_clk);
      transfer_cycles++;
      if (!reg_rst_n) begin
        transfer_active = 1'b0;
        return;
      end
      if (!reg_ack)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack did not fall within %0d reg_clk cycles", ACK_TIMEOUT));
        break;
      end
    end
    transfer_active = 1'b0;
    if (transfer_acks != 1)
      fail($sformatf("access to %h acknowledged %0d times", address, transfer_acks));
  endtask

  // One requester process serves every access, so that the access sequence is built once.
  initial begin
    logic [31:0] data;
    bit          acked;
    forever begin
      @(negedge reg_clk);
      if (request_write.size() > 0) begin
        perform_access(request_write[0], request_address[0], request_data[0], data, acked);
        result_data = data;
        result_acked = acked;
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_data.pop_front());
        requests_done++;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int ticket = requests_made;
    requests_made++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    while (requests_done <= ticket)
      @(negedge clk);
    read_data = result_data;
    acked = result_acked;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic logic [11:0] counter_address(int k, logic [11:0] offset);
    return COUNTERS + 12'(32 * k) + offset;
  endfunction

  // A counter read while the stop is busy must lie between the counts at reg_req and reg_ack.
  task automatic read_while_counting(int k, logic [11:0] offset);
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    reg_read(counter_address(k, offset), value);
    if (offset == INJECTED) begin
      low = snapshot_from[0][k];
      high = snapshot_accepted[1][k];
    end else begin
      low = snapshot_delivered[0][k];
      high = snapshot_delivered[1][k] + 2;
    end
    if (value < low || value > high)
      fail($sformatf("stop %0d counter %h read %0d while counting, outside %0d to %0d", k, offset, value, low, high));
  endtask

  // REGISTER PORT MONITOR

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;

    if (reg_monitor_on) begin
      if (!reg_rst_n) begin
        if (reg_reset_edges > REG_RESET_GRACE && reg_ack)
          fail("reg_ack is 1 during the register port reset");
      end else if (reg_reset_edges == 0) begin
        if (reg_ack && !ack_before) begin
          if (!req_before || !transfer_active)
            fail("reg_ack rose without a request");
          else
            transfer_acks++;
        end
        if (!reg_ack && ack_before && req_before)
          fail("reg_ack fell while reg_req was still 1");
        if (reg_ack && ack_before && !transfer_write && reg_rdata != rdata_before)
          fail("reg_rdata changed while reg_ack was 1");
      end
      if (reg_irq && !irq_enable_shadow && irq_grace == 0)
        fail("reg_irq is 1 while IRQ_ENABLE is 0");
    end
    if (irq_grace > 0)
      irq_grace--;
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // RESETS

  // rst_n is low for exactly its minimum length, counted in clk edges.
  task automatic pulse_ring_reset();
    rst_n = 1'b0;
    irq_enable_shadow = 1'b0;
    irq_grace = 12;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_ring_reset();
      pulse_reg_reset();
    join
  endtask

  // Length of a register read in reg_clk cycles, from the raise of reg_req to the fall of reg_ack.
  task automatic measure_transfer(output int length);
    logic [31:0] data;
    reg_read(CTRL, data);
    length = transfer_cycles;
    $display("register transfer takes %0d reg_clk cycles", length);
  endtask

  // kind: 0 rst_n, 1 reg_rst_n, 2 both
  task automatic reset_in_transfer(input int kind, input int offset, input bit write,
                                   input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit acked);
    fork
      reg_access(write, address, data, read_data, acked);
      begin
        @(request_raised);
        repeat (offset) @(posedge reg_clk);
        #($urandom_range(100, 4800) * 1ps);
        case (kind)
          0: pulse_ring_reset();
          1: pulse_reg_reset();
          default: pulse_both_resets();
        endcase
      end
    join
  endtask

  // CHECKS AT THE END OF A RUN

  task automatic check_counters();
    logic [31:0] value;
    for (int k = 0; k < STOPS; k++) begin
      reg_expect(counter_address(k, INJECTED), u_ref.accepted_count[k]);
      reg_expect(counter_address(k, EJECTED), u_ref.delivered_count[k]);
      reg_expect(counter_address(k, PARITY_ERRORS), u_ref.parity_count[k]);
      reg_read(counter_address(k, BOUNCED), value);
      if (bounce_expect[k] >= 0) begin
        if (value != bounce_expect[k])
          fail($sformatf("stop %0d BOUNCED is %0d, the ejection replay gives %0d", k, value, bounce_expect[k]));
      end else if (!u_ref.stalled[k]) begin
        if (value != 0)
          fail($sformatf("stop %0d BOUNCED is %0d although its agent never stalled", k, value));
      end else if (longint'(value) > u_ref.bounce_limit[k]) begin
        fail($sformatf("stop %0d BOUNCED is %0d, above the %0d laps that its flits spent on the ring",
                       k, value, u_ref.bounce_limit[k]));
      end
      if (starve_expect_zero)
        reg_expect(counter_address(k, STARVE_EVENTS), 0);
    end
    if (starve_expect_zero)
      reg_expect(STARVE_FLAGS, 0);
    reg_expect(REGEN_COUNT, regen_expect);
  endtask

  // Every stop sends to its downstream neighbour at line rate from one edge on. A reserved slot or
  // a destination hold left over from earlier traffic shows as a gap in one of the streams.
  task automatic check_ring_clear();
    localparam int BURST = 24;
    longint start;

    wait_quiet(8'hFF);
    u_ref.clear_logs();
    u_ref.log_enable = 1'b1;
    start = cycle + 2;
    for (int k = 0; k < STOPS; k++)
      repeat (BURST)
        void'(queue_flit(k, stop_at(k + 1), start));
    wait_drained(400);
    for (int k = 0; k < STOPS; k++) begin
      int received = u_ref.deliver_log[k].size();
      if (received != BURST)
        fail($sformatf("stop %0d received %0d of the %0d flits of its neighbour", k, received, BURST));
      else if (u_ref.deliver_log[k][BURST - 1].cycle - u_ref.deliver_log[k][0].cycle != BURST - 1)
        fail($sformatf("stop %0d received %0d flits at line rate in %0d cycles", k, BURST,
                       u_ref.deliver_log[k][BURST - 1].cycle - u_ref.deliver_log[k][0].cycle + 1));
    end
    u_ref.log_enable = 1'b0;
    u_ref.clear_logs();
  endtask

  task automatic finish_run();
    set_sources(SOURCE_OFF);
    set_sinks(SINK_READY, 0, 1);
    wait_drained(3000);
    probe_token($urandom_range(STOPS - 1));
    check_ring_clear();
    u_ref.check_drained();
    check_counters();
    $display("token parity checked %0d times, %0d of them after a possible late exit, which found it in %s cycles %0d times",
             token_checks, token_checks_open, phase_name(!token_odd_expected), token_found_late);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // WORKLOAD

  task automatic test_workload();
    int unsigned first;
    longint      start;
    real         rate;

    set_sources(SOURCE_UNIFORM);
    wait_cycles(300);

    first = u_ref.delivered_total;
    start = cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime / 1ns);
    fork
      wait_cycles(WORKLOAD_WINDOW);
      repeat (4)
        read_while_counting($urandom_range(STOPS - 1), $urandom_range(1) ? EJECTED : INJECTED);
    join
    rate = real'(u_ref.delivered_total - first) / real'(cycle - start);
    $display("FIGURE workload_end_ns %0.1f", $realtime / 1ns);
    $display("FIGURE uniform_flits_per_cycle %0.3f", rate);
  endtask

  // IDLE AND THE FIRST FLIT INTO AN IDLE TILE

  task automatic test_idle();
    int measured;

    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime / 1ns);
    wait_cycles(IDLE_WINDOW);
    $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);
    if (u_ref.delivered_total != 0)
      fail($sformatf("%0d flits delivered on an idle ring", u_ref.delivered_total));
    reg_expect(REGEN_COUNT, 0);
    reg_expect(STARVE_FLAGS, 0);

    measured = u_ref.lone_total();
    for (int flit = 0; flit < 3; flit++) begin
      int source = $urandom_range(STOPS - 1);
      wait_cycles(300);
      send_lone(source, (source + 1 + $urandom_range(STOPS - 2)) % STOPS);
    end
    if (u_ref.lone_total() != measured + 3)
      fail("first flits after idle were not all measured");
  endtask

  // NEIGHBOUR PAIR

  task automatic test_neighbor();
    int unsigned first [2];
    int unsigned last [2];
    real         rate [2];
    longint      start;

    source_mode[0] = SOURCE_FIXED;
    source_dst[0] = 1;
    source_mode[4] = SOURCE_FIXED;
    source_dst[4] = 5;
    wait_cycles(200);

    first[0] = u_ref.delivered_count[1];
    first[1] = u_ref.delivered_count[5];
    start = cycle;
    $display("FIGURE neighbor_start_ns %0.1f", $realtime / 1ns);
    wait_cycles(NEIGHBOR_WINDOW);
    last[0] = u_ref.delivered_count[1];
    last[1] = u_ref.delivered_count[5];
    $display("FIGURE neighbor_end_ns %0.1f", $realtime / 1ns);
    for (int pair = 0; pair < 2; pair++)
      rate[pair] = real'(last[pair] - first[pair]) / real'(cycle - start);
    $display("stop 0 to stop 1: %0.3f flits per cycle", rate[0]);
    $display("stop 4 to stop 5: %0.3f flits per cycle", rate[1]);
    $display("FIGURE neighbor_flits_per_cycle %0.3f", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // RING REPLAY
  // Replays a quiet ring cycle by cycle from the logged transfers and the agents' ready patterns:
  // each stop's injection, the slots, the destination hold and pacing, and the ejection rule.
  // Tokens are left out, so the replay fails where a candidate waits on after a lap of waiting
  // and could claim one. No slot is then reserved while it runs, so a paced flit leaves only in
  // an even cycle and a held candidate only once its hold has ended.

  localparam int PATH_NONE    = -1;
  localparam int PATH_PORT    = 0;     // flow-through insert in the cycle of the transfer
  localparam int PATH_BYPASS  = 1;
  localparam int PATH_QUEUE   = 2;
  localparam int PATH_DROPPED = 3;     // addressed to its own stop
  localparam int REPLAY_LIMIT = 4000;
  localparam int PACE_CYCLES  = 255;   // steps of the window after a hold
  localparam int PACE_STEP    = 8;     // cycles a step when the agent was slow as the hold ended
  localparam int SLOW_FROM    = 8;
  localparam int REFUSAL_TOP  = 11;

  int     replay_path [$];
  longint replay_arrival [$];          // first slot decision at the destination
  longint replay_delivery [$];
  int     replay_bounces [STOPS];
  longint replay_hold_end [STOPS];     // last cycle of dst_hold, -1 for none
  bit     replay_long_window [STOPS];  // dst_slow in that cycle
  bit [7:0] replay_unpaced;            // destinations known to be unpaced when the scenario began
  int     replay_refusals [STOPS];     // agents' refusal counts when the scenario began

  // Edge of the first slot decision at a stop h hops away, for a flit that flows through.
  function automatic longint first_pass(longint accepted, int h);
    return accepted + 2 * h;
  endfunction

  function automatic bit sink_ready_at(int k, longint at);
    if (sink_mode[k] == SINK_READY || at >= sink_ready_from[k])
      return 1'b1;
    foreach (sink_pulses[k][i])
      if (sink_pulses[k][i] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit replay_ring();
    int     count = transfer_log.size();
    int     slot [LAP];
    int     head [STOPS];
    int     queue [STOPS][STOPS][$];     // by stop and destination
    int     chosen [STOPS];              // destination of the chosen queue, -1 for none
    bit     chosen_held [STOPS];         // chosen while its destination was held
    bit     served [STOPS][STOPS];       // the destination's current hold has had a flit from the stop
    int     waited [STOPS];
    bit     busy [STOPS][4];             // tracker not empty after an edge, by edge modulo 4
    int     pace_count [STOPS];          // the stops' pacing counter, one for all of them
    bit     long_window [STOPS];
    int     refusals [STOPS];
    bit     refused_before [STOPS];
    bit     slow [STOPS][4];             // refusal count of 8 or more after an edge, by edge modulo 4
    bit     paced_before [STOPS];
    bit     tracked [STOPS][LAP];
    bit     retried [STOPS][LAP];
    int     tracked_flit [STOPS][LAP];
    int     source_rank [STOPS][LAP];
    int     age_rank [STOPS][LAP];
    int     tracked_count [STOPS];
    int     buffer [STOPS][$];
    int     next = 0;
    int     left = 0;
    longint start;
    longint last;

    replay_path.delete();
    replay_arrival.delete();
    replay_delivery.delete();
    foreach (transfer_log[i]) begin
      replay_path.push_back(PATH_NONE);
      replay_arrival.push_back(-1);
      replay_delivery.push_back(-1);
      if (transfer_log[i].dst != transfer_log[i].source) begin
        left++;
        if (!replay_unpaced[transfer_log[i].dst]) begin
          fail($sformatf("ring replay: stop %0d sends to stop %0d, which may still be paced from earlier traffic",
                         transfer_log[i].source, transfer_log[i].dst));
          return 1'b0;
        end
      end
    end
    for (int k = 0; k < STOPS; k++) begin
      replay_bounces[k] = 0;
      replay_hold_end[k] = -1;
      replay_long_window[k] = 1'b0;
      head[k] = -1;
      chosen[k] = -1;
      chosen_held[k] = 1'b0;
      for (int d = 0; d < STOPS; d++)
        served[k][d] = 1'b0;
      waited[k] = 0;
      pace_count[k] = 0;
      long_window[k] = 1'b0;
      refusals[k] = replay_refusals[k];
      refused_before[k] = 1'b0;
      paced_before[k] = 1'b0;
      tracked_count[k] = 0;
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        busy[k][edge_index] = 1'b0;
        slow[k][edge_index] = refusals[k] >= SLOW_FROM;
      end
      for (int position = 0; position < LAP; position++) begin
        tracked[k][position] = 1'b0;
        retried[k][position] = 1'b0;
      end
    end
    for (int position = 0; position < LAP; position++)
      slot[position] = -1;
    if (count == 0)
      return 1'b1;
    if (ring_cycle_zero < 0) begin
      fail("ring replay: the ring's cycle parity is unknown");
      return 1'b0;
    end
    start = longint'(transfer_log[0].cycle);
    last = longint'(transfer_log[count - 1].cycle);

    // A flit for the stop itself leaves the skid buffer the cycle after the last transfer.
    for (longint at = start; left > 0 || at <= last + 1; at++) begin
      int port [STOPS];
      bit held_before [STOPS];     // dst_hold in the previous cycle, for the bypass and the port
      bit held [STOPS];            // dst_hold in this cycle, for the next choice
      bit slow_now [STOPS];        // dst_slow in this cycle
      bit paced [STOPS];
      bit odd = ring_odd(at);

      if (at >= start + REPLAY_LIMIT) begin
        fail($sformatf("ring replay: %0d flits still on their way after %0d cycles", left, REPLAY_LIMIT));
        return 1'b0;
      end
      for (int k = 0; k < STOPS; k++)
        port[k] = -1;
      while (next < count && longint'(transfer_log[next].cycle) == at) begin
        port[int'(transfer_log[next].source)] = next;
        next++;
      end

      // HOLD AND PACING
      // dst_hold and dst_slow in a cycle are the tracker state and the refusal count two edges
      // back. Every stop reloads its counter while the hold is seen and counts it down after, so
      // pacing starts a cycle after the hold arrives and ends PACE_CYCLES cycles after it leaves,
      // or PACE_CYCLES steps when dst_slow was set in the hold's last cycle. The flow-through test
      // is a register loaded in the previous cycle, so it takes that cycle's pacing.
      for (int d = 0; d < STOPS; d++) begin
        held_before[d] = busy[d][int'((at - start + 1) % 4)];
        held[d] = busy[d][int'((at - start + 2) % 4)];
        slow_now[d] = slow[d][int'((at - start + 2) % 4)];
        paced[d] = pace_count[d] != 0;
        if (held[d]) begin
          replay_hold_end[d] = at;
          replay_long_window[d] = slow_now[d];
        end
      end

      for (int k = 0; k < STOPS; k++) begin
        int position = int'((at - 2 * k + 2 * STOPS) % LAP);
        int arriving = slot[position];
        int ejected = -1;
        int candidate = -1;
        int path = PATH_NONE;
        bit pop = buffer[k].size() > 0 && sink_ready_at(k, at);
        bit open = arriving < 0;     // the stop may insert into the slot
        int current;                 // destination of the candidate's queue, -1 for none
        int first;
        int sent = -1;               // destination of the flit inserted
        bit presented;
        bit insert;

        // EJECTION
        // The test counts this cycle's pop, but a flit ejected only on the pop leaves its slot
        // empty without opening it to this stop's candidate.
        if (arriving >= 0 && int'(transfer_log[arriving].dst) == k) begin
          int free = 2 - buffer[k].size() + int'(pop);
          bit keep_last = 1'b0;
          bit keep_last_kept = 1'b0;
          bit source_clear = 1'b1;
          bit eject;
          bit eject_kept;
          if (replay_arrival[arriving] < 0)
            replay_arrival[arriving] = at;
          for (int other = 0; other < LAP; other++)
            if (tracked[k][other]) begin
              if (retried[k][other] && age_rank[k][other] == 0) begin
                keep_last |= free < 2;
                keep_last_kept |= free - int'(pop) < 2;
              end
              if (transfer_log[tracked_flit[k][other]].source == transfer_log[arriving].source)
                source_clear = 1'b0;
            end
          if (tracked[k][position]) begin
            eject_kept = source_rank[k][position] == 0 && free - int'(pop) >= 1 &&
                         (!keep_last_kept || age_rank[k][position] == 0);
            eject = source_rank[k][position] == 0 && free >= 1 && (!keep_last || age_rank[k][position] == 0);
            if (eject) begin
              tracked[k][position] = 1'b0;
              tracked_count[k]--;
              for (int other = 0; other < LAP; other++)
                if (tracked[k][other]) begin
                  if (transfer_log[tracked_flit[k][other]].source == transfer_log[arriving].source)
                    source_rank[k][other]--;
                  if (age_rank[k][other] > age_rank[k][position])
                    age_rank[k][other]--;
                end
            end else begin
              retried[k][position] = 1'b1;
            end
          end else begin
            eject_kept = source_clear && free - int'(pop) >= 1 && !keep_last_kept;
            eject = source_clear && free >= 1 && !keep_last;
            if (!eject) begin
              tracked[k][position] = 1'b1;
              retried[k][position] = 1'b0;
              tracked_flit[k][position] = arriving;
              source_rank[k][position] = 0;
              for (int other = 0; other < LAP; other++)
                if (other != position && tracked[k][other] &&
                    transfer_log[tracked_flit[k][other]].source == transfer_log[arriving].source)
                  source_rank[k][position]++;
              age_rank[k][position] = tracked_count[k];
              tracked_count[k]++;
            end
          end
          if (eject) begin
            ejected = arriving;
            slot[position] = -1;
            open = eject_kept;
          end else begin
            replay_bounces[k]++;
          end
        end

        // AGENT_OUT
        // A run of refused cycles adds three when it starts, and a flit taken takes one away.
        if (buffer[k].size() > 0 && !pop && !refused_before[k])
          refusals[k] = refusals[k] + 3 > REFUSAL_TOP ? REFUSAL_TOP : refusals[k] + 3;
        else if (pop && refusals[k] > 0)
          refusals[k]--;
        refused_before[k] = buffer[k].size() > 0 && !pop;
        if (pop) begin
          replay_delivery[buffer[k].pop_front()] = at;
          left--;
        end
        if (ejected >= 0)
          buffer[k].push_back(ejected);

        // CANDIDATE
        // A paced candidate from a queue or the skid buffer stays presented in an odd cycle and
        // waits, while a transfer for a paced destination then goes to the skid buffer. A held
        // candidate waits for a reserved slot, and no bypass or flow-through is offered past it.
        if (chosen[k] >= 0) begin
          candidate = queue[k][chosen[k]][0];
          path = PATH_QUEUE;
        end else if (head[k] >= 0) begin
          int destination = int'(transfer_log[head[k]].dst);
          if (destination != k && !held_before[destination]) begin
            candidate = head[k];
            path = PATH_BYPASS;
          end
        end else if (port[k] >= 0) begin
          int destination = int'(transfer_log[port[k]].dst);
          if (destination != k && !held_before[destination] && !(odd && paced_before[destination])) begin
            candidate = port[k];
            path = PATH_PORT;
          end
        end
        presented = candidate >= 0 && path != PATH_PORT;
        insert = candidate >= 0 && open && !(path == PATH_QUEUE && chosen_held[k]) &&
                 !(presented && odd && paced[int'(transfer_log[candidate].dst)]);

        // A transfer does not wait in its own cycle, and a cycle without a candidate ends the run.
        if (insert) begin
          slot[position] = candidate;
          replay_path[candidate] = path;
          waited[k] = 0;
        end else if (presented) begin
          waited[k]++;
          if (waited[k] > LAP) begin
            fail($sformatf("ring replay: stop %0d waits on after a lap of waiting at cycle %0d, so it may claim the token", k, at));
            return 1'b0;
          end
        end else begin
          waited[k] = 0;
        end

        // NEXT CYCLE
        // The round robin runs from the queue of this cycle's candidate, or of the skid head when
        // no queue is chosen: past it after an insert, from it otherwise, so that a waiting
        // candidate keeps its turn. A queue whose destination's hold has had a flit from the stop
        // is left out, and an insert in a cycle of the hold marks it.
        current = chosen[k] >= 0 ? chosen[k] :
                  head[k] >= 0 && int'(transfer_log[head[k]].dst) != k ? int'(transfer_log[head[k]].dst) : -1;
        if (insert && path == PATH_QUEUE)
          void'(queue[k][chosen[k]].pop_front());
        if (head[k] >= 0) begin
          int destination = int'(transfer_log[head[k]].dst);
          if (destination == k) begin
            replay_path[head[k]] = PATH_DROPPED;
          end else if (!(insert && path == PATH_BYPASS)) begin
            queue[k][destination].push_back(head[k]);
            replay_path[head[k]] = PATH_QUEUE;
          end
        end
        head[k] = (port[k] >= 0 && !(insert && path == PATH_PORT)) ? port[k] : -1;
        if (insert)
          sent = int'(transfer_log[candidate].dst);
        first = current < 0 ? k + 1 : insert && path != PATH_PORT ? current + 1 : current;
        chosen[k] = -1;
        for (int step = 0; step < STOPS && chosen[k] < 0; step++) begin
          int destination = stop_at(first + step);
          if (destination != k && queue[k][destination].size() > 0 && !(held[destination] && served[k][destination]) &&
              !(held[destination] && sent == destination && path != PATH_PORT))
            chosen[k] = destination;
        end
        chosen_held[k] = chosen[k] >= 0 && held[chosen[k]];
        for (int destination = 0; destination < STOPS; destination++)
          served[k][destination] = held[destination] && (served[k][destination] || sent == destination);
      end

      for (int d = 0; d < STOPS; d++) begin
        busy[d][int'((at - start) % 4)] = tracked_count[d] > 0;
        slow[d][int'((at - start) % 4)] = refusals[d] >= SLOW_FROM;
        paced_before[d] = paced[d];
        if (held[d]) begin
          pace_count[d] = PACE_CYCLES;
          long_window[d] = slow_now[d];
        end else if (paced[d] && (!long_window[d] || (at - ring_cycle_zero) % PACE_STEP == 0)) begin
          pace_count[d]--;
        end
      end
    end
    return 1'b1;
  endfunction

  // Last paced cycle after the last hold of the replay.
  function automatic longint last_paced_cycle(int d);
    longint first_step = replay_hold_end[d] + 1;
    if (!replay_long_window[d])
      return replay_hold_end[d] + PACE_CYCLES;
    while ((first_step - ring_cycle_zero) % PACE_STEP != 0)
      first_step++;
    return first_step + PACE_STEP * (PACE_CYCLES - 1);
  endfunction

  // Starts a replayed scenario on a quiet ring, with the destinations that it sends to unpaced.
  task automatic begin_replay(bit [7:0] destinations);
    wait_quiet(destinations);
    replay_unpaced = '0;
    for (int k = 0; k < STOPS; k++) begin
      replay_unpaced[k] = !u_ref.may_be_paced(k, u_ref.now);
      replay_refusals[k] = u_ref.refusals[k];
    end
    u_ref.clear_logs();
    u_ref.log_enable = 1'b1;
    transfer_log.delete();
    transfer_log_on = 1'b1;
  endtask

  // Compares every delivery of the scenario with the ring replay, and the replay at one
  // destination with the model's ejection replay from the same arrivals.
  task automatic compare_with_replay(input int destination, output int bounces);
    longint arrivals [$];
    int     sources [$];
    int     flits [$];
    longint delivered_at [$];
    int     delivered_index [$];
    longint ready_from = sink_mode[destination] == SINK_READY ? 0 : sink_ready_from[destination];
    int     paths [4] = '{0, 0, 0, 0};

    transfer_log_on = 1'b0;
    bounces = 0;
    if (!replay_ring())
      return;

    for (int k = 0; k < STOPS; k++) begin
      int order [$];
      foreach (transfer_log[i])
        if (int'(transfer_log[i].dst) == k && transfer_log[i].source != transfer_log[i].dst) begin
          int place = order.size();
          while (place > 0 && replay_delivery[order[place - 1]] > replay_delivery[i])
            place--;
          order.insert(place, i);
        end
      if (u_ref.deliver_log[k].size() != order.size())
        fail($sformatf("stop %0d delivered %0d flits, the ring replay %0d", k, u_ref.deliver_log[k].size(), order.size()));
      foreach (order[n]) begin
        if (n >= u_ref.deliver_log[k].size())
          break;
        if (u_ref.deliver_log[k][n].payload != transfer_log[order[n]].payload ||
            longint'(u_ref.deliver_log[k][n].cycle) != replay_delivery[order[n]]) begin
          fail($sformatf("stop %0d delivery %0d: cycle %0d from stop %0d, the ring replay gives cycle %0d from stop %0d (accepted at %0d)",
                         k, n, u_ref.deliver_log[k][n].cycle, u_ref.deliver_log[k][n].peer,
                         replay_delivery[order[n]], transfer_log[order[n]].source, transfer_log[order[n]].cycle));
          break;
        end
      end
    end

    foreach (transfer_log[i])
      if (int'(transfer_log[i].dst) == destination && int'(transfer_log[i].source) != destination) begin
        arrivals.push_back(replay_arrival[i]);
        sources.push_back(int'(transfer_log[i].source));
        flits.push_back(i);
      end
    bounces = u_ref.predict_ejection(arrivals, sources, sink_pulses[destination], ready_from, delivered_at, delivered_index);
    if (bounces != replay_bounces[destination])
      fail($sformatf("stop %0d: %0d bounces in the ring replay, %0d in the ejection replay", destination,
                     replay_bounces[destination], bounces));
    foreach (delivered_at[n])
      if (delivered_at[n] != replay_delivery[flits[delivered_index[n]]]) begin
        fail($sformatf("stop %0d: the ejection replay delivers flit %0d at cycle %0d, the ring replay at %0d", destination,
                       n, delivered_at[n], replay_delivery[flits[delivered_index[n]]]));
        break;
      end

    foreach (replay_path[i])
      if (replay_path[i] >= PATH_PORT && replay_path[i] <= PATH_QUEUE)
        paths[replay_path[i]]++;
    $display("stop %0d: %0d flits delivered as replayed, %0d bounces; %0d flow-through, %0d bypass, %0d queued",
             destination, flits.size(), bounces, paths[PATH_PORT], paths[PATH_BYPASS], paths[PATH_QUEUE]);
  endtask

  // Path of the n-th transfer of one stop in the scenario, -1 when there is none.
  function automatic int path_of(int source, int n);
    foreach (transfer_log[i])
      if (int'(transfer_log[i].source) == source) begin
        if (n == 0)
          return replay_path[i];
        n--;
      end
    return PATH_NONE;
  endfunction

  // LATENCY WITHOUT CONTENTION

  // The source sends a burst to one destination from the cycle after its upstream neighbour starts
  // a run of flits that pass it. The first flit finds its slot free and flows through. The rest
  // find the stop busy: behind a single passing flit each takes the bypass, behind a longer run
  // they wait in the queue, and with no run they all flow through. Either way the stop accepts
  // the burst in consecutive cycles.
  task automatic flow_burst(int source, int destination, int passing);
    localparam int BURST = 5;
    int     upstream = stop_at(source - 1);
    int     later = passing == 0 ? PATH_PORT : passing == 1 ? PATH_BYPASS : PATH_QUEUE;
    longint base;
    longint accepted [$];
    int     bounces;

    begin_replay(8'(1 << destination) | 8'(1 << stop_at(source + 1)));
    base = cycle + 2;
    repeat (passing)
      void'(queue_flit(upstream, stop_at(source + 1), base));
    repeat (BURST)
      void'(queue_flit(source, destination, base + 1));
    wait_drained(400);
    compare_with_replay(destination, bounces);
    foreach (transfer_log[i])
      if (int'(transfer_log[i].source) == source)
        accepted.push_back(longint'(transfer_log[i].cycle));
    if (accepted.size() != BURST || accepted[BURST - 1] - accepted[0] != BURST - 1)
      fail($sformatf("stop %0d took %0d flits of a burst of %0d in %0d cycles", source, accepted.size(), BURST,
                     accepted.size() > 0 ? accepted[accepted.size() - 1] - accepted[0] + 1 : 0));
    for (int n = 0; n < BURST; n++)
      if (path_of(source, n) != (n == 0 ? PATH_PORT : later))
        fail($sformatf("burst from stop %0d behind %0d passing flits: flit %0d takes path %0d in the replay, planned %0d",
                       source, passing, n, path_of(source, n), n == 0 ? PATH_PORT : later));
  endtask

  // A flit for the stop itself enters the skid buffer and is dropped there, and nothing is
  // delivered for it. A flit offered right behind it takes the bypass, and one offered a cycle
  // later flows through.
  task automatic flow_self(int source, int destination, int gap);
    longint base;
    int     bounces;

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    void'(queue_flit(source, source, base));
    if (gap >= 0)
      void'(queue_flit(source, destination, base + 1 + gap));
    wait_drained(200);
    wait_cycles(2 * LAP);
    compare_with_replay(destination, bounces);
    if (path_of(source, 0) != PATH_DROPPED)
      fail($sformatf("flit from stop %0d to itself is not dropped in the replay", source));
    if (gap >= 0 && path_of(source, 1) != (gap == 0 ? PATH_BYPASS : PATH_PORT))
      fail($sformatf("flit %0d cycles behind a flit from stop %0d to itself takes path %0d in the replay",
                     gap + 1, source, path_of(source, 1)));
  endtask

  // PARITY_INJECT reaches an idle stop, whose next flit flows through with par[0] inverted, so
  // that its destination sets bit 263 and counts a parity error.
  task automatic flow_parity(int source, int destination);
    logic [31:0] errors_before;
    int          measured;
    int          bounces;

    reg_read(counter_address(destination, PARITY_ERRORS), errors_before);
    parity_request(8'(1 << source));
    begin_replay(8'(1 << destination));
    measured = u_ref.lone_total();
    void'(queue_flit(source, destination, cycle));
    wait_drained(200);
    compare_with_replay(destination, bounces);
    if (u_ref.lone_total() != measured + 1 || path_of(source, 0) != PATH_PORT)
      fail($sformatf("flit from stop %0d after PARITY_INJECT did not flow through alone", source));
    if (u_ref.deliver_log[destination].size() != 1 || !u_ref.deliver_log[destination][0].error)
      fail($sformatf("flit from stop %0d flowed through after PARITY_INJECT but reached stop %0d with bit 263 clear",
                     source, destination));
    reg_expect(counter_address(destination, PARITY_ERRORS), errors_before + 1);
  endtask

  task automatic test_latency();
    int source;
    int passing [3] = '{0, 1, 6};

    ready_probe_on = 1'b1;
    for (int h = 1; h < STOPS; h++)
      for (int offset = 0; offset < STOPS; offset++) begin
        source = stop_at(h + offset);
        send_lone(source, stop_at(source + h));
      end
    for (int h = 1; h < STOPS; h++) begin
      $display("h = %0d: %0d lone flits, %0d cycles to agent_out_valid (1 + 2h = %0d)",
               h, u_ref.lone_count[h], u_ref.lone_latency[h], 1 + 2 * h);
      if (u_ref.lone_count[h] < STOPS)
        fail($sformatf("latency at h = %0d was not measured from every stop", h));
    end
    if (u_ref.lone_latency[7] >= 0)
      $display("FIGURE far_latency_cycles %0d", u_ref.lone_latency[7]);

    // FLOW-THROUGH AGAINST A BUSY STOP
    for (source = 0; source < STOPS; source++)
      foreach (passing[round])
        if (passing[round] > 0 || source % 4 == 0)
          flow_burst(source, stop_at(source + 1 + $urandom_range(STOPS - 2)), passing[round]);
    for (int gap = -1; gap <= 1; gap++) begin
      source = $urandom_range(STOPS - 1);
      flow_self(source, stop_at(source + 1 + $urandom_range(STOPS - 2)), gap);
    end
    for (int round = 0; round < 2; round++) begin
      source = $urandom_range(STOPS - 1);
      flow_parity(source, stop_at(source + 1 + $urandom_range(STOPS - 2)));
    end
    u_ref.log_enable = 1'b0;
    ready_probe_on = 1'b0;
  endtask

  // ORDER AND EJECTION BACK-PRESSURE

  function automatic void clear_schedule(int k);
    sink_pulses[k].delete();
    sink_ready_from[k] = NEVER;
    sink_mode[k] = SINK_SCHEDULE;
  endfunction

  task automatic add_bounces(int destination, int bounces);
    bounce_expect[destination] = (bounce_expect[destination] < 0 ? 0 : bounce_expect[destination]) + bounces;
    reg_expect(counter_address(destination, BOUNCED), bounce_expect[destination]);
  endtask

  // Two flits A and B from one source bounce at t and t + 1 on a full buffer. The agent is ready
  // from t + 17, so that A has bounced again when B returns with an entry freed by the pop in its
  // own cycle, and B must not overtake A.
  task automatic order_pair(int destination);
    int     source = stop_at(destination - 4);
    longint base;
    longint arrival;
    int     bounces;

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(stop_at(destination - 1), destination, base));
    repeat (2)
      void'(queue_flit(source, destination, base + 8));
    while (u_ref.accept_log[source].size() == 0)
      wait_cycles(1);
    arrival = first_pass(longint'(u_ref.accept_log[source][0].cycle), 4);
    sink_ready_from[destination] = arrival + LAP + 1;
    wait_drained(400);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // Three bounced flits from one source and four fresh ones from the next, with the agent freeing
  // one entry a lap just ahead of the fresh flits and of the oldest bounced flit, or at random.
  task automatic order_drain(int destination, bit random_pops);
    int     source = stop_at(destination - 4);
    longint base;
    longint accepted;
    longint arrival;
    int     bounces;

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(stop_at(destination - 1), destination, base));
    repeat (3)
      void'(queue_flit(source, destination, base + 8));
    while (u_ref.accept_log[source].size() == 0)
      wait_cycles(1);
    accepted = longint'(u_ref.accept_log[source][0].cycle);
    repeat (4)
      void'(queue_flit(stop_at(destination - 3), destination, accepted + 4));
    arrival = first_pass(accepted, 4);
    if (random_pops) begin
      for (longint pop = arrival - 4; pop < arrival + 200; pop++)
        if ($urandom_range(11) == 0)
          sink_pulses[destination].push_back(pop);
      sink_ready_from[destination] = arrival + 200;
    end else begin
      for (int pop = 0; pop < 9; pop++)
        sink_pulses[destination].push_back(arrival + 2 + LAP * pop);
      sink_ready_from[destination] = arrival + 2 + LAP * 10;
    end
    wait_drained(600);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // Flits from two sources, interleaved slot by slot on their way to a full buffer. Six from each
  // take the bounce ranks above 8, and come from 7 and 6 hops away so that every insertion ends
  // before the first bounce raises the destination hold.
  task automatic order_interleave(int destination, bit random_pops);
    int     count = random_pops ? 6 : 3;
    int     distance = random_pops ? 7 : 4;
    int     first_source = stop_at(destination - distance);
    int     second_source = stop_at(destination - distance + 1);
    longint base;
    longint accepted;
    longint arrival;
    int     bounces;

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(stop_at(destination - 1), destination, base));
    for (int flit = 0; flit < count; flit++)
      void'(queue_flit(first_source, destination, base + 8 + 2 * flit));
    while (u_ref.accept_log[first_source].size() == 0)
      wait_cycles(1);
    accepted = longint'(u_ref.accept_log[first_source][0].cycle);
    for (int flit = 0; flit < count; flit++)
      void'(queue_flit(second_source, destination, accepted + 2 + 2 * flit));
    arrival = first_pass(accepted, distance);
    if (random_pops) begin
      for (longint pop = arrival - 4; pop < arrival + 240; pop++)
        if ($urandom_range(9) == 0)
          sink_pulses[destination].push_back(pop);
      sink_ready_from[destination] = arrival + 240;
    end else begin
      for (int pop = 0; pop < 8; pop++)
        sink_pulses[destination].push_back(arrival + 1 + LAP * pop);
      sink_ready_from[destination] = arrival + 1 + LAP * 9;
    end
    wait_drained(600);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // Flits from random distances whose first passes fill up to 15 slots in a row, so that the
  // tracker entries and both ranks take most values. Each flit is accepted before the first one
  // arrives, which keeps every insertion ahead of the destination hold, and every flit passes
  // in its own slot, so each flows through.
  task automatic order_random(int destination);
    longint first_arrival;
    longint planned [STOPS][$];
    int     pop_chance = $urandom_range(4, 14);
    int     bounces;

    begin_replay(8'(1 << destination));
    first_arrival = cycle + 24;
    clear_schedule(destination);
    for (int offset = 0; offset < 15; offset++) begin
      int lowest = offset < 2 ? 1 : (offset + 1) / 2;
      int distance = $urandom_range(lowest, STOPS - 1);
      if (offset > 0 && $urandom_range(99) < 15)
        continue;
      planned[distance].push_back(first_arrival + offset - 1 - 2 * distance);
    end
    for (int distance = 1; distance < STOPS; distance++) begin
      planned[distance].sort();
      foreach (planned[distance][i])
        void'(queue_flit(stop_at(destination - distance), destination, planned[distance][i]));
    end

    for (longint pop = first_arrival - 4; pop < first_arrival + 240; pop++)
      if ($urandom_range(pop_chance - 1) == 0)
        sink_pulses[destination].push_back(pop);
    sink_ready_from[destination] = first_arrival + 240;
    wait_drained(600);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // The upstream neighbour sends every second cycle and the agent stalls once for 8 cycles.
  task automatic order_stall(int destination);
    int          source = stop_at(destination - 1);
    logic [31:0] first_count;
    logic [31:0] second_count;
    int unsigned first;
    longint      start;
    real         rate;

    reg_read(counter_address(destination, BOUNCED), first_count);
    source_mode[source] = SOURCE_FIXED;
    source_dst[source] = destination;
    source_gap[source] = 1;
    source_left[source] = 260;
    wait_cycles(60);
    sink_mode[destination] = SINK_STALL;
    wait_cycles(8);
    sink_mode[destination] = SINK_READY;
    wait_cycles(100);
    reg_read(counter_address(destination, BOUNCED), second_count);
    if (second_count == first_count)
      fail($sformatf("the stall of agent %0d caused no bounce", destination));
    first = u_ref.delivered_count[destination];
    start = cycle;
    wait_cycles(200);
    rate = real'(u_ref.delivered_count[destination] - first) / real'(cycle - start);
    $display("stop %0d after the stall: %0.3f flits per cycle, offered 0.5", destination, rate);
    if (rate < 0.48)
      fail($sformatf("delivery to stop %0d did not return to the offered rate (%0.3f)", destination, rate));
    first_count = second_count;
    reg_read(counter_address(destination, BOUNCED), second_count);
    if (second_count != first_count)
      fail($sformatf("stop %0d BOUNCED still growing after the stall (%0d, then %0d)",
                     destination, first_count, second_count));
    wait_drained(800);
    bounce_expect[destination] = second_count;
  endtask

  // The upstream neighbour fills ten slots in a row while the source queues two flits for it, and
  // a third flit is accepted as the first of them leaves. The queue still holds the second then,
  // so the third must take neither the bypass nor the flow-through insert. In the rounds between,
  // the third flit comes once the queue is empty and flows through, so at depth 3 the three
  // checked rounds start the two flits at each of the queue's entries.
  task automatic order_bypass(int source);
    int     upstream = stop_at(source - 1);
    longint base;
    int     bounces;

    for (int round = 0; round < 5; round++) begin
      begin_replay(8'(1 << upstream) | 8'(1 << stop_at(source + 1)));
      base = cycle + 2;
      repeat (10)
        void'(queue_flit(upstream, stop_at(source + 1), base));
      repeat (2)
        void'(queue_flit(source, upstream, base + 2));
      void'(queue_flit(source, upstream, base + (round % 2 ? 15 : 12)));
      wait_drained(200);
      compare_with_replay(upstream, bounces);
      if (path_of(source, 2) != (round % 2 ? PATH_PORT : PATH_QUEUE))
        fail($sformatf("third flit of stop %0d in round %0d takes path %0d in the replay", source, round,
                       path_of(source, 2)));
    end
  endtask

  // Two flits from one source bounce on a full buffer and raise the destination hold, and a third
  // stop sends to the destination some cycles after the first bounce. From the third cycle after
  // it the hold is seen there: the flit then goes to its queue although the skid buffer is empty
  // and no queue is chosen, and waits as a held candidate until the tracker is empty. A flit of
  // the same stop for another destination, offered two cycles later, flows through when the first
  // flit did, and otherwise must pass through its queue, since no bypass or flow-through is
  // offered while a held candidate is chosen. The agent is ready when the bounced flits first
  // return, so that the held candidate waits less than a lap and claims no token.
  task automatic order_held(int destination, int offset);
    int     source = stop_at(destination - 4);
    int     prober = stop_at(destination - 2);
    longint base;
    longint bounce;
    int     bounces;

    begin_replay(8'(1 << destination) | 8'(1 << stop_at(destination + 1)));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(stop_at(destination - 1), destination, base));
    repeat (2)
      void'(queue_flit(source, destination, base + 8));
    while (u_ref.accept_log[source].size() == 0)
      wait_cycles(1);
    bounce = first_pass(longint'(u_ref.accept_log[source][0].cycle), 4);
    void'(queue_flit(prober, destination, bounce + offset - 1));
    void'(queue_flit(prober, stop_at(destination + 1), bounce + offset + 1));
    sink_ready_from[destination] = bounce + LAP;
    wait_drained(600);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    if (path_of(prober, 0) != (offset >= 3 ? PATH_QUEUE : PATH_PORT) ||
        path_of(prober, 1) != (offset >= 3 ? PATH_QUEUE : PATH_PORT))
      fail($sformatf("flits of stop %0d %0d cycles after the first bounce at stop %0d take paths %0d and %0d in the replay",
                     prober, offset, destination, path_of(prober, 0), path_of(prober, 1)));
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // Two flits of one source bounce and hold the destination while a third stop queues a burst for
  // it. Once the hold ends the burst leaves in even cycles only, and so must a run of transfers
  // that a fourth stop offers around that time, whether they flow through, take the bypass or wait
  // in the queue. From the offset on, the agent accepts on every cycle, or first on alternate
  // cycles for three laps. The agent is ready by the time the bounced flits first return, so that
  // the hold ends then and the third stop's held candidate waits less than a lap. The rounds put
  // the third and fourth stop, and in round 2 the source behind its bounced flits, at every
  // distance from the destination. In round 2 the third stop is the destination's neighbour and
  // finds even slots free only between the flits from upstream, so these are fewer, to keep its
  // wait below a lap.
  //
  // Round 0 probes the end of the window. A replay of the drained scenario gives the last paced
  // cycle, and the third stop then offers a skid buffer candidate in the first odd cycle from it
  // on, the fourth a transfer in the first odd cycle after it. The flow-through test is
  // registered a cycle earlier, so one of them finds the destination still paced and the other
  // not, and the window is checked to the cycle whichever the parity of its end. A candidate
  // still paced goes to its queue. The agent on alternate cycles is slow as the hold ends, so
  // this is the long window, and the probes wait about 2,000 cycles for its end.
  task automatic order_paced(int destination, int offset, bit alternate, int round);
    int     distances [3][2] = '{'{2, 6}, '{3, 7}, '{1, 5}};
    bit     probes = round == 0;
    int     source = stop_at(destination - 4);
    int     prober = stop_at(destination - distances[round][0]);
    int     follower = stop_at(destination - distances[round][1]);
    longint base;
    longint bounce;
    longint ready;
    longint last_paced;
    longint first_odd;
    bit     end_odd;
    int     bounces;

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(stop_at(destination - 1), destination, base));
    repeat (2)
      void'(queue_flit(source, destination, base + 8));
    while (u_ref.accept_log[source].size() == 0)
      wait_cycles(1);
    bounce = first_pass(longint'(u_ref.accept_log[source][0].cycle), 4);
    ready = bounce + offset;
    repeat (12)
      void'(queue_flit(prober, destination, bounce + 4));
    if (round == 2)
      repeat (2)
        void'(queue_flit(source, destination, bounce + 4));
    repeat (round == 2 ? 3 : 6)
      void'(queue_flit(follower, destination, bounce + LAP + offset));
    if (alternate)
      for (longint pop = ready; pop < ready + 3 * LAP; pop += 2)
        sink_pulses[destination].push_back(pop);
    sink_ready_from[destination] = alternate ? ready + 3 * LAP : ready;
    wait_drained(600);

    // PROBES AT THE END OF THE WINDOW
    // A transfer is planned for cycle t by a flit offered from t - 1 on.
    if (probes) begin
      if (!replay_ring())
        return;
      last_paced = last_paced_cycle(destination);
      end_odd = ring_odd(last_paced);
      first_odd = end_odd ? last_paced : last_paced + 1;
      if (first_odd - 3 <= cycle) begin
        fail($sformatf("stop %0d: the pacing window ends at cycle %0d, too early for the probes", destination, last_paced));
        return;
      end
      void'(queue_flit(prober, destination, first_odd - 3));
      void'(queue_flit(prober, destination, first_odd - 2));
      void'(queue_flit(follower, destination, (end_odd ? last_paced + 2 : last_paced + 1) - 1));
      wait_drained(int'(last_paced - cycle) + 600);
    end
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    if (probes && (path_of(prober, 12) != PATH_BYPASS || path_of(prober, 13) != (end_odd ? PATH_QUEUE : PATH_BYPASS) ||
                   path_of(follower, 6) != (end_odd ? PATH_PORT : PATH_BYPASS)))
      fail($sformatf("probes of stops %0d and %0d at the end of the pacing window of stop %0d (last paced cycle %0d) take paths %0d, %0d and %0d in the replay",
                     prober, follower, destination, last_paced, path_of(prober, 12), path_of(prober, 13),
                     path_of(follower, 6)));
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  // Nine flits from two sources, seven and six hops away, pass the destination in slots 0 to 3 and
  // 8 to 12 of a lap, and all bounce on a buffer that two earlier flits fill. The agent then
  // frees one entry a lap in the cycle after the oldest flit passes, so each flit in turn
  // bounces as the oldest and has the last entry kept for it, while the next flit, from the
  // other source, must bounce too and the oldest is ejected a lap later. No two of the flits but
  // the first and the last lie four slots apart, so a retried mark or an age rank read from the
  // wrong entry shows in the deliveries. The tracker's lap position is not seen at the ports.
  // Before the scenario the upstream neighbour sends lone flits, each of which moves the
  // position on by one, so that runs after a ring reset can place the flits at chosen positions.
  task automatic order_blocks(int destination, int steps);
    int     offsets [9] = '{0, 1, 2, 3, 8, 9, 10, 11, 12};
    int     upstream = stop_at(destination - 1);
    longint base;
    longint arrival;
    int     bounces;

    repeat (steps)
      void'(queue_flit(upstream, destination, cycle));
    wait_drained(200);

    begin_replay(8'(1 << destination));
    base = cycle + 2;
    clear_schedule(destination);
    repeat (2)
      void'(queue_flit(upstream, destination, base));
    arrival = base + 24;
    foreach (offsets[i]) begin
      int distance = i % 2 ? 6 : 7;
      void'(queue_flit(stop_at(destination - distance), destination, arrival + offsets[i] - 1 - 2 * distance));
      sink_pulses[destination].push_back(arrival + LAP * (i + 1) + offsets[i] + 1);
    end
    sink_ready_from[destination] = arrival + LAP * 11;
    wait_drained(600);
    compare_with_replay(destination, bounces);
    add_bounces(destination, bounces);
    sink_mode[destination] = SINK_READY;
    wait_quiet();
  endtask

  task automatic test_order();
    u_ref.log_enable = 1'b1;

    // Each kind of scenario goes round the destinations, so that a destination is back only after
    // its pacing has ended.
    for (int destination = 0; destination < STOPS; destination++)
      order_bypass(destination);
    for (int destination = 0; destination < STOPS; destination++)
      order_pair(destination);
    for (int offset = 2; offset <= 3; offset++)
      for (int destination = 0; destination < STOPS; destination++)
        order_held(destination, offset);
    for (int destination = 0; destination < STOPS; destination++)
      order_drain(destination, destination % 2);
    for (int destination = 0; destination < STOPS; destination++)
      order_interleave(destination, 1'b1);
    for (int destination = 1; destination < STOPS; destination += 2)
      order_interleave(destination, 1'b0);
    repeat (6)
      for (int destination = 0; destination < STOPS; destination++)
        order_random(destination);
    for (int destination = 0; destination < STOPS; destination++)
      order_paced(destination, 2 * (destination % 4) + 8, 1'b1, 0);
    for (int destination = 0; destination < STOPS; destination++)
      order_paced(destination, $urandom_range(15), 1'b1, 1);
    for (int destination = 0; destination < STOPS; destination++)
      order_paced(destination, $urandom_range(16), 1'b0, 2);
    order_stall($urandom_range(STOPS - 1));

    // Each round starts from a ring reset, so the four rounds put the blocks at four positions
    // four apart in every tracker.
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      @(negedge clk);
      pulse_ring_reset();
      for (int k = 0; k < STOPS; k++)
        bounce_expect[k] = 0;
      wait_cycles(40);
      for (int destination = 0; destination < STOPS; destination++)
        order_blocks(destination, 4 * round);
    end
    u_ref.log_enable = 1'b0;
  endtask

  // SERVED RATES UNDER EJECTION BACK-PRESSURE

  localparam int  SERVED_CYCLES  = 4000;
  localparam int  SERVED_BACKLOG = 8;
  localparam int  SERVED_STALL   = 12;    // overload only, before the alternate cycles
  localparam int  SERVED_CASES   = 8;     // the table, at stops 0 and 5
  localparam int  SERVED_BOUNDED = 6;     // cases held to the interface's bounds, ahead of the overloads
  localparam int  SERVED_HOT     = 8;     // seven senders that hold at most three flits each
  localparam int  SERVED_STALLED = 9;     // hot, with one stall of agent k
  localparam int  SERVED_DRAWS   = 8;     // draws of near40 and hot in each phase of the agent
  localparam int  HOT_WARMUP     = 500;
  localparam int  HOT_CYCLES     = 3000;
  localparam real HOT_RATE       = 0.45;  // flit per cycle, against the agent's 0.5
  localparam int  HOLDING_LIMIT  = 3;     // a random sender offers a new flit only while it holds fewer
  localparam int  BEHIND_CYCLES  = 6000;
  localparam int  BEHIND_GAP     = 2000;  // cycles between two deliveries from the stop behind a full neighbour
  localparam int  STALL_FROM     = 100;   // cycles of load before the stall
  localparam int  STALL_SHORTEST = 150;
  localparam int  STALL_LONGEST  = 350;
  localparam int  RESET_TO_START = 128;   // cycles from a ring reset to the start of a draw that follows it
  localparam int  SERVED_RANDOM  = 10;    // first of the cases with agent k ready at random
  localparam int  RANDOM_CASES   = 8;
  localparam int  RANDOM_DRAWS   = 32;

  int unsigned served_delivered;          // flits delivered to agent k in the last case
  bit          served_missed;             // the last random case broke a bound

  function automatic string served_name(int index);
    case (index)
      0:       return "near20";
      1:       return "near40";
      2:       return "far20";
      3:       return "seven30";
      4:       return "seven40";
      5:       return "random30";
      6:       return "overload";
      7:       return "single_overload";
      9:       return "hot_stall";
      10:      return "random60_up40";
      11:      return "random60_down45";
      12:      return "random60_seven45";
      13:      return "random60_up30";
      14:      return "random70_up45";
      15:      return "random70_down45";
      16:      return "random80_up45";
      17:      return "random90_up45";
      default: return "hot";
    endcase
  endfunction

  function automatic string phase_name(bit odd);
    return odd ? "odd" : "even";
  endfunction

  function automatic int flits_held(int source);
    return script[source].size() + int'(offering[source]);
  endfunction

  // The cases of the interface note (Ejection back-pressure), then three overloads, with agent k
  // ready on the cycles of the given parity, or in random30 on 70% of the cycles. near20 and
  // near40: stop k - 1 alone offers 0.2 or 0.4 flit per cycle. far20: stop k + 1 alone, seven
  // hops away, offers 0.2. seven30, seven40 and random30: the seven other stops offer 3/70 or
  // 4/70 each. Each sender generates its flits into a backlog that it offers in order. overload:
  // every other stop offers a flit every cycle, 60% of them for k, and the agent stalls first.
  // single_overload: stop k - 1 offers a flit for k every cycle. hot: each other stop offers a
  // flit with probability 0.5 in a cycle while it holds fewer than three, 60% of them for k, and
  // must be served at close to the agent's rate after a settling time. hot_stall: the same, with
  // agent k taking nothing for 150 to 350 cycles once, 100 cycles into the load, and the settling
  // time counted from the end of the stall. random60_up40 to random90_up45: agent k is ready on
  // 60 to 90% of the cycles at random, and stop k + 1, stop k - 1 or the seven other stops offer
  // 0.3 to 0.45 flit per cycle in all. A case that follows a ring reset starts a fixed number of
  // cycles after it.
  task automatic served_case(input int index, input int k, input bit odd, input int seed, output real rate,
                             output int bounces, output int longest, input bit from_reset = 1'b0);
    string       name = served_name(index);
    logic [31:0] bounced_before;
    logic [31:0] bounced_after;
    int unsigned delivered_before;
    int unsigned delivered;
    bit          at_random = index >= SERVED_RANDOM;
    bit          bounded = index < SERVED_BOUNDED || at_random;
    bit          hot = index == SERVED_HOT || index == SERVED_STALLED;
    bit          stalls = index == SERVED_STALLED;
    int          stall = 0;
    int          warmup = hot ? HOT_WARMUP : 0;
    int          measured = hot ? HOT_CYCLES : SERVED_CYCLES;
    int          chance = 1;           // flits per out_of cycles at each sender
    int          out_of = 5;
    bit [7:0]    senders = '0;
    int          backlog;
    int          fullest = 0;
    int          percent = 70;         // agent k's ready cycles in the SINK_PERCENT cases
    string       readiness;

    longest = 0;
    set_sources(SOURCE_OFF);
    set_sinks(SINK_READY, 0, 1);
    wait_quiet(8'(1 << k));
    case (index)
      1:       chance = 2;
      3, 5:    begin chance = 3; out_of = 70; end
      4:       begin chance = 4; out_of = 70; end
      10:      begin chance = 2; out_of = 5; end
      12:      begin chance = 9; out_of = 140; end
      13:      begin chance = 3; out_of = 10; end
      11, 14, 15, 16, 17: begin chance = 9; out_of = 20; end
      default: ;
    endcase
    for (int s = 0; s < STOPS; s++)
      case (index)
        0, 1, 7, 11, 15:       senders[s] = s == stop_at(k - 1);
        2, 10, 13, 14, 16, 17: senders[s] = s == stop_at(k + 1);
        default:               senders[s] = s != k;
      endcase
    case (index)
      10, 11, 12, 13: percent = 60;
      14, 15:         percent = 70;
      16:             percent = 80;
      17:             percent = 90;
      default: ;
    endcase
    readiness = at_random ? $sformatf("%0d%% of", percent) : phase_name(odd);
    draw_state = 64'(seed);
    if (stalls) begin
      stall = STALL_SHORTEST + draw(STALL_LONGEST - STALL_SHORTEST + 1);
      warmup += STALL_FROM + stall;
    end
    reg_read(counter_address(k, BOUNCED), bounced_before);
    delivered_before = u_ref.delivered_count[k];

    // The read's length in ring cycles follows the phase of reg_clk, so a case after a ring reset
    // waits for a fixed cycle counted from it, to give the same figures on every start.
    if (from_reset) begin
      if (cycle - ring_cycle_zero >= RESET_TO_START)
        fail($sformatf("case %s: the register read ended %0d cycles after the ring reset, past the start at %0d",
                       name, cycle - ring_cycle_zero, RESET_TO_START));
      while (cycle - ring_cycle_zero < RESET_TO_START)
        wait_cycles(1);
    end

    @(negedge clk);
    sink_ready_from[k] = cycle + 1 + (index == 6 ? SERVED_STALL : 0);
    sink_ready_percent[k] = percent;
    sink_odd[k] = odd;
    sink_mode[k] = index == 5 || at_random ? SINK_PERCENT : SINK_ALTERNATE;
    for (int s = 0; s < STOPS; s++)
      if (senders[s] && (index == 6 || index == 7)) begin
        source_mode[s] = index == 6 ? SOURCE_TOWARD : SOURCE_FIXED;
        source_dst[s] = k;
        source_toward_percent[s] = 60;
      end
    for (int step = 0; step < warmup + measured; step++) begin
      if (step == warmup)
        delivered_before = u_ref.delivered_count[k];
      if (stalls && step == STALL_FROM) begin
        sink_ready_from[k] = cycle + 1 + stall;
        $display("case %s, stop %0d: agent takes nothing for %0d cycles from cycle %0d", name, k, stall, cycle + 1);
      end
      for (int s = 0; s < STOPS; s++)
        if (senders[s]) begin
          if (bounded && draw(out_of) < chance)
            void'(queue_flit(s, k, cycle));
          if (hot && flits_held(s) < HOLDING_LIMIT && draw(2) == 0)
            void'(queue_flit(s, draw(100) < 60 ? k : other_stop(s, k), cycle));
        end
      wait_cycles(1);
    end

    delivered = u_ref.delivered_count[k] - delivered_before;
    set_sources(SOURCE_OFF);
    if (bounded)
      for (int s = 0; s < STOPS; s++) begin
        backlog = flits_held(s);
        if (backlog > longest) begin
          longest = backlog;
          fullest = s;
        end
      end
    reg_read(counter_address(k, BOUNCED), bounced_after);
    bounces = bounced_after - bounced_before;
    rate = real'(delivered) / real'(measured);
    $display("case %s, stop %0d ready on %s cycles, draw %0d: %0.3f flits per cycle delivered, %0d bounces, at most %0d flits left at a sender",
             name, k, readiness, seed, rate, bounces, longest);

    served_delivered = delivered;
    served_missed = 1'b0;
    if (bounded) begin
      if (longest > SERVED_BACKLOG)
        served_bound(at_random, $sformatf("case %s: agent %0d still holds %0d flits for stop %0d (ready on %s cycles, draw %0d) after %0d cycles, above %0d",
                                          name, fullest, longest, k, readiness, seed, SERVED_CYCLES, SERVED_BACKLOG));
      if (10 * bounces >= delivered)
        served_bound(at_random, $sformatf("case %s: stop %0d bounced %0d times for %0d flits delivered, not below a tenth", name,
                                          k, bounces, delivered));
    end
    if (hot && rate < HOT_RATE)
      fail($sformatf("case %s: stop %0d ready on %s cycles%s was served %0.3f flit per cycle in draw %0d, below %0.2f",
                     name, k, phase_name(odd), stalls ? $sformatf(" after a stall of %0d cycles", stall) : string'(""), rate,
                     seed, HOT_RATE));
    wait_drained(3000);
  endtask

  // A random case prints a broken bound and marks its draw, and its run fails once per case, so
  // that the bench's error limit cannot stop the run before every draw is reported.
  function automatic void served_bound(bit at_random, string message);
    if (at_random) begin
      $display("DRAW FAIL cycle %0d: %s", cycle, message);
      served_missed = 1'b1;
    end else begin
      fail(message);
    end
  endfunction

  // Stop u sends to u + 2 at line rate, so every slot that passes the stop behind it, u + 1, is
  // full. That stop always has a flit for k = u + 4, whose agent accepts on alternate cycles,
  // and the five other stops keep k busy, so that k is held again and again. The stop behind
  // must still be served within the bound.
  task automatic served_behind(input int k, input bit odd, input int seed, output longint longest, output int count);
    int          feeder = stop_at(k - 4);
    int          behind = stop_at(k - 3);
    int unsigned first;
    int unsigned seen;
    longint      last;

    set_sources(SOURCE_OFF);
    set_sinks(SINK_READY, 0, 1);
    wait_quiet(8'(1 << k) | 8'(1 << stop_at(k - 2)));
    draw_state = 64'(seed);

    @(negedge clk);
    sink_ready_from[k] = cycle + 1;
    sink_odd[k] = odd;
    sink_mode[k] = SINK_ALTERNATE;
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(k - 2);
    source_mode[behind] = SOURCE_FIXED;
    source_dst[behind] = k;
    wait_cycles(4);

    first = u_ref.delivered_from[behind];
    seen = first;
    last = cycle;
    longest = 0;
    for (int step = 0; step < BEHIND_CYCLES; step++) begin
      for (int s = 0; s < STOPS; s++)
        if (s != feeder && s != behind && s != k && flits_held(s) < HOLDING_LIMIT && draw(2) == 0)
          void'(queue_flit(s, k, cycle));
      wait_cycles(1);
      if (u_ref.delivered_from[behind] != seen) begin
        if (cycle - last > longest)
          longest = cycle - last;
        last = cycle;
        seen = u_ref.delivered_from[behind];
      end
    end
    if (cycle - last > longest)
      longest = cycle - last;
    count = seen - first;
    $display("case behind, stop %0d ready on %s cycles: %0d flits from stop %0d behind stop %0d in %0d cycles, longest gap %0d cycles",
             k, phase_name(odd), count, behind, feeder, BEHIND_CYCLES, longest);
    if (longest > BEHIND_GAP)
      fail($sformatf("case behind: stop %0d behind a full neighbour waited %0d cycles between deliveries to stop %0d (ready on %s cycles), above %0d",
                     behind, longest, k, phase_name(odd), BEHIND_GAP));

    set_sources(SOURCE_OFF);
    wait_drained(3000);
  endtask

  // LINE-RATE SENDER TO AN AGENT THAT STALLS NOW AND THEN
  // From a ring reset, stop k sends to k + 1 at one flit per cycle, and agent k + 1 takes a flit
  // in every cycle but in stalls of 5 cycles, at cycles 0 and 400 of every 2,100 from the first
  // stall on. A stall of any length counts three refusals once, so the agent is never slow and
  // every window is 255 cycles. A period then loses at most two holds of about 20 cycles, the
  // stall and the lap that the bounced flits take, in which the sender sends one flit, and two
  // windows at half rate: 2 x (20 + 128) = 296 cycles, so at least 0.86 flit per cycle. The bound
  // is set lower to leave room for a hold of two laps. A long window after the second stall of a
  // period keeps the sender near half rate. Four periods are measured.
  localparam int  STALLS_FIRST   = 500;   // cycles of load before the first stall
  localparam int  STALLS_PERIOD  = 2100;
  localparam int  STALLS_SECOND  = 400;   // the second stall in each period
  localparam int  STALLS_LENGTH  = 5;
  localparam int  STALLS_SETTLE  = 500;   // from the first stall to the measure
  localparam int  STALLS_CYCLES  = 8400;
  localparam real STALLS_RATE    = 0.8;

  task automatic served_stalls(input int k, output real rate);
    int          agent = stop_at(k + 1);
    int          measured_from = STALLS_FIRST + STALLS_SETTLE;
    int          load = measured_from + STALLS_CYCLES;
    int unsigned delivered_before = 0;

    @(negedge clk);
    pulse_ring_reset();
    while (ring_cycle_zero < 0 || cycle - ring_cycle_zero < RESET_TO_START)
      wait_cycles(1);
    source_mode[k] = SOURCE_FIXED;
    source_dst[k] = agent;
    for (int step = 0; step < load; step++) begin
      int phase = (step - STALLS_FIRST) % STALLS_PERIOD;
      bit stalled = step >= STALLS_FIRST &&
                    (phase < STALLS_LENGTH || (phase >= STALLS_SECOND && phase < STALLS_SECOND + STALLS_LENGTH));
      if (step == measured_from)
        delivered_before = u_ref.delivered_count[agent];
      sink_mode[agent] = stalled ? SINK_STALL : SINK_READY;
      wait_cycles(1);
    end
    rate = real'(u_ref.delivered_count[agent] - delivered_before) / real'(STALLS_CYCLES);
    set_sources(SOURCE_OFF);
    $display("case stalls, stop %0d to stop %0d: %0.3f flits per cycle over %0d cycles, agent stalling %0d cycles at 0 and %0d of every %0d",
             k, agent, rate, STALLS_CYCLES, STALLS_LENGTH, STALLS_SECOND, STALLS_PERIOD);
    if (rate < STALLS_RATE)
      fail($sformatf("case stalls: stop %0d sending to stop %0d at line rate was served %0.3f flit per cycle with agent %0d stalling %0d cycles twice every %0d, below %0.2f",
                     k, agent, rate, agent, STALLS_LENGTH, STALLS_PERIOD, STALLS_RATE));
    wait_drained(3000);
  endtask

  // WINDOW AFTER A HOLD, SLOW AND FAST AGENT
  // From a ring reset, agent k + 1 takes every second cycle while stop k sends it a burst at line
  // rate, so its refusal count reaches 8 or more. The agent then stalls while stop k sends three
  // flits, the third of which bounces and holds k + 1. The agent takes every flit again 2h + 26
  // cycles after the third transfer, h being the sender's distance, when the bounced flit is
  // between two passes, so the two waiting flits leave first and the count is 9 two cycles
  // before the hold ends.
  //
  // The bounced flit is ejected into an empty buffer at cycle E. The tracker empties at that
  // edge, so dst_hold is last seen in E + 1, the cycle in which the flit is first on agent_out.
  // That cycle, H, is taken from its delivery. The long window takes 255 steps of eight cycles,
  // in the cycles whose number since the end of reset is a multiple of eight, the first of them
  // 1 to 8 cycles after H, so the last paced cycle lies 2,033 to 2,040 cycles after H. The short
  // one ends with cycle H + 255. The sender then sends at line rate, in even cycles while paced,
  // and a flit inserted in cycle t reaches the agent in t + 1 + 2h. The first two deliveries in
  // consecutive cycles therefore come from the inserts in the last even cycle of the window and
  // the first odd cycle after it: for h = 1, 2,037 to 2,044 cycles after H for the long window,
  // exactly 2,036 after its first step, and 259 or 260 for the short one.
  //
  // Once the count has run down, one refusal run with two flits taken and three flits refused once
  // each bring it to 7. It is 10 while the agent stalls and 8 when its hold ends, so the window
  // is long again.
  //
  // Every stop paces each destination by its own counter, so every sender to every destination
  // is then checked for the short window. Each agent in turn is brought to a count of 5, by one
  // refusal run with two flits taken and then two flits refused once each. It is 8 while it
  // stalls and 6 when its hold ends, so its upstream neighbour gets the short window. The other
  // six stops follow with the count at 0, since a stall adds three only.
  localparam int  WINDOW_BURST    = 12;
  localparam int  WINDOW_HELD     = 3;
  localparam int  LONG_SHORTEST   = 2033;  // paced cycles after the hold, at least
  localparam int  LONG_LONGEST    = 2040;
  localparam int  WINDOW_AFTER    = 32;    // cycles at line rate checked after the window
  localparam int  WINDOW_COUNT    = 5;     // count before the stall in the last part

  task automatic hold_after_stall(input int k, input int agent, output longint hold_end);
    int unsigned accepted = u_ref.accepted_count[k] + WINDOW_HELD;
    int unsigned delivered = u_ref.delivered_count[agent] + WINDOW_HELD;
    longint      third;
    longint      resumed;

    hold_end = -1;
    sink_mode[agent] = SINK_STALL;
    repeat (WINDOW_HELD)
      void'(queue_flit(k, agent, cycle));
    while (u_ref.accepted_count[k] < accepted)
      wait_cycles(1);
    third = cycle;
    while (cycle < third + 2 * distance_of(k, agent) + 25)
      wait_cycles(1);
    sink_mode[agent] = SINK_READY;
    resumed = cycle + 1;
    while (u_ref.delivered_count[agent] < delivered && cycle < resumed + 2 * LAP)
      wait_cycles(1);
    if (u_ref.delivered_count[agent] != delivered || u_ref.last_delivery_to[agent] < resumed + 3)
      fail($sformatf("case windows: the bounced flit from stop %0d to stop %0d did not reach an empty ejection buffer after cycle %0d as planned",
                     k, agent, resumed + 1));
    else
      hold_end = u_ref.last_delivery_to[agent];
  endtask

  function automatic int distance_of(int source, int destination);
    return stop_at(destination - source);
  endfunction

  // Cycle of the second of the first two deliveries in consecutive cycles, with stop k sending
  // at line rate, and the flits delivered in the WINDOW_AFTER cycles after it.
  task automatic first_pair(input int k, input int agent, input longint limit, output longint pair,
                            output int unsigned after);
    int unsigned seen = u_ref.delivered_count[agent];
    longint      previous = -1;

    pair = -1;
    source_mode[k] = SOURCE_FIXED;
    source_dst[k] = agent;
    while (pair < 0 && cycle < limit) begin
      wait_cycles(1);
      if (u_ref.delivered_count[agent] != seen) begin
        seen = u_ref.delivered_count[agent];
        if (u_ref.last_delivery_to[agent] == previous + 1)
          pair = u_ref.last_delivery_to[agent];
        previous = u_ref.last_delivery_to[agent];
      end
    end
    after = u_ref.delivered_count[agent];
    wait_cycles(WINDOW_AFTER);
    after = u_ref.delivered_count[agent] - after;
    set_sources(SOURCE_OFF);
    wait_drained(3000);
  endtask

  // A stall of the agent, then stop k at line rate, which must get the short window.
  task automatic short_window(input int k, input int agent, input string how, output longint pair_after);
    longint      hold_end;
    longint      short_end;
    longint      pair;
    int unsigned after;
    int          path = 1 + 2 * distance_of(k, agent);

    pair_after = -1;
    hold_after_stall(k, agent, hold_end);
    if (hold_end < 0)
      return;
    short_end = hold_end + PACE_CYCLES + 1;
    if (!ring_odd(short_end))
      short_end++;
    first_pair(k, agent, hold_end + LONG_LONGEST + path + 2 * LAP, pair, after);
    pair_after = pair < 0 ? -1 : pair - hold_end;
    if (pair != short_end + path)
      fail($sformatf("case windows: stop %0d first delivered to stop %0d in consecutive cycles %0d cycles after the hold that followed a stall of %s, not %0d: the window must be the 255-cycle one",
                     k, agent, pair_after, how, short_end + path - hold_end));
    if (pair >= 0 && after < WINDOW_AFTER - 1)
      fail($sformatf("case windows: stop %0d delivered %0d flits to stop %0d in the %0d cycles after its window ended",
                     k, after, agent, WINDOW_AFTER));
  endtask

  // One refusal run with two flits taken, then flits refused for one cycle each.
  task automatic bring_count(input int k, input int agent, input int singles);
    int unsigned delivered = u_ref.delivered_count[agent] + 2;
    int unsigned accepted = u_ref.accepted_count[k] + 2;

    sink_mode[agent] = SINK_STALL;
    repeat (2)
      void'(queue_flit(k, agent, cycle));
    while (u_ref.accepted_count[k] < accepted)
      wait_cycles(1);
    wait_cycles(2 * distance_of(k, agent) + 4);
    sink_mode[agent] = SINK_READY;
    while (u_ref.delivered_count[agent] < delivered)
      wait_cycles(1);
    repeat (singles) begin
      delivered++;
      sink_mode[agent] = SINK_STALL;
      void'(queue_flit(k, agent, cycle));
      while (!out_valid[agent])
        wait_cycles(1);
      sink_mode[agent] = SINK_READY;
      while (u_ref.delivered_count[agent] < delivered)
        wait_cycles(1);
    end
    wait_cycles(4);
  endtask

  // A stall of a slow agent, then stop k at line rate, which must get the long window.
  task automatic long_window(input int k, input int agent, input string how, output longint pair_after);
    longint      hold_end;
    longint      first_step;
    longint      pair;
    int unsigned after;

    pair_after = -1;
    hold_after_stall(k, agent, hold_end);
    if (hold_end < 0)
      return;
    first_step = hold_end + 1;
    while ((first_step - ring_cycle_zero) % PACE_STEP != 0)
      first_step++;
    first_pair(k, agent, hold_end + LONG_LONGEST + 3 + 2 * LAP, pair, after);
    pair_after = pair < 0 ? -1 : pair - hold_end;
    $display("case windows, stop %0d to stop %0d: hold of %s ended in cycle %0d, first step %0d cycles later, first deliveries in consecutive cycles %0d cycles after the hold",
             k, agent, how, hold_end, first_step - hold_end, pair_after);
    if (pair < 0)
      fail($sformatf("case windows: stop %0d sent at most one flit in two cycles to stop %0d for more than %0d cycles after a hold that ended in cycle %0d",
                     k, agent, LONG_LONGEST + 3 + 2 * LAP, hold_end));
    else if (pair_after < LONG_SHORTEST + 1 + 3)
      fail($sformatf("case windows: stop %0d delivered to stop %0d in consecutive cycles %0d cycles after the hold of %s, before %0d: the window must last at least %0d cycles",
                     k, agent, pair_after, how, LONG_SHORTEST + 1 + 3, LONG_SHORTEST));
    else if (pair_after > LONG_LONGEST + 1 + 3)
      fail($sformatf("case windows: stop %0d first delivered to stop %0d in consecutive cycles %0d cycles after the hold of %s, later than %0d",
                     k, agent, pair_after, how, LONG_LONGEST + 1 + 3));
    else if (pair != first_step + PACE_STEP * (PACE_CYCLES - 1) + 1 + 3)
      fail($sformatf("case windows: stop %0d first delivered to stop %0d in consecutive cycles at cycle %0d, but the steps of eight from the end of reset give %0d",
                     k, agent, pair, first_step + PACE_STEP * (PACE_CYCLES - 1) + 1 + 3));
    if (pair >= 0 && after < WINDOW_AFTER - 1)
      fail($sformatf("case windows: stop %0d delivered %0d flits to stop %0d in the %0d cycles after its window ended",
                     k, after, agent, WINDOW_AFTER));
  endtask

  task automatic served_windows(input int k, output longint long_after, output longint short_after);
    int          agent = stop_at(k + 1);
    longint      pair_after;

    long_after = -1;
    short_after = 0;
    @(negedge clk);
    pulse_ring_reset();
    while (ring_cycle_zero < 0 || cycle - ring_cycle_zero < RESET_TO_START)
      wait_cycles(1);

    // SLOW AGENT
    sink_ready_from[agent] = cycle + 1;
    sink_odd[agent] = 1'b0;
    sink_mode[agent] = SINK_ALTERNATE;
    repeat (WINDOW_BURST)
      void'(queue_flit(k, agent, cycle));
    wait_drained(1000);
    if (!u_ref.agent_slow(agent)) begin
      fail($sformatf("case windows: agent %0d taking every second cycle has a refusal count of %0d after %0d flits, not 8 or more",
                     agent, u_ref.refusals[agent], WINDOW_BURST));
      return;
    end

    // LONG WINDOW
    long_window(k, agent, "a slow agent", long_after);

    // LONG WINDOW FROM A COUNT OF 7
    if (u_ref.refusals[agent] != 0) begin
      fail($sformatf("case windows: agent %0d taking every flit still has a refusal count of %0d", agent, u_ref.refusals[agent]));
      return;
    end
    bring_count(k, agent, 3);
    if (u_ref.refusals[agent] != WINDOW_COUNT + 2) begin
      fail($sformatf("case windows: agent %0d has a refusal count of %0d, not %0d as planned", agent, u_ref.refusals[agent],
                     WINDOW_COUNT + 2));
      return;
    end
    long_window(k, agent, "an agent with a count of 7", pair_after);

    // SHORT WINDOWS, EVERY AGENT AND SENDER
    // The upstream neighbour goes first, from a count of 5, and the six others after it, from a
    // count of 0.
    for (int target = 0; target < STOPS; target++)
      for (int h = 1; h < STOPS; h++) begin
        int sender = stop_at(target - h);
        if (h == 1) begin
          bring_count(sender, target, 2);
          if (u_ref.refusals[target] != WINDOW_COUNT) begin
            fail($sformatf("case windows: agent %0d has a refusal count of %0d, not %0d as planned", target,
                           u_ref.refusals[target], WINDOW_COUNT));
            return;
          end
        end else if (u_ref.refusals[target] != 0) begin
          fail($sformatf("case windows: agent %0d taking every flit still has a refusal count of %0d", target,
                         u_ref.refusals[target]));
          return;
        end
        short_window(sender, target, h == 1 ? "an agent with a count of 5" : "a fast agent", pair_after);
        if (pair_after > short_after)
          short_after = pair_after;
      end
    $display("case windows: short windows of every stop to every other, first deliveries in consecutive cycles at most %0d cycles after the hold",
             short_after);
  endtask

  task automatic test_served();
    int     stops [2] = '{0, 5};
    real    rate;
    real    lowest;
    longint long_after;
    longint short_after;
    real    slowest [2];
    int     bounces;
    int     most;
    int     left;
    int     longest;
    int     fullest [2];
    longint gap;
    int     count;
    int     stall_seeds [2][4] = '{'{4000, 4002, 4004, 4006}, '{4144, 4002, 4171, 4094}};
    int     near40_seeds [2][4] = '{'{5176, 5313, 5484, 5222}, '{5032, 5313, 5495, 5015}};

    for (int index = 0; index < SERVED_CASES; index++) begin
      lowest = 1.0;
      most = 0;
      longest = 0;
      foreach (stops[j]) begin
        served_case(index, stops[j], stops[j] != 0 && index != 7, 1 + STOPS * index + stops[j], rate, bounces, left);
        if (rate < lowest)
          lowest = rate;
        if (bounces > most)
          most = bounces;
        if (left > longest)
          longest = left;
      end
      $display("FIGURE served_%s_flits_per_cycle %0.3f", served_name(index), lowest);
      $display("FIGURE served_%s_bounces %0d", served_name(index), most);
      if (index < SERVED_BOUNDED)
        $display("FIGURE served_%s_backlog %0d", served_name(index), longest);
    end

    // AGENT READY ON EVEN OR ODD CYCLES
    for (int phase = 0; phase < 2; phase++) begin
      slowest[phase] = 1.0;
      fullest[phase] = 0;
    end
    for (int draw_index = 0; draw_index < SERVED_DRAWS; draw_index++)
      for (int phase = 0; phase < 2; phase++) begin
        int k = stop_at(3 * draw_index + 5 * phase);
        served_case(SERVED_HOT, k, phase, 1000 + 2 * draw_index + phase, rate, bounces, left);
        $display("FIGURE served_hot_%s_draw%0d_flits_per_cycle %0.3f", phase_name(phase), draw_index, rate);
        if (rate < slowest[phase])
          slowest[phase] = rate;
        served_case(1, stop_at(k + 4), phase, 2000 + 2 * draw_index + phase, rate, bounces, left);
        if (left > fullest[phase])
          fullest[phase] = left;
      end
    for (int phase = 0; phase < 2; phase++) begin
      $display("FIGURE served_hot_%s_flits_per_cycle %0.3f", phase_name(phase), slowest[phase]);
      $display("FIGURE served_near40_%s_backlog %0d", phase_name(phase), fullest[phase]);
    end

    // STOP BEHIND A FULL NEIGHBOUR
    foreach (stops[j])
      for (int phase = 0; phase < 2; phase++) begin
        served_behind(stops[j], phase, 3000 + 2 * stops[j] + phase, gap, count);
        $display("FIGURE served_behind_%0d_%s_gap %0d", stops[j], phase_name(phase), gap);
        $display("FIGURE served_behind_%0d_%s_delivered %0d", stops[j], phase_name(phase), count);
      end

    // DRAWS FROM A RING RESET
    // Each draw starts from a ring reset, so that its figures stay the same whatever runs before
    // it. Stop k is the seed modulo 8. The seeds were picked from scans of 200 to 500 draws a
    // phase on the RTL of edc30d0. The odd-cycle hot_stall draws are ones served below 0.45
    // there, and the near40 draws are ones that left more than 8 flits at the sender.
    for (int phase = 0; phase < 2; phase++) begin
      slowest[phase] = 1.0;
      foreach (stall_seeds[phase][n]) begin
        @(negedge clk);
        pulse_ring_reset();
        served_case(SERVED_STALLED, stop_at(stall_seeds[phase][n]), phase, stall_seeds[phase][n], rate, bounces,
                    left, 1'b1);
        $display("FIGURE served_hot_stall_%s_draw%0d_flits_per_cycle %0.3f", phase_name(phase), n, rate);
        if (rate < slowest[phase])
          slowest[phase] = rate;
      end
      $display("FIGURE served_hot_stall_%s_flits_per_cycle %0.3f", phase_name(phase), slowest[phase]);
    end
    for (int phase = 0; phase < 2; phase++) begin
      fullest[phase] = 0;
      foreach (near40_seeds[phase][n]) begin
        @(negedge clk);
        pulse_ring_reset();
        served_case(1, stop_at(near40_seeds[phase][n]), phase, near40_seeds[phase][n], rate, bounces, left, 1'b1);
        if (left > fullest[phase])
          fullest[phase] = left;
      end
      $display("FIGURE served_near40_reset_%s_backlog %0d", phase_name(phase), fullest[phase]);
    end

    // LINE-RATE SENDER, AGENT STALLING NOW AND THEN
    served_stalls(0, rate);
    $display("FIGURE served_stalls_flits_per_cycle %0.3f", rate);
    served_windows(0, long_after, short_after);
    $display("FIGURE served_long_window_end %0d", long_after);
    $display("FIGURE served_short_window_end %0d", short_after);
  endtask

  // AGENT READY AT RANDOM
  // +served_random=NAME runs the named case alone.
  task automatic test_served_random();
    string only = "";
    int    run = 0;
    real   rate;
    int    bounces;
    int    left;
    real   share;
    real   lowest;
    int    fullest;
    real   highest;
    int    failed;

    void'($value$plusargs("served_random=%s", only));
    for (int index = SERVED_RANDOM; index < SERVED_RANDOM + RANDOM_CASES; index++) begin
      if (only != "" && only != served_name(index))
        continue;
      run++;
      lowest = 1.0;
      fullest = 0;
      highest = 0.0;
      failed = 0;

      // Draw n of case i runs at stop n mod 8 with seed 10000 + 100 i + n.
      for (int n = 0; n < RANDOM_DRAWS; n++) begin
        served_case(index, n % STOPS, 1'b0, 10000 + 100 * index + n, rate, bounces, left);
        share = real'(bounces) / real'(served_delivered > 0 ? served_delivered : 1);
        if (rate < lowest)
          lowest = rate;
        if (left > fullest)
          fullest = left;
        if (share > highest)
          highest = share;
        failed += int'(served_missed);
      end

      $display("FIGURE served_%s_flits_per_cycle %0.3f", served_name(index), lowest);
      $display("FIGURE served_%s_backlog %0d", served_name(index), fullest);
      $display("FIGURE served_%s_bounce_share %0.3f", served_name(index), highest);
      $display("FIGURE served_%s_failed_draws %0d", served_name(index), failed);
      if (failed > 0)
        fail($sformatf("case %s: %0d of %0d draws broke a bound, lowest %0.3f flit per cycle, up to %0d flits left at a sender, up to %0.3f bounces per flit delivered",
                       served_name(index), failed, RANDOM_DRAWS, lowest, fullest, highest));
    end
    if (run == 0)
      fail($sformatf("unknown served_random case %s", only));
  endtask

  // RESERVATION AND STARVATION

  task automatic wait_irq(logic level, int limit);
    for (int waited = 0; waited < limit && reg_irq !== level; waited++)
      @(negedge reg_clk);
    if (reg_irq !== level)
      fail($sformatf("reg_irq did not go to %b within %0d reg_clk cycles", level, limit));
  endtask

  // Shortest time between two deliveries from one source to one destination, from an edge on.
  function automatic longint shortest_gap(int source, int destination, longint from);
    longint last = -1;
    longint shortest = NEVER;
    foreach (u_ref.deliver_log[destination][i]) begin
      longint at = longint'(u_ref.deliver_log[destination][i].cycle);
      if (at < from || int'(u_ref.deliver_log[destination][i].peer) != source)
        continue;
      if (last >= 0 && at - last < shortest)
        shortest = at - last;
      last = at;
    end
    return shortest;
  endfunction

  // The upstream neighbour fills every slot that passes the claimant, which must still be served.
  // With bursts the neighbour pauses now and then, so that a claimant can insert into a free slot
  // while it holds a claim and must cancel it.
  task automatic starve_behind(int claimant, int window, bit bursts);
    int          feeder = stop_at(claimant - 1);
    int unsigned first;
    longint      start;

    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 2);
    source_mode[claimant] = SOURCE_FIXED;
    source_dst[claimant] = stop_at(claimant + 4);
    wait_cycles(100);
    u_ref.reset_gap_statistics();
    first = u_ref.delivered_from[claimant];
    start = cycle;
    // Pauses of random length and spacing, so that they meet every phase of the claim.
    if (bursts) begin
      while (cycle - start < window) begin
        wait_cycles($urandom_range(24, 56));
        source_mode[feeder] = SOURCE_OFF;
        wait_cycles($urandom_range(4, 12));
        source_mode[feeder] = SOURCE_FIXED;
      end
    end else begin
      wait_cycles(window);
    end
    $display("stop %0d behind stop %0d%s: %0d flits in %0d cycles, longest gap %0d cycles", claimant, feeder,
             bursts ? string'(" in bursts") : string'(""), u_ref.delivered_from[claimant] - first, cycle - start,
             u_ref.max_gap_from[claimant]);
    if (u_ref.max_gap_from[claimant] > SERVICE_BOUND ||
        u_ref.delivered_from[claimant] - first < (cycle - start) / SERVICE_BOUND)
      fail($sformatf("stop %0d was not served within %0d cycles", claimant, SERVICE_BOUND));
    // Behind a steady neighbour the claimant gets no slot but its reserved one. Inserting there
    // frees the token (rule 3), so it claims again on the token's next pass at the earliest, and
    // that reservation comes back a lap later.
    if (!bursts && shortest_gap(claimant, stop_at(claimant + 4), start) < 2 * LAP)
      fail($sformatf("stop %0d was served twice within %0d cycles behind a steady neighbour", claimant,
                     shortest_gap(claimant, stop_at(claimant + 4), start)));
    source_mode[feeder] = SOURCE_OFF;
    source_mode[claimant] = SOURCE_OFF;
    wait_drained(400);
  endtask

  // The claimant's next flit must be served while the agent at stop offset + 6 stalls with the
  // claimed token riding a flit that bounces there. When that stop also sends to the feeder's
  // destination, its next flit takes the token (rule 6) and carries it past the claimant, which
  // must keep its claim, so the reservation starts at the feeder's destination one lap later.
  task automatic token_on_bounced_flit(int offset, bit stalled_sends);
    int           feeder = offset;
    int           claimant = stop_at(offset + 1);
    int           stalled = stop_at(offset + 6);
    int           target = stop_at(offset + 5);
    int unsigned  first;
    logic [255:0] probe;
    longint       stall_start;
    longint       probe_accepted = 0;
    bit           probe_seen = 0;
    int           bound = stalled_sends ? RESERVATION_BOUND + LAP : RESERVATION_BOUND;

    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(offset + 2);
    clear_schedule(stalled);
    stall_start = cycle;
    wait_cycles(40);
    repeat (2)
      void'(queue_flit(target, stalled, cycle));
    first = u_ref.accepted_count[claimant];
    void'(queue_flit(claimant, stalled, cycle));
    while (u_ref.accepted_count[claimant] == first)
      wait_cycles(1);
    wait_cycles(RESERVATION_BOUND);
    if (stalled_sends) begin
      source_mode[stalled] = SOURCE_FIXED;
      source_dst[stalled] = stop_at(offset + 2);
    end
    probe = queue_flit(claimant, target, cycle);
    repeat (2)
      void'(queue_flit(claimant, target, cycle));
    sink_ready_from[stalled] = stall_start + 300;

    while (!probe_seen && cycle < stall_start + 300) begin
      wait_cycles(1);
      foreach (u_ref.deliver_log[target][i])
        if (u_ref.deliver_log[target][i].payload == probe)
          probe_seen = 1;
    end
    foreach (u_ref.accept_log[claimant][i])
      if (u_ref.accept_log[claimant][i].payload == probe)
        probe_accepted = longint'(u_ref.accept_log[claimant][i].cycle);
    if (!probe_seen)
      fail($sformatf("stop %0d was not served while agent %0d stalled with the claimed token on its flit",
                     claimant, stalled));
    else if (cycle - probe_accepted > bound)
      fail($sformatf("stop %0d served %0d cycles after acceptance while agent %0d stalled, above %0d",
                     claimant, cycle - probe_accepted, stalled, bound));
    else
      $display("stop %0d served %0d cycles after acceptance while agent %0d stalled", claimant,
               cycle - probe_accepted, stalled);

    wait_cycles(40);
    source_mode[feeder] = SOURCE_OFF;
    source_mode[stalled] = SOURCE_OFF;
    wait_drained(1000);
    sink_mode[stalled] = SINK_READY;
  endtask

  // The claimant's flits are for a stop whose hold rises after the claim and before the reserved
  // slot comes back. The claimant's candidate then becomes a held candidate, which keeps the
  // reservation (rule 8 does not apply to it) and inserts one flit into the reserved slot, and
  // none after it while the hold lasts. That flit bounces at the stalled agent too, so while the
  // hold lasts the feeder fills every slot but the two that the bounced flits take. The third
  // flit of the next stop but one bounces 30 cycles after the claimant's transfer, whatever the
  // distance to the held stop: the claim, between 17 and 32 cycles after it, comes before the
  // hold is seen, and the reserved slot, a lap after the claim, after. Where the reserved slot
  // passes the sender as it sends, one of its flits leaves a cycle late, and the reserved slot
  // comes back in the first cycle of the hold. The flit that takes it was chosen while its
  // destination was not held, and it is the stop's one flit for that hold all the same.
  task automatic claim_on_held_destination(int claimant, int distance);
    int     feeder = stop_at(claimant - 1);
    int     sender = stop_at(claimant + 2);
    int     held = stop_at(claimant + distance);
    longint base;
    longint accepted;
    int     sent = 0;

    wait_quiet(8'(1 << sender) | 8'(1 << held));
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = sender;
    clear_schedule(held);
    wait_cycles(100);
    u_ref.clear_logs();
    base = cycle + 2;
    repeat (2)
      void'(queue_flit(claimant, held, base));
    repeat (3)
      void'(queue_flit(sender, held, base + 32 - 2 * distance));
    while (u_ref.accept_log[claimant].size() == 0)
      wait_cycles(1);
    accepted = longint'(u_ref.accept_log[claimant][0].cycle);
    sink_ready_from[held] = accepted + 140;
    wait_cycles(110);
    foreach (u_ref.deliver_log[sender][i])
      if (int'(u_ref.deliver_log[sender][i].peer) == feeder && u_ref.deliver_log[sender][i].cycle >= accepted + 56 &&
          u_ref.deliver_log[sender][i].cycle < accepted + 56 + 3 * LAP)
        sent++;
    if (sent != 3 * (LAP - 2))
      fail($sformatf("stop %0d sent %0d flits in three laps while stop %0d was held after a claim of stop %0d, expected %0d: the held candidate must keep the reservation and send exactly one flit into the hold",
                     feeder, sent, held, claimant, 3 * (LAP - 2)));
    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    sink_mode[held] = SINK_READY;
  endtask

  // The hold reaches the claimant in the cycle in which its reserved slot comes back, so the
  // candidate, chosen a cycle earlier while its destination was not held, inserts its first
  // flit into the hold. That counts as the stop's flit for this hold, so its other flits for the
  // held stop are no candidates until the hold ends. A held candidate would claim the token on
  // the first flit as it passes bouncing, and send a second flit into the hold through its
  // reserved slot about 65 cycles after the claim, which would take a third slot a lap from the
  // feeder besides those of the two bounced flits. At STARVE_THRESHOLD 1 the claimant's one run
  // of waiting, up to the insert, is one starvation event, and a candidate for the held stop in
  // any cycle after it would be a second.
  task automatic insert_as_hold_arrives(int claimant, int distance);
    int          feeder = stop_at(claimant - 1);
    int          sender = stop_at(claimant + 2);
    int          held = stop_at(claimant + distance);
    longint      accepted;
    longint      claim;
    longint      bounce;
    int          sent = 0;
    logic [31:0] events_before;
    logic [31:0] events_after;

    find_token_phase(claimant);
    wait_quiet(8'(1 << sender) | 8'(1 << held));
    reg_read(counter_address(claimant, STARVE_EVENTS), events_before);
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = sender;
    clear_schedule(held);
    wait_cycles(2 * LAP);
    u_ref.clear_logs();
    repeat (3)
      void'(queue_flit(claimant, held, cycle));
    while (u_ref.accept_log[claimant].size() == 0)
      wait_cycles(1);
    accepted = longint'(u_ref.accept_log[claimant][0].cycle);
    claim = accepted + LAP + 1;
    claim += lap_phase(token_phase + 2 * claimant - claim);

    // Third flit of the sender bounces two cycles before the hold is seen at the claimant
    bounce = claim + LAP - 2;
    repeat (3)
      void'(queue_flit(sender, held, bounce + 1 - 2 * distance));
    sink_ready_from[held] = claim + 8 * LAP;
    while (cycle < claim + 7 * LAP + 4)
      wait_cycles(1);
    reg_read(counter_address(claimant, STARVE_EVENTS), events_after);

    foreach (u_ref.deliver_log[sender][i])
      if (int'(u_ref.deliver_log[sender][i].peer) == feeder && u_ref.deliver_log[sender][i].cycle >= claim + 5 * LAP + 4 &&
          u_ref.deliver_log[sender][i].cycle < claim + 7 * LAP + 4)
        sent++;
    if (u_ref.accept_log[sender].size() != 3 || longint'(u_ref.accept_log[sender][2].cycle) != bounce + 4 - 2 * distance)
      fail($sformatf("stop %0d did not send its third flit to stop %0d at cycle %0d as planned", sender, held,
                     bounce + 4 - 2 * distance));
    else if (sent != 2 * (LAP - 2))
      fail($sformatf("stop %0d sent %0d flits in two laps while stop %0d was held, expected %0d: stop %0d inserted a flit as the hold arrived at cycle %0d and must send no other into that hold",
                     feeder, sent, held, 2 * (LAP - 2), claimant, claim + LAP));
    else if (events_after - events_before != 1)
      fail($sformatf("stop %0d counted %0d starvation events at threshold 1 for one run of waiting up to its insert into the hold of stop %0d",
                     claimant, events_after - events_before, held));
    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    sink_mode[held] = SINK_READY;
  endtask

  // The same with the first flit flowing through from agent_in in the first cycle of the hold,
  // into a slot that the feeder leaves empty. The second flit, offered in the next cycle, must
  // wait for the end of the hold.
  task automatic flow_as_hold_arrives(int claimant, int distance);
    int     feeder = stop_at(claimant - 1);
    int     held = stop_at(claimant + distance);
    int     bouncer = stop_at(held - 1);
    longint arrival;
    int     sent = 0;

    wait_quiet(8'(1 << held) | 8'(1 << stop_at(claimant + 1)));
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 1);
    clear_schedule(held);
    wait_cycles(2 * LAP);
    u_ref.clear_logs();

    // Hold seen at the claimant from cycle arrival, two cycles after the bouncer's third flit
    arrival = cycle + 2 * LAP;
    repeat (3)
      void'(queue_flit(bouncer, held, arrival - 7));
    void'(queue_flit(claimant, held, arrival - 1));
    void'(queue_flit(claimant, held, arrival));
    sink_ready_from[held] = arrival + 8 * LAP;
    while (cycle < arrival - 3)
      wait_cycles(1);
    source_mode[feeder] = SOURCE_OFF;
    wait_cycles(1);
    source_mode[feeder] = SOURCE_FIXED;
    while (cycle < arrival + 7 * LAP + 4)
      wait_cycles(1);

    foreach (u_ref.deliver_log[stop_at(claimant + 1)][i])
      if (int'(u_ref.deliver_log[stop_at(claimant + 1)][i].peer) == feeder &&
          u_ref.deliver_log[stop_at(claimant + 1)][i].cycle >= arrival + 5 * LAP + 4 &&
          u_ref.deliver_log[stop_at(claimant + 1)][i].cycle < arrival + 7 * LAP + 4)
        sent++;
    if (u_ref.accept_log[bouncer].size() != 3 || longint'(u_ref.accept_log[bouncer][2].cycle) != arrival - 4 ||
        u_ref.accept_log[claimant].size() != 2 || longint'(u_ref.accept_log[claimant][0].cycle) != arrival)
      fail($sformatf("stops %0d and %0d did not send at cycles %0d and %0d as planned", bouncer, claimant, arrival - 4, arrival));
    else if (sent != 2 * (LAP - 2))
      fail($sformatf("stop %0d sent %0d flits in two laps while stop %0d was held, expected %0d: stop %0d's flit that flowed through as the hold arrived at cycle %0d must be its only one in that hold",
                     feeder, sent, held, 2 * (LAP - 2), claimant, arrival));
    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    sink_mode[held] = SINK_READY;
  endtask

  // WAIT ACROSS A DESTINATION HOLD

  int token_phase = 0;     // cycle modulo LAP at which the token's slot is on stop 0's ring_in

  function automatic int lap_phase(longint at);
    return int'(((at % LAP) + LAP) % LAP);
  endfunction

  function automatic longint first_delivery(int source, int destination);
    foreach (u_ref.deliver_log[destination][i])
      if (int'(u_ref.deliver_log[destination][i].peer) == source)
        return longint'(u_ref.deliver_log[destination][i].cycle);
    return -1;
  endfunction

  // Behind a steady neighbour a flit can only take its stop's reserved slot, which is the
  // token's slot. A free token stays in its slot, which passes stop k 2k cycles after stop 0.
  task automatic find_token_phase(int claimant, int odd = -1, string how = "reserved slot behind a steady neighbour");
    int     hops = 4;
    int     feeder = stop_at(claimant - 1);
    int     destination = stop_at(claimant + hops);
    longint delivered = -1;

    wait_quiet(8'(1 << destination) | 8'(1 << stop_at(claimant + 2)));
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 2);
    wait_cycles(2 * LAP);
    u_ref.clear_logs();
    void'(queue_flit(claimant, destination, cycle));
    for (int waited = 0; waited < 4 * SERVICE_BOUND && delivered < 0; waited++) begin
      wait_cycles(1);
      delivered = first_delivery(claimant, destination);
    end
    if (delivered < 0)
      fail($sformatf("stop %0d was not served behind a steady neighbour", claimant));
    else
      check_token_parity(claimant, delivered - 1 - 2 * hops, how, odd);
    token_phase = lap_phase(delivered - 1 - 2 * hops - 2 * claimant);
    source_mode[feeder] = SOURCE_OFF;
    wait_drained(400);
  endtask

  // Parity of the token's slot on a quiet ring, with the logs kept as they were.
  task automatic probe_token(int claimant);
    bit logging = u_ref.log_enable;
    u_ref.log_enable = 1'b1;
    find_token_phase(claimant);
    u_ref.clear_logs();
    u_ref.log_enable = logging;
  endtask

  // The claimant's only flits are for the held stop, and it waits for a slot behind a steady
  // neighbour for some cycles before the hold reaches it. The bouncer's third flit finds the
  // stalled agent's buffer full and raises the hold, and is ejected three laps later. The
  // candidate goes on as a held candidate, whose waiting counts towards rule 4 with the cycles
  // before the hold, so it claims the token at its first pass after 16 waiting cycles in a row and
  // takes its reserved slot a lap later, while the hold lasts. The bounce is placed so that the
  // token passes the claimant the given lead of cycles after its first waiting cycle. The
  // starvation count sees the same run of waiting, held or not, up to the insert, and its
  // threshold is that run, which must set the flag, or a cycle more, which must not.
  task automatic wait_across_hold(int claimant, int waited, int lead);
    int          hops = 4;
    int          feeder = stop_at(claimant - 1);
    int          bouncer = stop_at(claimant + hops - 1);
    int          held = stop_at(claimant + hops);
    int          from_bouncer = 0;
    longint      bounce;
    longint      ejected = -1;
    longint      first_wait;
    longint      claim;
    longint      inserted;
    longint      arrivals [$];
    int          sources [$];
    longint      delivered_at [$];
    int          delivered_index [$];
    longint      expected = -1;
    longint      delivered = -1;
    bit          on_bounced_flit = lap_phase(lead - waited - 5) == 0;
    int          register_cycles = on_bounced_flit ? 2 : 0;
    int          run = 2 * LAP + lead + register_cycles;
    int          threshold = run + int'(lead > 0);
    logic [31:0] flags;

    reg_write(STARVE_THRESHOLD, 32'(threshold));
    reg_write(STARVE_FLAGS, 32'hFF);

    // The feeder's destination was the held stop of the case two earlier. While it is paced the
    // feeder fills only every other slot, and the claimant could send without waiting.
    wait_quiet(8'(1 << held) | 8'(1 << stop_at(claimant + 2)));
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 2);
    clear_schedule(held);
    wait_cycles(2 * LAP);
    u_ref.clear_logs();

    // Bounce against the token's pass
    bounce = cycle + LAP;
    bounce += lap_phase(token_phase + 2 * claimant - 3 + waited - lead - bounce);
    repeat (3)
      void'(queue_flit(bouncer, held, bounce - 5));
    repeat (QUEUE_DEPTH + 1)
      void'(queue_flit(claimant, held, bounce + 1 - waited));
    sink_ready_from[held] = bounce + 2 * LAP + 8;

    // The read takes its value some 5 to 20 cycles after it starts, after the insert, and before
    // the claimant's next flit can wait as long once the hold has ended.
    first_wait = bounce + 3 - waited;
    while (cycle < first_wait + run + 1)
      wait_cycles(1);
    reg_read(STARVE_FLAGS, flags);
    if (flags[claimant] != (threshold == run))
      fail($sformatf("stop %0d's starvation flag is %0d at threshold %0d after a run of %0d waiting cycles, %0d of them before the hold on stop %0d",
                     claimant, flags[claimant], threshold, run, waited, held));
    while ((delivered < 0 || u_ref.deliver_log[held].size() < 4) && cycle < bounce + 8 * LAP) begin
      wait_cycles(1);
      delivered = first_delivery(claimant, held);
    end

    // The hold arrives two cycles after the bounce, and the candidate is held from the cycle after.
    // A claimed token that rides the bouncer's flit bounces with it into the held stop's token
    // register (rule 6). It leaves in the next even cycle, on the empty slot two behind, so the
    // reserved slot comes back two cycles later and the token stays two slots back.
    claim = first_wait + LAP + lead;
    inserted = claim + LAP + register_cycles;
    token_phase = lap_phase(token_phase + register_cycles);
    for (int flit = 0; flit < 3; flit++) begin
      arrivals.push_back(bounce - 2 + flit);
      sources.push_back(bouncer);
    end
    arrivals.push_back(inserted + 2 * hops);
    sources.push_back(claimant);
    void'(u_ref.predict_ejection(arrivals, sources, sink_pulses[held], sink_ready_from[held], delivered_at, delivered_index));
    foreach (delivered_index[n])
      if (delivered_index[n] == 3)
        expected = delivered_at[n];

    // SCENARIO AS PLANNED
    foreach (u_ref.deliver_log[held][i])
      if (int'(u_ref.deliver_log[held][i].peer) == bouncer) begin
        from_bouncer++;
        if (from_bouncer == 3)
          ejected = longint'(u_ref.deliver_log[held][i].cycle) - 1;
      end
    if (u_ref.accept_log[bouncer].size() != 3 || u_ref.accept_log[claimant].size() != QUEUE_DEPTH + 1)
      fail($sformatf("stops %0d and %0d accepted %0d and %0d flits for stop %0d, planned 3 and %0d", bouncer,
                     claimant, u_ref.accept_log[bouncer].size(), u_ref.accept_log[claimant].size(), held,
                     QUEUE_DEPTH + 1));
    else if (longint'(u_ref.accept_log[bouncer][2].cycle) != bounce - 2 ||
             longint'(u_ref.accept_log[claimant][0].cycle) != bounce + 2 - waited)
      fail($sformatf("stops %0d and %0d were accepted at cycles %0d and %0d, planned %0d and %0d", bouncer, claimant,
                     u_ref.accept_log[bouncer][2].cycle, u_ref.accept_log[claimant][0].cycle, bounce - 2,
                     bounce + 2 - waited));
    else if (ejected < 0 || delivered < 0)
      fail($sformatf("stop %0d had not received both the bounced flit of stop %0d and the first flit of stop %0d by cycle %0d",
                     held, bouncer, claimant, cycle));
    else if (ejected - bounce != 3 * LAP)
      fail($sformatf("the third flit of stop %0d passed stop %0d first at cycle %0d and was ejected at %0d, planned three laps later",
                     bouncer, held, bounce, ejected));
    else if (delivered != expected)
      fail($sformatf("stop %0d's first flit for held stop %0d reached agent_out at cycle %0d, expected %0d: after %0d waiting cycles before the hold, the held candidate must claim the token at cycle %0d and take its reserved slot at cycle %0d",
                     claimant, held, delivered, expected, waited, claim, inserted));

    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    sink_mode[held] = SINK_READY;
  endtask

  // The token reaches the claimant on a flit for the claimant that bounces there, as its waiting
  // candidate's destination becomes held. The claim moves the token into the token register, and
  // the candidate, now held, keeps the claim (rule 8 does not apply to it) and its turn. The
  // register keeps the token through the odd cycle after the claim, and it leaves on the
  // feeder's flit in the even cycle after that (rule 6), so the held flit takes the reserved slot
  // when it comes back, a lap and two cycles after the claim. Three cycles after the claim the
  // claimant's agent sends a flit to another stop. No flow-through is offered while a queue is
  // chosen, so that flit goes to its queue, although the feeder leaves the slot of that cycle
  // empty, and waits for its turn. Its claimant's agent is ready by then, and the flit that
  // brought the token is ejected on its second return, two laps after the claim, which frees
  // its slot for the waiting flit.
  task automatic claim_kept_then_insert(int claimant);
    int     feeder = stop_at(claimant - 1);
    int     filler = stop_at(claimant - 3);
    int     other = stop_at(claimant + 1);
    int     sender = stop_at(claimant + 2);
    int     held = stop_at(claimant + 4);
    longint base;
    longint claim;
    longint delivered = -1;

    find_token_phase(claimant);
    wait_quiet(8'(1 << claimant) | 8'(1 << other) | 8'(1 << held) | 8'(1 << sender));
    u_ref.clear_logs();
    clear_schedule(claimant);
    clear_schedule(held);
    base = cycle + 2;
    repeat (2)
      void'(queue_flit(filler, claimant, base));
    wait_cycles(10);
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = other;

    // Claim at the token's pass, 22 cycles after the transfer
    claim = base + 4 * LAP;
    claim += lap_phase(token_phase + 2 * claimant - claim);
    void'(queue_flit(claimant, held, claim - 23));
    void'(queue_flit(filler, claimant, claim - 7));
    repeat (3)
      void'(queue_flit(sender, held, claim - 9));
    void'(queue_flit(claimant, other, claim + 2));

    // The feeder's flit that finds the token's slot full waits a cycle, so two transfers are left
    // out to free the slot that reaches the claimant three cycles after the claim.
    while (cycle < claim - 1)
      wait_cycles(1);
    source_mode[feeder] = SOURCE_OFF;
    wait_cycles(2);
    source_mode[feeder] = SOURCE_FIXED;
    sink_ready_from[claimant] = claim + 20;
    sink_ready_from[held] = claim + 20;

    while ((delivered < 0 || first_delivery(claimant, other) < 0) && cycle < claim + 15 * LAP) begin
      wait_cycles(1);
      delivered = first_delivery(claimant, held);
    end
    if (delivered != claim + LAP + 2 + 2 * 4 + 1)
      fail($sformatf("stop %0d's held flit for stop %0d reached agent_out at cycle %0d, not at %0d from the reserved slot of the claim at cycle %0d that its held candidate kept",
                     claimant, held, delivered, claim + LAP + 2 + 2 * 4 + 1, claim));
    else if (first_delivery(claimant, other) != claim + 2 * LAP + 3)
      fail($sformatf("stop %0d's flit for stop %0d, sent three cycles after the claim at cycle %0d, reached agent_out at cycle %0d, not at %0d after the held flit's turn, in the slot of a flit ejected there",
                     claimant, other, claim, first_delivery(claimant, other), claim + 2 * LAP + 3));
    else
      $display("stop %0d kept its claim of cycle %0d for a held candidate and was served at cycle %0d", claimant, claim,
               delivered);

    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    sink_mode[claimant] = SINK_READY;
    sink_mode[held] = SINK_READY;
  endtask

  // The claimant's candidate is for a paced stop and has waited more than a lap behind a feeder
  // that fills every slot, and its own agent is stalled with both ejection entries full. The
  // free token reaches it on a flit for the claimant, which bounces, so the claim takes the token
  // into the token register (rule 6). The feeder leaves the next two slots empty. The first
  // passes in an odd cycle, which a paced candidate may not use, and the token register keeps
  // its token through it. The token leaves on the second, in the even cycle, and marks it as the
  // claimant's reserved slot, which the claimant must take at once. The token ends up two slots
  // back each time, so the two rounds at a stop meet it in different slots.
  task automatic reserved_from_register(int claimant);
    int     hops = 4;
    int     feeder = stop_at(claimant - 1);
    int     carrier = stop_at(claimant - 2);
    int     paced = stop_at(claimant + hops);
    int     pacer = stop_at(paced - 1);
    longint base;
    longint pass;
    longint planned;
    longint delivered = -1;

    find_token_phase(claimant);
    wait_quiet(8'(1 << claimant) | 8'(1 << stop_at(claimant + 1)) | 8'(1 << paced));
    u_ref.clear_logs();
    clear_schedule(claimant);
    clear_schedule(paced);

    // Pacing of the claimant's destination, from a third flit that bounces at its stalled agent
    base = cycle + 2;
    repeat (3)
      void'(queue_flit(pacer, paced, base));
    sink_ready_from[paced] = base + 12;

    // Token's pass, once the hold has ended and the bounced flit has passed the feeder
    pass = base + 96;
    pass += lap_phase(token_phase + 2 * claimant - pass);
    repeat (2)
      void'(queue_flit(feeder, claimant, pass - 61));
    for (longint at = pass - 58; at <= pass + 24; at++)
      if (at < pass - 2 || at > pass)
        void'(queue_flit(feeder, stop_at(claimant + 1), at - 1));
    void'(queue_flit(claimant, paced, pass - 22));
    void'(queue_flit(carrier, claimant, pass - 5));
    sink_ready_from[claimant] = pass + 24;

    planned = pass + 3 + 2 * hops;
    while (delivered < 0 && cycle < pass + 8 * LAP) begin
      wait_cycles(1);
      delivered = first_delivery(claimant, paced);
    end

    if (u_ref.accept_log[claimant].size() != 1 || u_ref.accept_log[carrier].size() != 1 ||
        longint'(u_ref.accept_log[claimant][0].cycle) != pass - 21 || longint'(u_ref.accept_log[carrier][0].cycle) != pass - 4)
      fail($sformatf("stops %0d and %0d did not send at cycles %0d and %0d as planned", claimant, carrier, pass - 21, pass - 4));
    else if (delivered != planned)
      fail($sformatf("stop %0d's flit for paced stop %0d reached agent_out at cycle %0d, not at cycle %0d: the stop did not insert into its reserved slot as it left the token register in %s cycle %0d",
                     claimant, paced, delivered, planned, phase_name(ring_odd(pass + 2)), pass + 2));
    else
      $display("stop %0d inserted into the reserved slot from its token register in %s cycle %0d", claimant,
               phase_name(ring_odd(pass + 2)), pass + 2);
    if (delivered >= 0)
      check_token_parity(claimant, delivered - 1 - 2 * hops, "reserved slot from the token register");

    wait_drained(600);
    sink_mode[claimant] = SINK_READY;
    sink_mode[paced] = SINK_READY;
  endtask

  // The claimant's only flit is for a paced stop, and the feeder fills every slot that passes
  // it, so the flit waits, claims the token and takes the reserved slot. Meanwhile the stop just
  // upstream of the destination offers it a flit in every cycle, which pacing cuts to the even
  // cycles. The destination's agent takes each flit at once, so a flit reaches agent_out in the
  // cycle after it reaches ring_in, and no flit of the window but the claimant's may arrive in an
  // odd cycle.
  task automatic paced_behind(int claimant);
    int           hops = 4;
    int           feeder = stop_at(claimant - 1);
    int           paced = stop_at(claimant + hops);
    int           pacer = stop_at(paced - 1);
    longint       base;
    longint       start;
    longint       accepted = -1;
    longint       delivered = -1;
    logic [255:0] probe;
    int           arrivals = 0;
    int           odd_arrivals = 0;

    wait_quiet(8'(1 << paced) | 8'(1 << stop_at(claimant + 2)));
    u_ref.clear_logs();
    clear_schedule(paced);

    // Hold and pacing from a third flit that bounces at the stalled agent
    base = cycle + 2;
    repeat (3)
      void'(queue_flit(pacer, paced, base));
    sink_ready_from[paced] = base + 12;
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 2);
    while (cycle < base + 3 * LAP)
      wait_cycles(1);
    if (!u_ref.may_be_paced(paced, u_ref.now))
      fail($sformatf("stop %0d is not paced after a bounce at its stalled agent", paced));

    // Paced traffic
    start = cycle;
    probe = queue_flit(claimant, paced, cycle);
    source_mode[pacer] = SOURCE_FIXED;
    source_dst[pacer] = paced;
    while (cycle < start + 6 * LAP)
      wait_cycles(1);
    source_mode[pacer] = SOURCE_OFF;
    foreach (u_ref.deliver_log[paced][i])
      if (u_ref.deliver_log[paced][i].payload == probe)
        delivered = longint'(u_ref.deliver_log[paced][i].cycle);
    source_mode[feeder] = SOURCE_OFF;

    foreach (u_ref.accept_log[claimant][i])
      if (u_ref.accept_log[claimant][i].payload == probe)
        accepted = longint'(u_ref.accept_log[claimant][i].cycle);
    foreach (u_ref.deliver_log[paced][i])
      if (longint'(u_ref.deliver_log[paced][i].cycle) > start) begin
        arrivals++;
        if (ring_odd(longint'(u_ref.deliver_log[paced][i].cycle) - 1) && u_ref.deliver_log[paced][i].payload != probe) begin
          odd_arrivals++;
          fail($sformatf("paced stop %0d took a flit from stop %0d off ring_in in odd cycle %0d", paced,
                         u_ref.deliver_log[paced][i].peer, u_ref.deliver_log[paced][i].cycle - 1));
        end
      end
    if (delivered < 0 || accepted < 0)
      fail($sformatf("stop %0d's flit for paced stop %0d behind a full neighbour was not delivered by cycle %0d",
                     claimant, paced, cycle));
    else if (delivered - accepted > RESERVATION_BOUND)
      fail($sformatf("stop %0d's flit for paced stop %0d behind a full neighbour took %0d cycles, above %0d",
                     claimant, paced, delivered - accepted, RESERVATION_BOUND));
    else
      check_token_parity(claimant, delivered - 1 - 2 * hops, "reserved slot of a paced candidate");
    if (arrivals < 2 * LAP)
      fail($sformatf("paced stop %0d received %0d flits, too few to show the pacing", paced, arrivals));
    else if (odd_arrivals == 0 && delivered >= 0 && accepted >= 0)
      $display("stop %0d behind a full neighbour served paced stop %0d in %0d cycles, its flit in the %s cycle %0d, %0d other paced flits in even cycles",
               claimant, paced, delivered - accepted, phase_name(ring_odd(delivered - 1)), delivered - 1, arrivals - 1);

    wait_drained(600);
    sink_mode[paced] = SINK_READY;
  endtask

  // LATE EXIT OF THE TOKEN REGISTER
  // Agent k stalls with both ejection entries full, and stop k + 1, seven hops up, sends it ten
  // flits: two in odd cycles that fill the entries, then one in each even slot. Those eight
  // bounce at k every lap, and k is held and paced. The claimant, three hops before k, waits
  // behind a feeder whose flits leave the ring before k, so the odd slots reach k empty. The
  // claimant's wait is timed so that it claims the free token as it passes on one of the eight
  // flits, the carrier. The token bounces with that flit into k's token register at cycle t,
  // every even slot after it brings a bounced flit, and the one at t + 16 is the token's own flit
  // again. It must leave on the empty odd slot at t + 17 as the claimant's reserved slot, and the
  // claimant must be served a lap later while agent k still stalls. The claimant's flit is for
  // stop k - 2, which a bounce at its stalled agent paces from just before the case, so the
  // reserved slot is the only one that it may take in that odd cycle. The stall then ends, and
  // every flit for k must be delivered as the ejection replay gives it, with BOUNCED to match.
  //
  // The slot behind the token carries a bounced flit for k all the way round, so the master
  // leaves the token in odd cycles while agent k stalls. Once k has taken its flits no stop is
  // held, and the token must pass in even cycles again.
  //
  // With the odd slot blocked, the sender also puts a ninth flit into the odd slot that reaches k
  // at t + 1, which bounces there again at t + 17, and the token must leave on the empty odd slot
  // at t + 19. The claimant's destination is not paced then.
  //
  // With an odd entry, the carrier is the seventh of the eight flits, and the claimant's first
  // flit is for k itself, chosen before the hold and paced by it. It takes the reserved slot from
  // the late exit, which frees the token on a flit that bounces at k. The claimant's second flit
  // claims the token on that flit two laps later, and agent k takes one flit in the lap before,
  // so that the oldest bounced flit, the first of the eight, leaves the ring. The token then
  // enters k's register in odd cycle u with the eighth flit bouncing behind it at u + 1, and
  // must wait through the empty odd slot at u + 2 and leave on the even slot at u + 3, which the
  // first flit left, as the claimant's reserved slot. The bounced flits keep the master from
  // moving the token meanwhile. The reserved slot must reach the claimant before link 7 to 0,
  // where the master would move a token that left on the odd slot onto the even slot behind it,
  // which is the slot of a correct exit. The claimant is therefore stop 7 for an odd entry at
  // stops 3 and 4, and at stops 5 to 7, where no stop fits, the case checks the paced flit in
  // the odd reserved slot but cannot tell the two exits apart.
  localparam int LATE_EXIT_CYCLES = 17;   // 15 in the register, its own flit at 16, the odd slot at 17
  localparam int LATE_EXIT_STALL  = 150;

  localparam int LATE_PLAIN   = 0;
  localparam int LATE_BLOCKED = 1;
  localparam int LATE_ODD     = 2;

  // Flits that agent k has taken up to an edge.
  function automatic int taken_before(int k, longint at);
    int taken = 0;
    foreach (u_ref.deliver_log[k][i])
      if (longint'(u_ref.deliver_log[k][i].cycle) <= at)
        taken++;
    return taken;
  endfunction

  task automatic late_exit(int k, int mode = LATE_PLAIN);
    int           hops = mode == LATE_ODD && k > 2 && k < 5 ? STOPS - 1 - k : 5;   // from k to the claimant
    int           sender = stop_at(k + 1);
    int           claimant = stop_at(k + hops);
    int           feeder = stop_at(claimant - 1);
    int           target = stop_at(claimant + 1);
    int           carrier = mode == LATE_ODD ? 6 : 3;   // the even flit that carries the token
    int           register_cycles = mode == LATE_BLOCKED ? LATE_EXIT_CYCLES + 2 : LATE_EXIT_CYCLES;
    longint       carry;                        // the token's slot on the sender's ring_in
    longint       base;
    longint       first;                        // first even flit on the sender's ring_in
    longint       pass;                         // token past the claimant on the carrier
    longint       entry;                        // token into k's register
    longint       reserved;                     // reserved slot of the late exit on the claimant's ring_in
    longint       odd_entry = -1;               // token into k's register in an odd cycle
    longint       paced_until = -1;
    longint       planned;
    longint       delivered = -1;
    longint       exited;
    longint       plan [$];
    longint       arrivals [$];
    int           sources [$];
    logic [255:0] payloads [$];
    longint       delivered_at [$];
    int           delivered_index [$];
    longint       accepted [$];
    int           bounces;
    logic [255:0] probe;
    logic [255:0] opener;
    logic [31:0]  bounced_before;
    logic [31:0]  bounced_after;
    bit           as_planned = 1'b1;

    find_token_phase(claimant);
    wait_quiet(8'(1 << k) | 8'(1 << target) | 8'(1 << stop_at(k - 1)));
    reg_read(counter_address(k, BOUNCED), bounced_before);
    u_ref.clear_logs();
    clear_schedule(k);

    // Pacing of the claimant's destination, from a third flit that bounces at its stalled agent
    if (mode == LATE_PLAIN) begin
      clear_schedule(target);
      repeat (3)
        void'(queue_flit(feeder, target, cycle + 2));
      sink_ready_from[target] = cycle + 14;
    end
    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(k - 1);

    // Ten flits from the sender, the carrier's slot on the token's
    base = cycle + 4 * LAP;
    carry = base + lap_phase(token_phase + 2 * sender - base);
    first = carry - 2 * carrier;
    plan.push_back(first - 9);
    plan.push_back(first - 7);
    for (int flit = 0; flit < 8; flit++) begin
      plan.push_back(first + 2 * flit);
      if (mode == LATE_BLOCKED && flit == carrier)
        plan.push_back(first + 2 * flit + 1);
    end
    foreach (plan[i])
      payloads.push_back(queue_flit(sender, k, plan[i] - 1));
    foreach (plan[i]) begin
      arrivals.push_back(plan[i] + 2 * (STOPS - 1));
      sources.push_back(sender);
    end
    pass = carry + 2 * (hops - 1);
    entry = pass + 2 * (STOPS - hops);
    reserved = entry + register_cycles + 2 * hops;
    sink_ready_from[k] = entry + LATE_EXIT_STALL;

    // The claimant's wait fills half a lap before the carrier passes, after the token's last pass.
    // With an odd entry its second flit starts waiting after the token's next pass.
    if (mode == LATE_ODD) begin
      opener = queue_flit(claimant, k, pass - 26);
      probe = queue_flit(claimant, target, reserved + 3);
      arrivals.push_back(reserved + 2 * (STOPS - hops));
      sources.push_back(claimant);
      payloads.push_back(opener);
      odd_entry = reserved + 2 * LAP + 2 * (STOPS - hops);
      sink_pulses[k].push_back(odd_entry + 3 - LAP);
      planned = odd_entry + 3 + 2 * hops + 2 + 1;
    end else begin
      probe = queue_flit(claimant, target, pass - 26);
      planned = reserved + 2 + 1;
    end

    while ((delivered < 0 || u_ref.deliver_log[k].size() < arrivals.size()) &&
           cycle < entry + LATE_EXIT_STALL + 4 * LAP) begin
      wait_cycles(1);
      foreach (u_ref.deliver_log[target][i])
        if (u_ref.deliver_log[target][i].payload == probe)
          delivered = longint'(u_ref.deliver_log[target][i].cycle);
    end
    source_mode[feeder] = SOURCE_OFF;
    wait_drained(600);
    reg_read(counter_address(k, BOUNCED), bounced_after);

    // SCENARIO AS PLANNED
    foreach (u_ref.accept_log[claimant][i])
      accepted.push_back(longint'(u_ref.accept_log[claimant][i].cycle));
    if (u_ref.accept_log[sender].size() != plan.size() || accepted.size() != (mode == LATE_ODD ? 2 : 1) ||
        accepted[0] != pass - 25 || (mode == LATE_ODD && accepted[1] != reserved + 4))
      as_planned = 1'b0;
    else
      foreach (plan[i])
        if (longint'(u_ref.accept_log[sender][i].cycle) != plan[i])
          as_planned = 1'b0;

    // The paced destination's third flit bounced once, so its hold ended less than two cycles
    // before that flit reached agent_out, and it stays paced for 255 cycles after.
    if (mode == LATE_PLAIN) begin
      longint third = -1;
      int     pacers = 0;
      foreach (u_ref.deliver_log[target][i])
        if (int'(u_ref.deliver_log[target][i].peer) == feeder) begin
          pacers++;
          if (pacers == 3)
            third = longint'(u_ref.deliver_log[target][i].cycle);
        end
      paced_until = third + PACE_CYCLES - 2;
      if (u_ref.accept_log[feeder].size() < 3 || third < longint'(u_ref.accept_log[feeder][2].cycle) + 2 * 2 + LAP + 1 ||
          paced_until < reserved)
        as_planned = 1'b0;
    end
    if (!as_planned) begin
      fail($sformatf("stops %0d, %0d and %0d did not send to stops %0d and %0d as planned for the late exit at stop %0d",
                     sender, claimant, feeder, k, target, k));
      return;
    end

    // CLAIMANT SERVED WHILE AGENT K STALLS
    exited = delivered - 1 - 2 - 2 * hops;
    if (delivered < 0)
      fail($sformatf("stop %0d was not served after its claimed token bounced into stop %0d's token register at cycle %0d",
                     claimant, k, mode == LATE_ODD ? odd_entry : entry));
    else if (delivered != planned && mode == LATE_ODD)
      fail($sformatf("stop %0d was served at cycle %0d, not at %0d: after a late exit at cycle %0d its claimed token entered stop %0d's token register in %s cycle %0d with a bounced flit in the even slot behind it and an empty odd slot after that, and must leave on the %s slot 3 cycles later, not %0d",
                     claimant, delivered, planned, reserved - 2 * hops, k, phase_name(ring_odd(odd_entry)), odd_entry,
                     phase_name(ring_odd(odd_entry + 3)), exited - odd_entry));
    else if (delivered != planned)
      fail($sformatf("stop %0d was served at cycle %0d, not at %0d: its claimed token entered stop %0d's token register in %s cycle %0d with %s and must leave on the %s slot %0d cycles later, not %0d",
                     claimant, delivered, planned, k, phase_name(ring_odd(entry)), entry,
                     mode == LATE_BLOCKED ? string'("a bounced flit in every even slot and in the odd slot 17 cycles later") :
                     string'("a bounced flit in every even slot"),
                     phase_name(ring_odd(entry + register_cycles)), register_cycles, exited - entry));
    else if (taken_before(k, delivered) != sink_pulses[k].size() || delivered >= sink_ready_from[k])
      fail($sformatf("agent %0d took %0d flits before stop %0d was served at cycle %0d, planned %0d", k,
                     taken_before(k, delivered), claimant, delivered, sink_pulses[k].size()));
    else begin
      check_token_parity(claimant, exited + 2 * hops, mode == LATE_ODD ? "reserved slot after an odd entry into the token register" :
                         "reserved slot after the token register", int'(ring_odd(exited)));
      if (mode == LATE_ODD)
        $display("odd entry at stop %0d: the token left its register %0d cycles after entering in odd cycle %0d, in %s cycle %0d, and stop %0d was served from its reserved slot at cycle %0d while agent %0d stalled",
                 k, exited - odd_entry, odd_entry, phase_name(ring_odd(exited)), exited, claimant, exited + 2 * hops, k);
      else
        $display("late exit at stop %0d: the token left its register %0d cycles after entering, in %s cycle %0d, and stop %0d was served %0d cycles after its first waiting cycle while agent %0d stalled%s",
                 k, exited - entry, phase_name(ring_odd(exited)), exited, claimant, exited + 2 * hops - (pass - 24), k,
                 mode == LATE_PLAIN ? $sformatf(", its destination paced until cycle %0d at least", paced_until) : string'(""));
    end

    // EVERY FLIT FOR K, IN ORDER
    bounces = u_ref.predict_ejection(arrivals, sources, sink_pulses[k], sink_ready_from[k], delivered_at, delivered_index);
    if (u_ref.deliver_log[k].size() != arrivals.size())
      fail($sformatf("stop %0d received %0d of the %0d flits sent to it", k, u_ref.deliver_log[k].size(), arrivals.size()));
    else
      foreach (delivered_at[n])
        if (longint'(u_ref.deliver_log[k][n].cycle) != delivered_at[n] ||
            u_ref.deliver_log[k][n].payload != payloads[delivered_index[n]]) begin
          fail($sformatf("stop %0d delivery %0d after the late exit: cycle %0d, the ejection replay gives flit %0d at cycle %0d",
                         k, n, u_ref.deliver_log[k][n].cycle, delivered_index[n], delivered_at[n]));
          break;
        end
    if (bounced_after - bounced_before != bounces)
      fail($sformatf("stop %0d BOUNCED rose by %0d across the late exit, the ejection replay gives %0d", k,
                     bounced_after - bounced_before, bounces));
    reg_expect(REGEN_COUNT, 0);
    sink_mode[k] = SINK_READY;
    sink_mode[target] = SINK_READY;

    // MASTER'S MOVE
    if (mode != LATE_ODD)
      find_token_phase(claimant, int'(token_odd_expected), "after a late exit, once no stop is held");
  endtask

  // Late exit with the first odd slot blocked, then a token in odd cycles into the register,
  // every stop in turn. Part of the reservation run, and a run of its own too.
  task automatic test_late_exit_blocked();
    u_ref.log_enable = 1'b1;
    for (int k = 0; k < STOPS; k++) begin
      @(negedge clk);
      pulse_ring_reset();
      late_exit(k, LATE_BLOCKED);
      late_exit(k, LATE_ODD);
    end
    @(negedge clk);
    pulse_ring_reset();
    u_ref.log_enable = 1'b0;
  endtask

  task automatic test_reservation();
    logic [31:0] value;
    int          claimant;
    int          offset;

    starve_expect_zero = 0;
    u_ref.log_enable = 1'b1;
    reg_write(STARVE_THRESHOLD, 10);

    // Every stop in turn, behind a steady and then a pausing neighbour, with the interrupt on the first
    for (claimant = 0; claimant < STOPS; claimant++) begin
      // A wait behind a steady neighbour lasts SERVICE_BOUND - 1 cycles once steady: the wait
      // counter fills a cycle after the released token passes again, so the claim waits for its
      // next pass, and the reserved slot comes back a lap after that.
      reg_write(STARVE_THRESHOLD, SERVICE_BOUND);
      starve_behind(claimant, 150, 1'b0);
      reg_expect(STARVE_FLAGS, 0);
      reg_write(STARVE_THRESHOLD, SERVICE_BOUND - 1);
      starve_behind(claimant, 150, 1'b0);
      reg_expect(STARVE_FLAGS, 32'(1 << claimant));
      reg_write(STARVE_FLAGS, 32'hFF);
      reg_write(STARVE_THRESHOLD, 10);
      starve_behind(claimant, 480, 1'b1);
      reg_expect(STARVE_FLAGS, 32'(1 << claimant));
      if (claimant == 0) begin
        if (reg_irq !== 1'b0)
          fail("reg_irq is 1 with IRQ_ENABLE 0");
        reg_write(CTRL, 32'h100);
        wait_irq(1'b1, 8);
        reg_write(STARVE_FLAGS, 0);
        reg_expect(STARVE_FLAGS, 32'h01);
      end
      reg_write(STARVE_FLAGS, 32'(1 << claimant));
      if (claimant == 0) begin
        wait_irq(1'b0, 8);
        reg_write(CTRL, 0);
      end
    end
    reg_expect(STARVE_FLAGS, 0);
    for (int k = 0; k < STOPS; k++) begin
      reg_read(counter_address(k, STARVE_EVENTS), value);
      if (value == 0)
        fail($sformatf("STARVE_EVENTS of stop %0d is 0 after it starved", k));
    end

    // Claimed token on a bounced flit, held by every stop in turn
    for (offset = 0; offset < STOPS; offset++) begin
      token_on_bounced_flit(offset, 1'b0);
      reg_expect(STARVE_FLAGS, 32'(1 << stop_at(offset + 1)));
      reg_write(STARVE_FLAGS, 32'hFF);
    end

    // The same, with the token moved onto a flit that passes the claimant. The stalled stop's
    // flits fill the slots that pass the feeder too, so the feeder may starve as well.
    for (offset = 0; offset < STOPS; offset++) begin
      token_on_bounced_flit(offset, 1'b1);
      reg_read(STARVE_FLAGS, value);
      if (!value[stop_at(offset + 1)] || (value & ~32'((1 << offset) | (1 << stop_at(offset + 1)))) != 0)
        fail($sformatf("STARVE_FLAGS reads %h with stop %0d starved behind stop %0d", value, stop_at(offset + 1), offset));
      reg_write(STARVE_FLAGS, 32'hFF);
    end

    // Claim kept by a held candidate, every stop in turn and every destination beyond the sender
    for (claimant = 0; claimant < STOPS; claimant++) begin
      for (int distance = 3; distance < STOPS - 1; distance++)
        claim_on_held_destination(claimant, distance);
      reg_write(STARVE_FLAGS, 32'hFF);
    end

    // Flit inserted in the first cycle of a hold, every stop in turn, from a queue and flowing through
    reg_write(STARVE_THRESHOLD, 1);
    for (claimant = 0; claimant < STOPS; claimant++) begin
      for (int distance = 3; distance < 6; distance++)
        insert_as_hold_arrives(claimant, distance);
      for (int distance = 2; distance < STOPS - 1; distance++)
        flow_as_hold_arrives(claimant, distance);
    end
    reg_write(STARVE_THRESHOLD, 10);
    reg_write(STARVE_FLAGS, 32'hFF);

    // Waits of 1 to 15 cycles before a destination hold. The token passes the claimant as its
    // sixteenth waiting cycle ends, so the claim is due at once, or a cycle earlier, so that it
    // is due a lap later.
    find_token_phase(0);
    claimant = 0;
    for (int waited = 1; waited < LAP; waited++)
      for (int lead = 0; lead < LAP; lead += LAP - 1) begin
        wait_across_hold(claimant, waited, lead);
        claimant = stop_at(claimant + 1);
      end
    reg_write(STARVE_THRESHOLD, 10);
    reg_write(STARVE_FLAGS, 32'hFF);

    // Claim kept by a held candidate as it leaves the token register, and a flit for another
    // stop three cycles later, every stop in turn
    for (claimant = 0; claimant < STOPS; claimant++)
      claim_kept_then_insert(claimant);
    reg_write(STARVE_FLAGS, 32'hFF);

    // Reserved slot from the token register, twice at every stop, a round of seven stops apart
    for (int round = 0; round < 2 * STOPS; round++)
      reserved_from_register(stop_at(round + round / STOPS));
    reg_write(STARVE_FLAGS, 32'hFF);

    // Paced candidate behind a full neighbour, every stop in turn
    for (claimant = 0; claimant < STOPS; claimant++)
      paced_behind(claimant);
    reg_write(STARVE_FLAGS, 32'hFF);

    // Late exit behind every stop's stalled agent in turn, with a paced claimant, and the token
    // back in even cycles after it. A ring reset before each round clears the pacing of the last.
    for (int k = 0; k < STOPS; k++) begin
      @(negedge clk);
      pulse_ring_reset();
      late_exit(k);
    end
    @(negedge clk);
    pulse_ring_reset();
    test_late_exit_blocked();

    u_ref.log_enable = 1'b0;
  endtask

  // TOKEN LOSS AND REGENERATION

  task automatic drop_token();
    logic [31:0] value;
    reg_write(CTRL, 32'h1);
    for (int poll = 0; poll < 8; poll++) begin
      reg_read(CTRL, value);
      if (value == 0)
        break;
      if (value != 32'h1)
        fail($sformatf("CTRL reads %h after TOKEN_DROP", value));
    end
    if (value != 0)
      fail("TOKEN_DROP still reads 1");
  endtask

  // The claimant starves behind its upstream neighbour, which fills every slot that it could use.
  task automatic drop_during_claim(int claimant, ref int drops);
    int     feeder = stop_at(claimant - 1);
    longint last_drop;

    source_mode[feeder] = SOURCE_FIXED;
    source_dst[feeder] = stop_at(claimant + 2);
    source_mode[claimant] = SOURCE_FIXED;
    source_dst[claimant] = stop_at(claimant + 4);
    wait_cycles(100);
    u_ref.reset_gap_statistics();
    u_ref.clear_logs();
    u_ref.log_enable = 1'b1;

    // The claimant is served every 48 cycles and holds its claim for one lap of them. Requests
    // raised 8 cycles apart from its last delivery drop the token both while claimed and while free.
    for (int phase = 0; phase < 48; phase += 8) begin
      longint seen = u_ref.last_delivery_from[claimant];
      while (u_ref.last_delivery_from[claimant] == seen)
        wait_cycles(1);
      wait_cycles(phase);
      drop_token();
      drops++;
      last_drop = cycle;
      wait_cycles(100);
      reg_expect(REGEN_COUNT, drops);
    end
    wait_cycles(REGEN_BOUND);
    $display("stop %0d longest gap across the drops: %0d cycles", claimant, u_ref.max_gap_from[claimant]);
    if (u_ref.max_gap_from[claimant] > REGEN_BOUND)
      fail($sformatf("stop %0d waited %0d cycles around a token drop", claimant, u_ref.max_gap_from[claimant]));
    if (u_ref.last_delivery_from[claimant] < last_drop)
      fail($sformatf("stop %0d sent nothing after the last token drop", claimant));

    // Every slot that the claimant can use is its reserved slot, on the token that the master
    // regenerated after each drop
    foreach (u_ref.deliver_log[stop_at(claimant + 4)][i])
      check_token_parity(claimant, longint'(u_ref.deliver_log[stop_at(claimant + 4)][i].cycle) - 9,
                         "reserved slot behind a steady neighbour, across token drops");
    u_ref.log_enable = 1'b0;
    u_ref.clear_logs();

    source_mode[feeder] = SOURCE_OFF;
    source_mode[claimant] = SOURCE_OFF;
    wait_drained(600);
  endtask

  // The claimant waits behind a feeder that fills every slot and claims the free token as it
  // passes on the feeder's flit for a stalled agent three hops on. The feeder leaves the next slot
  // empty, and the claimant's insert there cancels the claim (rule 7). The token's flit bounces
  // at the stalled stop, and so do the two flits of the feeder behind it, so the token stays in
  // that stop's register up to the third even slot (rule 6), which the stop's own agent fills
  // with a flit for the feeder's destination. That flit brings the token back past the claimant
  // with own set in its name, after its next flit has waited 20 cycles. The claimant must clear
  // own and claim only the next pass of the free token, which the feeder fills a lap later, so
  // that flit takes the reserved slot two laps after the token came back. Claimed again at once,
  // the token would bring the reserved slot a lap earlier and keep the feeder out of it.
  task automatic own_token_after_cancel(int claimant);
    int           feeder = stop_at(claimant - 1);
    int           next = stop_at(claimant + 1);
    int           target = stop_at(claimant + 2);
    int           stalled = stop_at(claimant + 3);
    longint       base;
    longint       claim;                // free token past the claimant on the feeder's flit
    longint       entry;                // token into the stalled stop's register
    longint       back;                 // token past the claimant again
    longint       planned;
    longint       cancelled = -1;
    longint       delivered = -1;
    logic [255:0] first;
    logic [255:0] probe;

    probe_token(claimant);
    wait_quiet(8'(1 << next) | 8'(1 << target) | 8'(1 << stalled));
    u_ref.clear_logs();
    u_ref.log_enable = 1'b1;
    clear_schedule(stalled);

    // Both ejection entries of the stalled agent full
    base = cycle + 2;
    repeat (2)
      void'(queue_flit(target, stalled, base));

    // Feeder from three laps before the claim, with its flits for the stalled stop in the token's
    // slot and two even slots behind it, and the slot after the token's left empty
    claim = base + 5 * LAP;
    claim += lap_phase(token_phase + 2 * claimant - claim);
    entry = claim + 2 * 3;
    back = entry + 6 + 2 * 5;
    for (longint at = claim - 2 - 3 * LAP; at <= back + 3 * LAP; at++)
      if (at != claim - 1)
        void'(queue_flit(feeder, at == claim - 2 || at == claim || at == claim + 2 ? stalled : next, at - 1));
    first = queue_flit(claimant, target, claim - 26);
    probe = queue_flit(claimant, target, claim - 25);
    void'(queue_flit(stalled, next, entry + 5));
    sink_ready_from[stalled] = claim + 12;
    planned = back + 2 * LAP + 2 * 2 + 1;

    while (delivered < 0 && cycle < back + 6 * LAP) begin
      wait_cycles(1);
      foreach (u_ref.deliver_log[target][i])
        if (u_ref.deliver_log[target][i].payload == probe)
          delivered = longint'(u_ref.deliver_log[target][i].cycle);
    end
    foreach (u_ref.deliver_log[target][i])
      if (u_ref.deliver_log[target][i].payload == first)
        cancelled = longint'(u_ref.deliver_log[target][i].cycle) - 1 - 2 * 2;

    if (u_ref.accept_log[claimant].size() != 2 || u_ref.accept_log[stalled].size() != 1 ||
        longint'(u_ref.accept_log[claimant][0].cycle) != claim - 25 ||
        longint'(u_ref.accept_log[claimant][1].cycle) != claim - 24 ||
        longint'(u_ref.accept_log[stalled][0].cycle) != entry + 6)
      fail($sformatf("stops %0d and %0d did not send at cycles %0d, %0d and %0d as planned", claimant, stalled,
                     claim - 25, claim - 24, entry + 6));
    else if (cancelled != claim + 1)
      fail($sformatf("stop %0d inserted its first flit for stop %0d at cycle %0d, planned at %0d right after its claim",
                     claimant, target, cancelled, claim + 1));
    else if (delivered == planned - LAP)
      fail($sformatf("stop %0d's flit for stop %0d reached agent_out at cycle %0d, a lap before %0d: after the claim of cycle %0d was cancelled, the stop claimed its own token again as it came back in cycle %0d instead of clearing own",
                     claimant, target, delivered, planned, claim, back));
    else if (delivered != planned)
      fail($sformatf("stop %0d's flit for stop %0d reached agent_out at cycle %0d, not at %0d: its token came back in cycle %0d after a cancelled claim, and the stop must clear own and claim the next pass",
                     claimant, target, delivered, planned, back));
    else begin
      check_token_parity(claimant, delivered - 1 - 2 * 2, "reserved slot after a cancelled claim");
      $display("stop %0d cleared its own token in cycle %0d after a cancelled claim and was served at cycle %0d",
               claimant, back, delivered);
    end

    wait_drained(600);
    u_ref.log_enable = 1'b0;
    u_ref.clear_logs();
    sink_mode[stalled] = SINK_READY;
  endtask

  task automatic test_token();
    int claimant = $urandom_range(STOPS - 1);
    int feeder = stop_at(claimant - 1);
    int drops = 0;

    for (int turn = 0; turn < STOPS; turn++)
      drop_during_claim(stop_at(claimant + turn), drops);

    // REGEN_COUNT after a ring reset, and the first token's parity
    @(negedge clk);
    pulse_ring_reset();
    reg_expect(REGEN_COUNT, 0);
    wait_cycles(300);
    reg_expect(REGEN_COUNT, 0);
    probe_token(claimant);

    // Drop on an idle ring, then a flit through the new token's lap
    drop_token();
    wait_cycles(100);
    reg_expect(REGEN_COUNT, 1);
    regen_expect = 1;
    send_lone(claimant, feeder);
    probe_token(feeder);

    // Own token back after a cancelled claim, every stop in turn, three apart so that the stalled
    // stop of a round is no longer paced when a later round needs it
    for (int turn = 0; turn < STOPS; turn++)
      own_token_after_cancel(stop_at(claimant + 3 * turn));
  endtask

  // REGISTERS

  task automatic parity_request(logic [7:0] stops);
    for (int k = 0; k < STOPS; k++)
      if (stops[k])
        u_ref.open_parity_window(k);
    reg_write(PARITY_INJECT, 32'(stops));
    for (int k = 0; k < STOPS; k++)
      if (stops[k])
        u_ref.close_parity_window(k, cycle + 8);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h0FC,
                                  12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] ignored [$] = '{12'h00C, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h110,
                                 12'h1E0, 12'h014, 12'h200, 12'hFFC, 12'h11C};
    logic [31:0] flags;
    logic [31:0] value;

    starve_expect_zero = 0;

    // RESET VALUES
    reg_expect(CTRL, 0);
    reg_expect(STARVE_FLAGS, 0);
    reg_expect(STARVE_THRESHOLD, THRESHOLD_RESET);
    reg_expect(REGEN_COUNT, 0);
    reg_expect(PARITY_INJECT, 0);
    for (int k = 0; k < STOPS; k++)
      for (int offset = 0; offset < 32; offset += 4)
        reg_expect(counter_address(k, 12'(offset)), 0);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0);

    // BYTE ADDRESS BITS 1:0
    reg_expect(12'h009, THRESHOLD_RESET);
    reg_expect(12'h00A, THRESHOLD_RESET);
    reg_expect(12'h00B, THRESHOLD_RESET);

    // READ AND WRITE
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_expect(CTRL, 32'h100);
    reg_write(CTRL, 0);
    reg_expect(CTRL, 0);
    reg_write(STARVE_THRESHOLD, 32'hABCD_5678);
    reg_expect(STARVE_THRESHOLD, 32'h5678);
    reg_write(12'h00B, 32'h1234);
    reg_expect(STARVE_THRESHOLD, 32'h1234);
    reg_write(PARITY_INJECT, 0);
    reg_expect(PARITY_INJECT, 0);

    // READ-ONLY AND UNMAPPED WRITES
    foreach (ignored[i])
      reg_write(ignored[i], 32'hFFFF_FFFF);
    foreach (ignored[i])
      reg_expect(ignored[i], 0);
    reg_expect(CTRL, 0);
    reg_expect(STARVE_FLAGS, 0);
    reg_expect(STARVE_THRESHOLD, 32'h1234);
    reg_expect(PARITY_INJECT, 0);

    // STARVE_FLAGS, THRESHOLD 0 ACTS AS 1
    reg_write(STARVE_THRESHOLD, 0);
    reg_expect(STARVE_THRESHOLD, 0);
    source_mode[0] = SOURCE_FIXED;
    source_dst[0] = 3;
    source_mode[1] = SOURCE_FIXED;
    source_dst[1] = 5;
    wait_cycles(300);
    source_mode[0] = SOURCE_OFF;
    source_mode[1] = SOURCE_OFF;
    wait_drained(400);
    wait_cycles(50);
    reg_read(STARVE_FLAGS, flags);
    if (!flags[1] || flags[31:8] != 0)
      fail($sformatf("STARVE_FLAGS reads %h with stop 1 starved at threshold 0", flags));
    reg_write(STARVE_FLAGS, 0);
    reg_expect(STARVE_FLAGS, flags);
    reg_write(STARVE_FLAGS, 32'h02);
    reg_expect(STARVE_FLAGS, flags & ~32'h02);
    reg_write(STARVE_FLAGS, 32'hFFFF_FFFF);
    reg_expect(STARVE_FLAGS, 0);
    reg_read(counter_address(1, STARVE_EVENTS), value);
    if (value == 0)
      fail("STARVE_EVENTS of stop 1 is 0 at threshold 0");
    reg_write(STARVE_THRESHOLD, THRESHOLD_RESET);

    // TOKEN_DROP
    drop_token();
    wait_cycles(100);
    reg_expect(REGEN_COUNT, 1);
    regen_expect = 1;

    // COUNTERS WHILE COUNTING AND PARITY_INJECT UNDER TRAFFIC
    set_sources(SOURCE_UNIFORM);
    wait_cycles(200);
    for (int read = 0; read < 8; read++)
      read_while_counting($urandom_range(STOPS - 1), read % 2 ? EJECTED : INJECTED);
    parity_request(8'(1 << $urandom_range(STOPS - 1)));
    wait_cycles(50);
    set_sources(SOURCE_OFF);
    wait_drained(1000);

    // PARITY_INJECT ON IDLE STOPS
    parity_request(8'h81);
    reg_read(PARITY_INJECT, value);
    if ((value & ~32'h81) != 0)
      fail($sformatf("PARITY_INJECT reads %h", value));
    wait_cycles(20);
    repeat (2) begin
      void'(queue_flit(0, $urandom_range(1, 7), cycle));
      void'(queue_flit(7, $urandom_range(6), cycle));
    end
    wait_drained(200);
    reg_expect(PARITY_INJECT, 0);
  endtask

  // RESET RUNS

  task automatic random_traffic(int idle_percent, bit stalls);
    set_sources(SOURCE_UNIFORM);
    for (int k = 0; k < STOPS; k++)
      source_idle_percent[k] = idle_percent;
    if (stalls)
      set_sinks(SINK_RANDOM, 20, 40);
    else
      set_sinks(SINK_READY, 0, 1);
  endtask

  task automatic quiet_reset_with_flit(int kind);
    int measured;
    int source = $urandom_range(STOPS - 1);
    set_sources(SOURCE_OFF);
    set_sinks(SINK_READY, 0, 1);
    wait_quiet();
    measured = u_ref.lone_total();
    @(negedge clk);
    fork
      if (kind == 0)
        pulse_ring_reset();
      else
        pulse_both_resets();
      begin
        wait_cycles(12);
        void'(queue_flit(source, (source + 1 + $urandom_range(STOPS - 2)) % STOPS, cycle));
      end
    join
    wait_drained(300);
    if (u_ref.lone_total() != measured + 1)
      fail("first flit after the reset was not measured alone");
  endtask

  task automatic test_reset_ring();
    int          length;
    logic [31:0] data;
    bit          acked;
    logic [31:0] previous;
    logic [31:0] written;

    // From random traffic, with agents that keep offering through the reset
    for (int round = 0; round < 3; round++) begin
      reg_write(STARVE_THRESHOLD, 32'h300 + round);
      reg_write(CTRL, 32'h100);
      random_traffic(20, 1);
      wait_cycles($urandom_range(150, 400));
      #($urandom_range(1, 900) * 1ps);
      pulse_ring_reset();
      reg_expect(STARVE_THRESHOLD, THRESHOLD_RESET);
      reg_expect(CTRL, 0);
      reg_expect(REGEN_COUNT, 0);
    end

    quiet_reset_with_flit(0);
    probe_token($urandom_range(STOPS - 1));

    // In each cycle of a register transfer
    measure_transfer(length);
    for (int offset = 0; offset <= length; offset++) begin
      previous = 32'h500 + offset;
      reg_write(STARVE_THRESHOLD, previous);
      reset_in_transfer(0, offset, 1'b0, STARVE_THRESHOLD, 0, data, acked);
      if (!acked)
        fail($sformatf("read with rst_n in cycle %0d was not acknowledged", offset));
      else if (data != previous && data != THRESHOLD_RESET)
        fail($sformatf("read with rst_n in cycle %0d returned %h", offset, data));
      else if (data == THRESHOLD_RESET && ack_time < ring_release_time)
        fail($sformatf("read with rst_n in cycle %0d acknowledged during the reset with reset data", offset));

      written = 32'h600 + offset;
      reg_write(STARVE_THRESHOLD, previous);
      reset_in_transfer(0, offset, 1'b1, STARVE_THRESHOLD, written, data, acked);
      if (!acked)
        fail($sformatf("write with rst_n in cycle %0d was not acknowledged", offset));
      reg_read(STARVE_THRESHOLD, data);
      if (data != written && data != THRESHOLD_RESET)
        fail($sformatf("write with rst_n in cycle %0d left %h", offset, data));
    end
    reg_expect(REGEN_COUNT, 0);

    random_traffic(30, 1);
    wait_cycles(300);
  endtask

  task automatic test_reset_port();
    int          length;
    logic [31:0] data;
    bit          acked;
    logic [31:0] previous;
    logic [31:0] written;

    reg_write(CTRL, 32'h100);
    random_traffic(40, 0);

    // From a random point, with the ring running
    for (int round = 0; round < 2; round++) begin
      previous = 32'h700 + round;
      reg_write(STARVE_THRESHOLD, previous);
      wait_cycles($urandom_range(50, 200));
      #($urandom_range(1, 900) * 1ps);
      pulse_reg_reset();
      reg_expect(CTRL, 32'h100);
      reg_expect(STARVE_THRESHOLD, previous);
    end

    // In each cycle of a register transfer
    measure_transfer(length);
    for (int offset = 0; offset <= length; offset++) begin
      previous = 32'h800 + offset;
      written = 32'h900 + offset;
      reg_write(STARVE_THRESHOLD, previous);
      reset_in_transfer(1, offset, 1'b1, STARVE_THRESHOLD, written, data, acked);
      reg_read(STARVE_THRESHOLD, data);
      if (data != previous && data != written)
        fail($sformatf("write with reg_rst_n in cycle %0d left %h", offset, data));
      reg_expect(CTRL, 32'h100);

      reset_in_transfer(1, offset, 1'b0, STARVE_THRESHOLD, 0, data, acked);
      if (acked && data != previous && data != written)
        fail($sformatf("read with reg_rst_n in cycle %0d returned %h", offset, data));
      reg_expect(CTRL, 32'h100);
    end
  endtask

  task automatic test_reset_both();
    int          length;
    logic [31:0] data;
    bit          acked;
    logic [31:0] written;

    // From random traffic
    for (int round = 0; round < 2; round++) begin
      reg_write(STARVE_THRESHOLD, 32'h300 + round);
      random_traffic(20, 1);
      wait_cycles($urandom_range(150, 400));
      #($urandom_range(1, 900) * 1ps);
      pulse_both_resets();
      reg_expect(STARVE_THRESHOLD, THRESHOLD_RESET);
      reg_expect(REGEN_COUNT, 0);
    end

    quiet_reset_with_flit(2);
    probe_token($urandom_range(STOPS - 1));

    // In each cycle of a register transfer
    measure_transfer(length);
    for (int offset = 0; offset <= length; offset++) begin
      written = 32'hA00 + offset;
      reg_write(STARVE_THRESHOLD, 32'h500 + offset);
      reset_in_transfer(2, offset, 1'b1, STARVE_THRESHOLD, written, data, acked);
      reg_read(STARVE_THRESHOLD, data);
      if (data != written && data != THRESHOLD_RESET)
        fail($sformatf("write with both resets in cycle %0d left %h", offset, data));

      reg_write(STARVE_THRESHOLD, 32'h500 + offset);
      reset_in_transfer(2, offset, 1'b0, STARVE_THRESHOLD, 0, data, acked);
      if (acked && data != 32'h500 + offset && data != THRESHOLD_RESET)
        fail($sformatf("read with both resets in cycle %0d returned %h", offset, data));
      reg_expect(STARVE_THRESHOLD, THRESHOLD_RESET);
    end
    reg_expect(REGEN_COUNT, 0);

    random_traffic(30, 1);
    wait_cycles(300);
  endtask

  // MIXED TRAFFIC WITH STALLS

  task automatic test_stress();
    ready_probe_on = 1'b1;
    set_sources(SOURCE_ANY);
    for (int k = 0; k < STOPS; k++) begin
      source_idle_percent[k] = 10;
      source_self_percent[k] = k < 4 ? 5 : 0;   // PARITY_INJECT goes to stops 4 to 7 only
    end
    set_sinks(SINK_RANDOM, 15, 60);

    wait_cycles(300);
    for (int round = 0; round < 3; round++) begin
      parity_request(8'(1 << $urandom_range(4, 7)));
      read_while_counting($urandom_range(STOPS - 1), INJECTED);
      read_while_counting($urandom_range(STOPS - 1), EJECTED);
      wait_cycles($urandom_range(200, 400));
    end
    drop_token();
    regen_expect = 1;
    wait_cycles(400);
    if (u_ref.self_count[0] + u_ref.self_count[1] + u_ref.self_count[2] + u_ref.self_count[3] == 0)
      fail("no agent sent a flit to its own stop");
  endtask

  // MAIN

  initial begin
    int    watchdog = 400000;
    string parity_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("token_parity=%s", parity_name))
      token_odd_expected = parity_name == "odd";
    void'($urandom(seed));
    if (test_name == "served_random")
      watchdog = 2500000;   // 256 draws of about 4,500 cycles
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    reg_phase_ps = $urandom_range(4999);
    $display("test %s, seed %0d, clk %0d ps, reg_clk phase %0d ps", test_name, seed,
             clk_high_ps + clk_low_ps, reg_phase_ps);

    fork
      run_clk();
      run_reg_clk();
      begin
        repeat (watchdog) @(posedge clk);
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
        $finish;
      end
    join_none

    // Both resets start at time 0 and last exactly their minimum length.
    fork
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge reg_clk);
    reg_monitor_on = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload":    test_workload();
      // The run list holds at most twelve runs, so the idle run goes on to the latency checks.
      "idle": begin
        test_idle();
        test_latency();
      end
      "neighbor":    test_neighbor();
      "latency":     test_latency();
      "order":       test_order();
      "reservation": test_reservation();
      "late_exit_blocked": test_late_exit_blocked();
      "token":       test_token();
      "registers":   test_registers();
      "reset_ring":  test_reset_ring();
      "reset_port":  test_reset_port();
      "reset_both":  test_reset_both();
      "stress":      test_stress();
      "served":      test_served();
      "served_random": test_served_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();

    if (errors + u_ref.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + u_ref.errors);
    $finish;
  end

endmodule
