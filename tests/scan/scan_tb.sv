`timescale 1ns/1ps

module scan_tb;

`ifdef RING_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CHAIN = 100000;
  localparam int WALK = 66;             // walking 1 and walking 0, see stream_bit
  localparam int RANDOM = 256;          // random bits behind them

  // CLOCKS AND SCAN PORTS
  // Both clocks run at the 100 MHz shift clock, as on the tester.
  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs are held at 0 and reset is released, since in shift
  // mode every flop loads SI whatever its D.
`ifdef RING_TOP
  reg [271:0] agent_data = '0;
  wire [7:0]  agent_in_ready;
  wire [7:0]  agent_out_valid;
  wire [271:0] agent_out_data [8];
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_irq;

  ring_top dut (
    .clk (clk), .rst_n (1'b1), .reg_clk (clk), .reg_rst_n (1'b1),
    .agent0_in_valid (1'b0), .agent0_in_ready (agent_in_ready[0]), .agent0_in_data (agent_data),
    .agent0_out_valid (agent_out_valid[0]), .agent0_out_ready (1'b0), .agent0_out_data (agent_out_data[0]),
    .agent1_in_valid (1'b0), .agent1_in_ready (agent_in_ready[1]), .agent1_in_data (agent_data),
    .agent1_out_valid (agent_out_valid[1]), .agent1_out_ready (1'b0), .agent1_out_data (agent_out_data[1]),
    .agent2_in_valid (1'b0), .agent2_in_ready (agent_in_ready[2]), .agent2_in_data (agent_data),
    .agent2_out_valid (agent_out_valid[2]), .agent2_out_ready (1'b0), .agent2_out_data (agent_out_data[2]),
    .agent3_in_valid (1'b0), .agent3_in_ready (agent_in_ready[3]), .agent3_in_data (agent_data),
    .agent3_out_valid (agent_out_valid[3]), .agent3_out_ready (1'b0), .agent3_out_data (agent_out_data[3]),
    .agent4_in_valid (1'b0), .agent4_in_ready (agent_in_ready[4]), .agent4_in_data (agent_data),
    .agent4_out_valid (agent_out_valid[4]), .agent4_out_ready (1'b0), .agent4_out_data (agent_out_data[4]),
    .agent5_in_valid (1'b0), .agent5_in_ready (agent_in_ready[5]), .agent5_in_data (agent_data),
    .agent5_out_valid (agent_out_valid[5]), .agent5_out_ready (1'b0), .agent5_out_data (agent_out_data[5]),
    .agent6_in_valid (1'b0), .agent6_in_ready (agent_in_ready[6]), .agent6_in_data (agent_data),
    .agent6_out_valid (agent_out_valid[6]), .agent6_out_ready (1'b0), .agent6_out_data (agent_out_data[6]),
    .agent7_in_valid (1'b0), .agent7_in_ready (agent_in_ready[7]), .agent7_in_data (agent_data),
    .agent7_out_valid (agent_out_valid[7]), .agent7_out_ready (1'b0), .agent7_out_data (agent_out_data[7]),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (12'h000), .reg_wdata (32'h0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_irq (reg_irq),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  wire [7:0]   events;
  wire [271:0] ring_out;
  wire         agent_in_ready;
  wire         agent_out_valid;
  wire [271:0] agent_out_data;

  ring_stop dut (
    .clk (clk), .rst_n (1'b1), .stop_id (3'd0), .token_regen (1'b0),
    .dst_hold (8'h00), .dst_slow (8'h00), .parity_inject (1'b0),
    .ev_inject (events[0]), .ev_eject (events[1]), .ev_bounce (events[2]),
    .ev_parity_err (events[3]), .ev_wait (events[4]), .ev_token_held (events[5]),
    .ev_bouncing (events[6]), .ev_slow (events[7]),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .ring_in (272'h0), .ring_out (ring_out),
    .agent_in_valid (1'b0), .agent_in_ready (agent_in_ready), .agent_in_data (272'h0),
    .agent_out_valid (agent_out_valid), .agent_out_ready (1'b0), .agent_out_data (agent_out_data)
  );
`endif

  // CHAINS FROM THE NETLIST
  integer length [CHAINS];
  reg     invert [CHAINS];

  task automatic read_chains;
    string  path;
    integer file;
    integer bit_index;
    integer flops;
    integer parity;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_tb: cannot open %0s", path);
    while ($fscanf(file, "%d %d %d\n", bit_index, flops, parity) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || flops < 1 || flops > MAX_CHAIN)
        $fatal(1, "scan_tb: bad line in %0s: %0d %0d %0d", path, bit_index, flops, parity);
      length[bit_index] = flops;
      invert[bit_index] = parity[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 0) $fatal(1, "scan_tb: chain %0d is not in %0s", chain, path);
  endtask

  // STIMULUS
  // A walking 1 and a walking 0 enter first, behind the unknown state of the
  // chain, and a pseudo-random stream follows them.
  function automatic reg stream_bit(input integer chain, input integer shift);
    reg [31:0] state;
    if (shift < WALK) begin
      if (shift < 33) stream_bit = (shift == 16);
      else stream_bit = (shift != 49);
    end else begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0100_0193) ^ (shift * 32'h2545_F491);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stream_bit = state[7];
    end
  endfunction

  // SHIFT AND COMPARE
  // After e rising edges a chain of L flops shows, at scan_out, the bit that
  // was at scan_in before edge e - L, inverted if the chain has an odd
  // number of inversions.
  integer shifts;
  integer errors [CHAINS];
  integer compared [CHAINS];
  integer failed;
  reg     expected;

  initial begin
    read_chains();
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      if (length[chain] + WALK + RANDOM > shifts) shifts = length[chain] + WALK + RANDOM;
    end

    for (int edge_count = 0; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = stream_bit(chain, edge_count - length[chain]) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
      #10;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain]) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, %0d flops", chain, errors[chain], compared[chain], length[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits compared", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed) $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan-shift: PASS, %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
