`timescale 1ns/1ps

module xprop_tb;

  localparam int  RESET_CYCLES     = 32;     // rst_n, minimum length in clk cycles
  localparam int  REG_RESET_CYCLES = 8;      // reg_rst_n, minimum length in reg_clk cycles
  localparam int  CHECK_CYCLES     = 128;    // clk cycles checked after rst_n ends
  localparam int  LAP              = 16;
  localparam real CLK_HALF         = 0.4715; // 943 ps
  localparam real REG_CLK_HALF     = 2.5;    // 5 ns

  // CLOCKS AND RESETS
  // Every flop starts unknown. The inputs are known from the start, as the
  // agents and the register port master drive them.
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  integer cycle = 0;                         // rising edges of clk

  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  integer failures = 0;
  integer checks = 0;

  task automatic finding(input string text);
    if (failures < 20) $display("FAIL %0s at clk cycle %0d, %0d after rst_n", text, cycle, cycle - RESET_CYCLES);
    failures++;
  endtask

  task automatic unknown(input string name, input integer bits);
    finding($sformatf("%0s is unknown (%0d bits)", name, bits));
  endtask

  function automatic integer unknown_bits(input [271:0] value, input integer width);
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) unknown_bits++;
  endfunction

  function automatic [31:0] scramble(input integer seed);
    reg [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h2545_F491);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    scramble = state;
  endfunction

  function automatic [271:0] flit(input [2:0] dst, input [2:0] src, input integer seed);
    reg [255:0] payload;
    reg [3:0]   parity;
    for (int word = 0; word < 8; word++) payload[32*word +: 32] = scramble(seed * 8 + word);
    for (int lane = 0; lane < 4; lane++) parity[lane] = ^payload[64*lane +: 64];
    flit = {parity, 3'b000, 1'b0, 1'b0, src, dst, 1'b1, payload};
  endfunction

`ifndef RING_TOP
  // TILE
  localparam [2:0] STOP = 3'd2;

  reg          agent_in_valid = 1'b0;
  reg  [271:0] agent_in_data;
  reg  [271:0] ring_in;
  wire         agent_in_ready;
  wire         agent_out_valid;
  wire [271:0] agent_out_data;
  wire [271:0] ring_out;
  wire [3:0]   scan_out;
  wire         ev_inject, ev_eject, ev_bounce, ev_parity_err, ev_wait, ev_token_held, ev_bouncing, ev_slow;

  ring_stop dut (
    .clk (clk), .rst_n (rst_n), .stop_id (STOP), .token_regen (1'b0),
    .dst_hold (8'h00), .dst_slow (8'h00), .parity_inject (1'b0),
    .ev_inject (ev_inject), .ev_eject (ev_eject), .ev_bounce (ev_bounce),
    .ev_parity_err (ev_parity_err), .ev_wait (ev_wait), .ev_token_held (ev_token_held),
    .ev_bouncing (ev_bouncing), .ev_slow (ev_slow),
    .scan_en (1'b0), .scan_in (4'b1010), .scan_out (scan_out),
    .ring_in (ring_in), .ring_out (ring_out),
    .agent_in_valid (agent_in_valid), .agent_in_ready (agent_in_ready), .agent_in_data (agent_in_data),
    .agent_out_valid (agent_out_valid), .agent_out_ready (1'b1), .agent_out_data (agent_out_data)
  );

  // STIMULUS
  // The upstream link is empty during reset, with a payload that is not
  // reset. Afterwards a free token passes once a lap, three flits arrive for
  // this stop and the agent sends six flits to other stops.
  integer sent = 0;

  initial begin
    ring_in = flit(3'd0, 3'd0, 2);
    ring_in[271:256] = 16'h0000;
  end

  always @(posedge clk) begin
    if (agent_in_valid && agent_in_ready) sent <= sent + 1;
  end

  always @(negedge clk) begin
    integer after;
    after = cycle - RESET_CYCLES;
    if (cycle == RESET_CYCLES) rst_n = 1'b1;
    ring_in[271:256] = 16'h0000;
    if (after > 0 && after % LAP == 3) ring_in[263] = 1'b1;
    if (after == 10 || after == 11 || after == 30) ring_in = flit(STOP, 3'd5, after);
    agent_in_valid = after >= 8 && sent < 6;
    agent_in_data = flit(3'd3 + sent % 3, 3'd0, 100 + sent);
  end

  // CONTROL OUTPUTS
  // Sampled at the falling edge, from the last cycle of the reset on.
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES && cycle <= RESET_CYCLES + CHECK_CYCLES) begin
      checks++;
      if (unknown_bits(agent_in_ready, 1))  unknown("agent_in_ready", 1);
      if (unknown_bits(agent_out_valid, 1)) unknown("agent_out_valid", 1);
      if (unknown_bits(ring_out[256], 1))   unknown("ring_out[256] (valid)", 1);
      if (unknown_bits(ring_out[263], 1))   unknown("ring_out[263] (tok)", 1);
      if (unknown_bits(ring_out[264], 1))   unknown("ring_out[264] (own)", 1);
      if (unknown_bits(ev_inject, 1))       unknown("ev_inject", 1);
      if (unknown_bits(ev_eject, 1))        unknown("ev_eject", 1);
      if (unknown_bits(ev_bounce, 1))       unknown("ev_bounce", 1);
      if (unknown_bits(ev_parity_err, 1))   unknown("ev_parity_err", 1);
      if (unknown_bits(ev_wait, 1))         unknown("ev_wait", 1);
      if (unknown_bits(ev_token_held, 1))   unknown("ev_token_held", 1);
      if (unknown_bits(ev_bouncing, 1))     unknown("ev_bouncing", 1);
      if (unknown_bits(ev_slow, 1))         unknown("ev_slow", 1);
      if (ring_out[256] === 1'b1 && unknown_bits(ring_out[271:256], 16))
        unknown("ring_out header of a valid slot", unknown_bits(ring_out[271:256], 16));
      if (ring_out[264] === 1'b1 && unknown_bits(ring_out[267:265], 3))
        unknown("ring_out[267:265] (own_id) of a claimed token", unknown_bits(ring_out[267:265], 3));
      if (agent_out_valid === 1'b1 && unknown_bits(agent_out_data, 272))
        unknown("agent_out_data of a valid flit", unknown_bits(agent_out_data, 272));
      if (cycle == RESET_CYCLES && (agent_in_ready !== 1'b0 || agent_out_valid !== 1'b0))
        finding("agent_in_ready or agent_out_valid is not 0 in reset");
    end
    if (cycle == RESET_CYCLES + CHECK_CYCLES) finish();
  end

  // ACTIVITY
  integer delivered = 0;
  integer inserted = 0;

  always @(posedge clk) begin
    if (rst_n && agent_out_valid === 1'b1) delivered <= delivered + 1;
    if (rst_n && ev_inject === 1'b1) inserted <= inserted + 1;
  end

  task automatic finish;
    $display("agent sent %0d flits, stop inserted %0d and delivered %0d", sent, inserted, delivered);
    if (sent != 6) begin
      $display("FAIL the agent sent %0d of 6 flits", sent);
      failures++;
    end
    report();
  endtask

`else
  // TOP
  reg          reg_clk = 1'b0;
  reg          reg_rst_n = 1'b0;
  integer      reg_cycle = 0;
  reg          reg_req = 1'b0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_irq;
  reg  [7:0]   in_valid = 8'h00;
  reg  [271:0] in_data [8];
  wire [7:0]   in_ready;
  wire [7:0]   out_valid;
  wire [271:0] out_data [8];
  wire [35:0]  scan_out;

  // The register clock is asynchronous to clk, so it starts at an odd phase.
  initial begin
    #1.3;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  ring_top dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .agent0_in_valid (in_valid[0]), .agent0_in_ready (in_ready[0]), .agent0_in_data (in_data[0]),
    .agent0_out_valid (out_valid[0]), .agent0_out_ready (1'b1), .agent0_out_data (out_data[0]),
    .agent1_in_valid (in_valid[1]), .agent1_in_ready (in_ready[1]), .agent1_in_data (in_data[1]),
    .agent1_out_valid (out_valid[1]), .agent1_out_ready (1'b1), .agent1_out_data (out_data[1]),
    .agent2_in_valid (in_valid[2]), .agent2_in_ready (in_ready[2]), .agent2_in_data (in_data[2]),
    .agent2_out_valid (out_valid[2]), .agent2_out_ready (1'b1), .agent2_out_data (out_data[2]),
    .agent3_in_valid (in_valid[3]), .agent3_in_ready (in_ready[3]), .agent3_in_data (in_data[3]),
    .agent3_out_valid (out_valid[3]), .agent3_out_ready (1'b1), .agent3_out_data (out_data[3]),
    .agent4_in_valid (in_valid[4]), .agent4_in_ready (in_ready[4]), .agent4_in_data (in_data[4]),
    .agent4_out_valid (out_valid[4]), .agent4_out_ready (1'b1), .agent4_out_data (out_data[4]),
    .agent5_in_valid (in_valid[5]), .agent5_in_ready (in_ready[5]), .agent5_in_data (in_data[5]),
    .agent5_out_valid (out_valid[5]), .agent5_out_ready (1'b1), .agent5_out_data (out_data[5]),
    .agent6_in_valid (in_valid[6]), .agent6_in_ready (in_ready[6]), .agent6_in_data (in_data[6]),
    .agent6_out_valid (out_valid[6]), .agent6_out_ready (1'b1), .agent6_out_data (out_data[6]),
    .agent7_in_valid (in_valid[7]), .agent7_in_ready (in_ready[7]), .agent7_in_data (in_data[7]),
    .agent7_out_valid (out_valid[7]), .agent7_out_ready (1'b1), .agent7_out_data (out_data[7]),
    .reg_req (reg_req), .reg_we (1'b0), .reg_addr (12'h00C), .reg_wdata (32'h0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_irq (reg_irq),
    .scan_en (1'b0), .scan_in (36'h0), .scan_out (scan_out)
  );

  // AGENTS
  // After both resets, agent 0 sends three flits to stop 3 and agent 5 two
  // to stop 1, once the master has issued the token.
  integer sent [8];

  initial begin
    for (int stop = 0; stop < 8; stop++) sent[stop] = 0;
  end

  always @(posedge clk) begin
    for (int stop = 0; stop < 8; stop++)
      if (in_valid[stop] && in_ready[stop]) sent[stop] <= sent[stop] + 1;
  end

  always @(negedge clk) begin
    integer after;
    after = cycle - RESET_CYCLES;
    if (cycle == RESET_CYCLES) rst_n = 1'b1;
    in_valid[0] = after >= 40 && sent[0] < 3;
    in_valid[5] = after >= 40 && sent[5] < 2;
    for (int stop = 0; stop < 8; stop++)
      in_data[stop] = flit(stop == 0 ? 3'd3 : 3'd1, stop[2:0], 16 * stop + sent[stop]);
  end

  // REGISTER PORT
  // One read of REGEN_COUNT after reg_rst_n, with the four-phase handshake.
  integer transfers = 0;
  integer acknowledged_at = -1;
  reg [31:0] read_data = 32'hx;

  always @(negedge reg_clk) begin
    if (reg_cycle == REG_RESET_CYCLES) reg_rst_n = 1'b1;
    if (reg_cycle == REG_RESET_CYCLES + 2) reg_req = 1'b1;
    if (reg_req && reg_ack === 1'b1) begin
      reg_req = 1'b0;
      read_data = reg_rdata;
      acknowledged_at = reg_cycle;
    end
    if (!reg_req && acknowledged_at >= 0 && reg_ack === 1'b0 && transfers == 0) transfers = 1;
  end

  // CONTROL OUTPUTS
  // Each domain is sampled at its falling edge, from the last cycle of its
  // reset on.
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES && cycle <= RESET_CYCLES + CHECK_CYCLES) begin
      checks++;
      for (int stop = 0; stop < 8; stop++) begin
        if (unknown_bits(in_ready[stop], 1))  unknown($sformatf("agent%0d_in_ready", stop), 1);
        if (unknown_bits(out_valid[stop], 1)) unknown($sformatf("agent%0d_out_valid", stop), 1);
        if (out_valid[stop] === 1'b1 && unknown_bits(out_data[stop], 272))
          unknown($sformatf("agent%0d_out_data of a valid flit", stop), unknown_bits(out_data[stop], 272));
      end
    end
    if (cycle == RESET_CYCLES + CHECK_CYCLES) finish();
  end

  always @(negedge reg_clk) begin
    if (reg_cycle >= REG_RESET_CYCLES) begin
      checks++;
      if (unknown_bits(reg_ack, 1)) unknown("reg_ack", 1);
      if (unknown_bits(reg_irq, 1)) unknown("reg_irq", 1);
      if (reg_ack === 1'b1 && unknown_bits(reg_rdata, 32))
        unknown("reg_rdata while reg_ack", unknown_bits(reg_rdata, 32));
    end
  end

  // ACTIVITY
  integer delivered = 0;

  always @(posedge clk) begin
    integer count;
    count = 0;
    for (int stop = 0; stop < 8; stop++)
      if (rst_n && out_valid[stop] === 1'b1) count++;
    delivered <= delivered + count;
  end

  task automatic finish;
    $display("agents sent %0d flits, %0d delivered, register read returned %h", sent[0] + sent[5], delivered, read_data);
    if (sent[0] != 3 || sent[5] != 2) begin
      $display("FAIL agents 0 and 5 sent %0d of 3 and %0d of 2 flits", sent[0], sent[5]);
      failures++;
    end
    if (transfers != 1) begin
      $display("FAIL the register read did not complete");
      failures++;
    end
    report();
  endtask
`endif

  task automatic report;
    if (failures) $fatal(1, "xprop: FAIL, %0d findings in %0d samples", failures, checks);
    $display("xprop: PASS, %0d samples in %0d clk cycles after rst_n, no control output unknown", checks, CHECK_CYCLES);
    $finish;
  endtask

endmodule
