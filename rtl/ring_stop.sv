// Stop tile of the Altair-RS ring: ring stage, injection queues, ejection buffer and reservation.
module ring_stop #(
  parameter int QUEUE_DEPTH = 3
) (
  // CLOCK, RESET AND CONTROL (south edge)
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   stop_id,
  input  logic         token_regen,     // pulse: the master issued a new token
  input  logic [7:0]   dst_hold,        // destinations whose trackers hold bounced flits
  input  logic [7:0]   dst_slow,        // destinations whose agents take fewer than 3 of 4 flits
  input  logic         parity_inject,   // pulse: invert par[0] of the next accepted flit
  output logic         ev_inject,
  output logic         ev_eject,
  output logic         ev_bounce,
  output logic         ev_parity_err,
  output logic         ev_wait,
  output logic         ev_token_held,
  output logic         ev_bouncing,
  output logic         ev_slow,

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

  import ring_pkg::*;

  localparam int QUEUES      = STOPS - 1;
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH;

  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // STOP NUMBER
  logic [2:0] stop_number;

  always_ff @(posedge clk) begin
    stop_number <= stop_id;
  end

  // TILE ENTRY GATE
  // The enable is a flop beside the gate or'ed with ring_in valid and
  // agent_in_valid, because the gate sits near the clock pin with almost no
  // insertion delay ahead of it. A pop with both ejection entries held moves
  // the spare entry up, and a transfer on agent_in may be inserted straight
  // into the ring stage register, so the gate must be open then too.
  logic              entry_clk;
  logic              tile_active;
  logic              choice_valid;
  logic              skid_filled;
  logic              eject_two_held;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (tile_active | ring_in[VALID_BIT] | agent_in_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
    end else begin
      tile_active <= choice_valid | skid_filled | eject_two_held;
    end
  end

  // INJECTION
  logic [QUEUES-1:0]      write_pending;
  logic [QUEUES-1:0]      queue_space;
  logic [QUEUES-1:0]      write_request;
  logic [QUEUES-1:0]      head_queue;
  logic [QUEUES-1:0]      queue_wanted;
  logic [ENTRY_WIDTH-1:0] skid_head;
  logic                   skid_valid;
  logic                   candidate_port;
  logic [STOPS-1:0]       port_open;
  logic                   slot_usable;
  logic                   port_offered;
  logic                   insert_port;
  logic [2:0]             port_dst;
  logic [ENTRY_WIDTH-1:0] port_data;

  stop_inject u_inject (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stop_id        (stop_number),
    .parity_inject  (parity_inject),
    .agent_in_valid (agent_in_valid),
    .agent_in_ready (agent_in_ready),
    .agent_in_data  (agent_in_data),
    .head_written   (|write_pending),
    .queue_space    (queue_space),
    .candidate_port (candidate_port),
    .port_open      (port_open),
    .slot_usable    (slot_usable),
    .write_request  (write_request),
    .head_queue     (head_queue),
    .head_data      (skid_head),
    .filled_next    (skid_filled),
    .head_valid     (skid_valid),
    .port_offered   (port_offered),
    .port_taken     (insert_port),
    .port_dst       (port_dst),
    .port_data      (port_data),
    .queue_wanted   (queue_wanted)
  );

  // QUEUES
  logic                   insert;
  logic                   insert_buffered;
  logic                   presented;
  logic                   candidate_bypass;
  logic [2:0]             candidate_dst;
  logic [QUEUES-1:0]      candidate_queue;
  logic [QUEUES-1:0]      queue_select;
  logic                   candidate_paced;
  logic                   candidate_held;
  logic [ENTRY_WIDTH-1:0] candidate_data;
  logic [ENTRY_WIDTH-1:0] queue_head [QUEUES];
  logic [QUEUES-1:0]      occupied_any;
  logic [QUEUES-1:0]      occupied_two;
  logic [QUEUES-1:0]      occupied_all;

  // An inserted candidate always leaves room in its queue for next cycle.
  // The queues and the round robin take the insert of a buffered candidate
  // only, which leaves agent_in out of their paths. A flow-through insert
  // finds every queue that it could touch empty and without a pending write,
  // so they would see no difference.
  assign queue_space = ~occupied_all | ({QUEUES{insert_buffered}} & candidate_queue);

  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_queue
    stop_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .entry_clk     (entry_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .wanted        (queue_wanted[queue]),
      .write_request (write_request[queue]),
      .bypassed      (insert_buffered & candidate_bypass),
      .write_data    (skid_head),
      .write_pending (write_pending[queue]),
      .selected      (queue_select[queue]),
      .popped        (insert_buffered & queue_select[queue]),
      .head_data     (queue_head[queue]),
      .occupied_any  (occupied_any[queue]),
      .occupied_two  (occupied_two[queue]),
      .occupied_all  (occupied_all[queue])
    );
  end

  // ARBITER
  stop_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stop_id          (stop_number),
    .dst_hold         (dst_hold),
    .dst_slow         (dst_slow),
    .insert           (insert_buffered),
    .insert_port      (insert_port),
    .inserted_dst     (ring_out[DST_LSB +: 3]),
    .occupied_any     (occupied_any),
    .occupied_two     (occupied_two),
    .head_queue       (head_queue),
    .skid_valid       (skid_valid),
    .port_dst         (port_dst),
    .queue_head       (queue_head),
    .skid_head        (skid_head),
    .port_data        (port_data),
    .choice_valid     (choice_valid),
    .presented        (presented),
    .candidate_port   (candidate_port),
    .port_open        (port_open),
    .candidate_bypass (candidate_bypass),
    .candidate_dst    (candidate_dst),
    .candidate_queue  (candidate_queue),
    .queue_select     (queue_select),
    .candidate_paced  (candidate_paced),
    .candidate_held   (candidate_held),
    .candidate_data   (candidate_data)
  );

  // SLOT DECISION AND RING STAGE
  logic       eject_allowed;
  logic       eject_allowed_popped;
  logic       popped;
  logic       for_this_stop;
  logic       eject_kept;
  logic       eject_popped;
  logic       eject;
  logic       bounced;
  logic       token_held_here;
  logic       out_tok;
  logic       out_own;
  logic [2:0] out_own_id;

  stop_slot u_slot (
    .clk             (clk),
    .entry_clk       (entry_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stop_id         (stop_number),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .eject_allowed   (eject_allowed),
    .eject_allowed_popped (eject_allowed_popped),
    .popped          (popped),
    .for_this_stop   (for_this_stop),
    .eject_kept      (eject_kept),
    .eject_popped    (eject_popped),
    .eject           (eject),
    .bounced         (bounced),
    .presented       (presented),
    .candidate_paced (candidate_paced),
    .candidate_held  (candidate_held),
    .insert_port     (insert_port),
    .port_offered    (port_offered),
    .candidate_dst   (candidate_dst),
    .candidate_data  (candidate_data),
    .insert          (insert),
    .insert_buffered (insert_buffered),
    .usable          (slot_usable),
    .token_held_here (token_held_here),
    .out_tok         (out_tok),
    .out_own         (out_own),
    .out_own_id      (out_own_id),
    .ev_inject       (ev_inject)
  );

  // RESERVATION
  stop_resv u_resv (
    .clk           (clk),
    .rst_n         (rst_n),
    .stop_id       (stop_number),
    .token_regen   (token_regen),
    .slot_tok      (ring_in[TOK_BIT]),
    .slot_own      (ring_in[OWN_BIT]),
    .slot_own_id   (ring_in[OWN_ID_LSB +: 3]),
    .bounced       (bounced),
    .presented     (presented),
    .insert        (insert),
    .insert_buffered (insert_buffered),
    .token_held_here (token_held_here),
    .out_tok       (out_tok),
    .out_own       (out_own),
    .out_own_id    (out_own_id),
    .ev_wait       (ev_wait),
    .ev_token_held (ev_token_held)
  );

  // ORDER
  logic free_any;
  logic free_both;

  stop_order u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_src      (ring_in[SRC_LSB +: 3]),
    .for_this_stop (for_this_stop),
    .eject         (eject),
    .free_any      (free_any),
    .free_both     (free_both),
    .eject_allowed (eject_allowed),
    .eject_allowed_popped (eject_allowed_popped),
    .ev_bounce     (ev_bounce),
    .ev_bouncing   (ev_bouncing)
  );

  // EJECTION
  stop_eject u_eject (
    .clk             (clk),
    .entry_clk       (entry_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stop_id         (stop_number),
    .ring_in         (ring_in),
    .eject_kept      (eject_kept),
    .eject_popped    (eject_popped),
    .free_any        (free_any),
    .free_both       (free_both),
    .popped          (popped),
    .two_held_next   (eject_two_held),
    .agent_out_valid (agent_out_valid),
    .agent_out_ready (agent_out_ready),
    .agent_out_data  (agent_out_data),
    .ev_eject        (ev_eject),
    .ev_parity_err   (ev_parity_err),
    .ev_slow         (ev_slow)
  );

endmodule
