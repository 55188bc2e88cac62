// Top of the Altair-RS ring: eight stop tiles, link registers, ring master and register port.
module ring_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // AGENT PORTS
  input  logic         agent0_in_valid,
  output logic         agent0_in_ready,
  input  logic [271:0] agent0_in_data,
  output logic         agent0_out_valid,
  input  logic         agent0_out_ready,
  output logic [271:0] agent0_out_data,
  input  logic         agent1_in_valid,
  output logic         agent1_in_ready,
  input  logic [271:0] agent1_in_data,
  output logic         agent1_out_valid,
  input  logic         agent1_out_ready,
  output logic [271:0] agent1_out_data,
  input  logic         agent2_in_valid,
  output logic         agent2_in_ready,
  input  logic [271:0] agent2_in_data,
  output logic         agent2_out_valid,
  input  logic         agent2_out_ready,
  output logic [271:0] agent2_out_data,
  input  logic         agent3_in_valid,
  output logic         agent3_in_ready,
  input  logic [271:0] agent3_in_data,
  output logic         agent3_out_valid,
  input  logic         agent3_out_ready,
  output logic [271:0] agent3_out_data,
  input  logic         agent4_in_valid,
  output logic         agent4_in_ready,
  input  logic [271:0] agent4_in_data,
  output logic         agent4_out_valid,
  input  logic         agent4_out_ready,
  output logic [271:0] agent4_out_data,
  input  logic         agent5_in_valid,
  output logic         agent5_in_ready,
  input  logic [271:0] agent5_in_data,
  output logic         agent5_out_valid,
  input  logic         agent5_out_ready,
  output logic [271:0] agent5_out_data,
  input  logic         agent6_in_valid,
  output logic         agent6_in_ready,
  input  logic [271:0] agent6_in_data,
  output logic         agent6_out_valid,
  input  logic         agent6_out_ready,
  output logic [271:0] agent6_out_data,
  input  logic         agent7_in_valid,
  output logic         agent7_in_ready,
  input  logic [271:0] agent7_in_data,
  output logic         agent7_out_valid,
  input  logic         agent7_out_ready,
  output logic [271:0] agent7_out_data,

  // REGISTER PORT (reg_clk)
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // SCAN
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  import ring_pkg::*;

  logic                  ring_rst_n;
  logic                  port_rst_n;
  logic                  handshake_rst_n;
  (* keep *) logic [STOPS-1:0] rst_tile_q;  // one register beside each tile

  logic [SLOT_WIDTH-1:0] ring_in  [STOPS];
  logic [SLOT_WIDTH-1:0] ring_out [STOPS];
  logic [SLOT_WIDTH-1:0] master_slot;         // slot entering link 7, tok and own from the master

  logic [STOPS-1:0]      ev_inject;
  logic [STOPS-1:0]      ev_eject;
  logic [STOPS-1:0]      ev_bounce;
  logic [STOPS-1:0]      ev_parity_err;
  logic [STOPS-1:0]      ev_wait;
  logic [STOPS-1:0]      ev_token_held;
  logic [STOPS-1:0]      ev_bouncing;
  logic [STOPS-1:0]      ev_slow;
  logic [STOPS-1:0]      dst_hold [STOPS/2];
  logic [STOPS-1:0]      dst_slow [STOPS/2];
  logic [STOPS-1:0]      parity_inject;
  logic                  token_regen;

  logic                  link_tok;
  logic                  link_own;
  logic [2:0]            link_own_id;
  logic                  behind_held;
  logic                  token_drop;
  logic                  drop_done;
  logic [31:0]           regen_count;

  logic [STOPS-1:0]      starve_flags;
  logic [STOPS-1:0]      starve_event;
  logic [STOPS-1:0]      flag_clear;
  logic [15:0]           starve_threshold;
  logic                  irq_enable;
  logic                  alert;
  logic [31:0]           counter_value;

  logic                  request;
  logic                  request_we;
  logic [9:0]            request_addr;
  logic [15:0]           request_wdata;
  logic                  acknowledge;
  logic [31:0]           read_hold;

  // RESETS
  sync_2ff u_ring_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (ring_rst_n)
  );

  sync_2ff u_port_rst_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (port_rst_n)
  );

  sync_2ff u_handshake_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (handshake_rst_n)
  );

  // One flop per tile, placed beside it. The eight flops share one input, so
  // synthesis must be kept from merging them.
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      rst_tile_q[stop] <= ring_rst_n;
    end
  end

  // STOP TILES
  ring_stop u_stop0 (
    .clk             (clk),
    .rst_n           (rst_tile_q[0]),
    .stop_id         (3'd0),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[0]),
    .dst_slow        (dst_slow[0]),
    .parity_inject   (parity_inject[0]),
    .ev_inject       (ev_inject[0]),
    .ev_eject        (ev_eject[0]),
    .ev_bounce       (ev_bounce[0]),
    .ev_parity_err   (ev_parity_err[0]),
    .ev_wait         (ev_wait[0]),
    .ev_token_held   (ev_token_held[0]),
    .ev_bouncing     (ev_bouncing[0]),
    .ev_slow         (ev_slow[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .ring_in         (ring_in[0]),
    .ring_out        (ring_out[0]),
    .agent_in_valid  (agent0_in_valid),
    .agent_in_ready  (agent0_in_ready),
    .agent_in_data   (agent0_in_data),
    .agent_out_valid (agent0_out_valid),
    .agent_out_ready (agent0_out_ready),
    .agent_out_data  (agent0_out_data)
  );

  ring_stop u_stop1 (
    .clk             (clk),
    .rst_n           (rst_tile_q[1]),
    .stop_id         (3'd1),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[1]),
    .dst_slow        (dst_slow[1]),
    .parity_inject   (parity_inject[1]),
    .ev_inject       (ev_inject[1]),
    .ev_eject        (ev_eject[1]),
    .ev_bounce       (ev_bounce[1]),
    .ev_parity_err   (ev_parity_err[1]),
    .ev_wait         (ev_wait[1]),
    .ev_token_held   (ev_token_held[1]),
    .ev_bouncing     (ev_bouncing[1]),
    .ev_slow         (ev_slow[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .ring_in         (ring_in[1]),
    .ring_out        (ring_out[1]),
    .agent_in_valid  (agent1_in_valid),
    .agent_in_ready  (agent1_in_ready),
    .agent_in_data   (agent1_in_data),
    .agent_out_valid (agent1_out_valid),
    .agent_out_ready (agent1_out_ready),
    .agent_out_data  (agent1_out_data)
  );

  ring_stop u_stop2 (
    .clk             (clk),
    .rst_n           (rst_tile_q[2]),
    .stop_id         (3'd2),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[2]),
    .dst_slow        (dst_slow[2]),
    .parity_inject   (parity_inject[2]),
    .ev_inject       (ev_inject[2]),
    .ev_eject        (ev_eject[2]),
    .ev_bounce       (ev_bounce[2]),
    .ev_parity_err   (ev_parity_err[2]),
    .ev_wait         (ev_wait[2]),
    .ev_token_held   (ev_token_held[2]),
    .ev_bouncing     (ev_bouncing[2]),
    .ev_slow         (ev_slow[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .ring_in         (ring_in[2]),
    .ring_out        (ring_out[2]),
    .agent_in_valid  (agent2_in_valid),
    .agent_in_ready  (agent2_in_ready),
    .agent_in_data   (agent2_in_data),
    .agent_out_valid (agent2_out_valid),
    .agent_out_ready (agent2_out_ready),
    .agent_out_data  (agent2_out_data)
  );

  ring_stop u_stop3 (
    .clk             (clk),
    .rst_n           (rst_tile_q[3]),
    .stop_id         (3'd3),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[3]),
    .dst_slow        (dst_slow[3]),
    .parity_inject   (parity_inject[3]),
    .ev_inject       (ev_inject[3]),
    .ev_eject        (ev_eject[3]),
    .ev_bounce       (ev_bounce[3]),
    .ev_parity_err   (ev_parity_err[3]),
    .ev_wait         (ev_wait[3]),
    .ev_token_held   (ev_token_held[3]),
    .ev_bouncing     (ev_bouncing[3]),
    .ev_slow         (ev_slow[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .ring_in         (ring_in[3]),
    .ring_out        (ring_out[3]),
    .agent_in_valid  (agent3_in_valid),
    .agent_in_ready  (agent3_in_ready),
    .agent_in_data   (agent3_in_data),
    .agent_out_valid (agent3_out_valid),
    .agent_out_ready (agent3_out_ready),
    .agent_out_data  (agent3_out_data)
  );

  ring_stop u_stop4 (
    .clk             (clk),
    .rst_n           (rst_tile_q[4]),
    .stop_id         (3'd4),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[3]),
    .dst_slow        (dst_slow[3]),
    .parity_inject   (parity_inject[4]),
    .ev_inject       (ev_inject[4]),
    .ev_eject        (ev_eject[4]),
    .ev_bounce       (ev_bounce[4]),
    .ev_parity_err   (ev_parity_err[4]),
    .ev_wait         (ev_wait[4]),
    .ev_token_held   (ev_token_held[4]),
    .ev_bouncing     (ev_bouncing[4]),
    .ev_slow         (ev_slow[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .ring_in         (ring_in[4]),
    .ring_out        (ring_out[4]),
    .agent_in_valid  (agent4_in_valid),
    .agent_in_ready  (agent4_in_ready),
    .agent_in_data   (agent4_in_data),
    .agent_out_valid (agent4_out_valid),
    .agent_out_ready (agent4_out_ready),
    .agent_out_data  (agent4_out_data)
  );

  ring_stop u_stop5 (
    .clk             (clk),
    .rst_n           (rst_tile_q[5]),
    .stop_id         (3'd5),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[2]),
    .dst_slow        (dst_slow[2]),
    .parity_inject   (parity_inject[5]),
    .ev_inject       (ev_inject[5]),
    .ev_eject        (ev_eject[5]),
    .ev_bounce       (ev_bounce[5]),
    .ev_parity_err   (ev_parity_err[5]),
    .ev_wait         (ev_wait[5]),
    .ev_token_held   (ev_token_held[5]),
    .ev_bouncing     (ev_bouncing[5]),
    .ev_slow         (ev_slow[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .ring_in         (ring_in[5]),
    .ring_out        (ring_out[5]),
    .agent_in_valid  (agent5_in_valid),
    .agent_in_ready  (agent5_in_ready),
    .agent_in_data   (agent5_in_data),
    .agent_out_valid (agent5_out_valid),
    .agent_out_ready (agent5_out_ready),
    .agent_out_data  (agent5_out_data)
  );

  ring_stop u_stop6 (
    .clk             (clk),
    .rst_n           (rst_tile_q[6]),
    .stop_id         (3'd6),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[1]),
    .dst_slow        (dst_slow[1]),
    .parity_inject   (parity_inject[6]),
    .ev_inject       (ev_inject[6]),
    .ev_eject        (ev_eject[6]),
    .ev_bounce       (ev_bounce[6]),
    .ev_parity_err   (ev_parity_err[6]),
    .ev_wait         (ev_wait[6]),
    .ev_token_held   (ev_token_held[6]),
    .ev_bouncing     (ev_bouncing[6]),
    .ev_slow         (ev_slow[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .ring_in         (ring_in[6]),
    .ring_out        (ring_out[6]),
    .agent_in_valid  (agent6_in_valid),
    .agent_in_ready  (agent6_in_ready),
    .agent_in_data   (agent6_in_data),
    .agent_out_valid (agent6_out_valid),
    .agent_out_ready (agent6_out_ready),
    .agent_out_data  (agent6_out_data)
  );

  ring_stop u_stop7 (
    .clk             (clk),
    .rst_n           (rst_tile_q[7]),
    .stop_id         (3'd7),
    .token_regen     (token_regen),
    .dst_hold        (dst_hold[0]),
    .dst_slow        (dst_slow[0]),
    .parity_inject   (parity_inject[7]),
    .ev_inject       (ev_inject[7]),
    .ev_eject        (ev_eject[7]),
    .ev_bounce       (ev_bounce[7]),
    .ev_parity_err   (ev_parity_err[7]),
    .ev_wait         (ev_wait[7]),
    .ev_token_held   (ev_token_held[7]),
    .ev_bouncing     (ev_bouncing[7]),
    .ev_slow         (ev_slow[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .ring_in         (ring_in[7]),
    .ring_out        (ring_out[7]),
    .agent_in_valid  (agent7_in_valid),
    .agent_in_ready  (agent7_in_ready),
    .agent_in_data   (agent7_in_data),
    .agent_out_valid (agent7_out_valid),
    .agent_out_ready (agent7_out_ready),
    .agent_out_data  (agent7_out_data)
  );

  // LINKS
  ring_link u_link0 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[0]),
    .slot_out (ring_in[1])
  );

  ring_link u_link1 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[1]),
    .slot_out (ring_in[2])
  );

  ring_link u_link2 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[2]),
    .slot_out (ring_in[3])
  );

  ring_link u_link3 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[3]),
    .slot_out (ring_in[4])
  );

  ring_link u_link4 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[4]),
    .slot_out (ring_in[5])
  );

  ring_link u_link5 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[5]),
    .slot_out (ring_in[6])
  );

  ring_link u_link6 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (ring_out[6]),
    .slot_out (ring_in[7])
  );

  ring_link u_link7 (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .scan_en  (scan_en),
    .slot_in  (master_slot),
    .slot_out (ring_in[0])
  );

  // RING MASTER
  ring_master u_master (
    .clk           (clk),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .tiles_running (rst_tile_q[0]),
    .slot_tok      (ring_out[7][TOK_BIT]),
    .slot_own      (ring_out[7][OWN_BIT]),
    .slot_own_id   (ring_out[7][OWN_ID_LSB +: 3]),
    .behind_held   (behind_held),
    .token_held    (ev_token_held),
    .drop_request  (token_drop),
    .link_tok      (link_tok),
    .link_own      (link_own),
    .link_own_id   (link_own_id),
    .drop_done     (drop_done),
    .token_regen   (token_regen),
    .regen_count   (regen_count)
  );

  assign behind_held = ring_in[7][VALID_BIT] & dst_hold[0][ring_in[7][DST_LSB +: 3]];
  assign master_slot = {ring_out[7][SLOT_WIDTH-1:PAR_LSB], link_own_id, link_own, link_tok, ring_out[7][TOK_BIT-1:0]};

  // DESTINATION HOLD
  // One copy for each column of facing tiles (stops c and 7-c). A single
  // copy drove pins across the die and missed setup at u_stop3 by 12.6 ps.
  // The copies are separate instances, so that synthesis does not merge them.
  for (genvar column = 0; column < STOPS / 2; column++) begin : g_hold
    ring_hold u_hold (
      .clk         (clk),
      .ev_bouncing (ev_bouncing),
      .ev_slow     (ev_slow),
      .dst_hold    (dst_hold[column]),
      .dst_slow    (dst_slow[column])
    );
  end

  // STARVATION
  ring_starve u_starve (
    .clk          (clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .ev_wait      (ev_wait),
    .threshold    (starve_threshold),
    .irq_enable   (irq_enable),
    .flag_clear   (flag_clear),
    .flags        (starve_flags),
    .starve_event (starve_event),
    .alert        (alert)
  );

  // COUNTERS
  ring_counters u_counters (
    .clk            (clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ev_inject      (ev_inject),
    .ev_eject       (ev_eject),
    .ev_bounce      (ev_bounce),
    .ev_parity_err  (ev_parity_err),
    .starve_event   (starve_event),
    .stop_select    (request_addr[5:3]),
    .counter_select (request_addr[2:0]),
    .counter_value  (counter_value)
  );

  // REGISTERS
  ring_regs u_regs (
    .clk              (clk),
    .rst_n            (ring_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_we       (request_we),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .read_hold        (read_hold),
    .token_drop       (token_drop),
    .drop_done        (drop_done),
    .regen_count      (regen_count),
    .starve_flags     (starve_flags),
    .flag_clear       (flag_clear),
    .starve_threshold (starve_threshold),
    .irq_enable       (irq_enable),
    .counter_value    (counter_value),
    .parity_inject    (parity_inject)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (port_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_word_addr (reg_addr[11:2]),
    .reg_wdata     (reg_wdata[15:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_hold     (read_hold),
    .alert         (alert)
  );

  // SCAN
  // The top's own chains on bits 35 to 32 are stitched by the flow.
  assign scan_out[35:32] = '0;

endmodule
