// Skid buffer on agent_in with destination decode, parity generation and queue write requests.
module stop_inject
  import ring_pkg::*;
#(
  parameter int QUEUES = STOPS - 1,
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             stop_id,
  input  logic                   parity_inject,

  // AGENT
  input  logic                   agent_in_valid,
  output logic                   agent_in_ready,
  input  logic [SLOT_WIDTH-1:0]  agent_in_data,

  // QUEUES
  input  logic                   head_written,    // the head is written or bypassed this cycle
  input  logic [QUEUES-1:0]      queue_space,     // the queue can take a write next cycle
  input  logic                   candidate_port,  // the transfer is offered to the slot, from registers
  input  logic [STOPS-1:0]       port_open,       // destinations that it may flow through to
  input  logic                   slot_usable,     // the slot on ring_in can take a flit
  output logic [QUEUES-1:0]      write_request,
  output logic [QUEUES-1:0]      head_queue,      // queue of the head, one-hot
  output logic [ENTRY_WIDTH-1:0] head_data,
  output logic                   filled_next,     // the buffer holds a flit next cycle
  output logic                   head_valid,      // the buffer holds a flit, from a register
  output logic                   port_offered,    // a transfer is offered and its slot is usable
  output logic                   port_taken,      // the transfer flows through into the ring stage
  output logic [2:0]             port_dst,
  output logic [ENTRY_WIDTH-1:0] port_data,       // this cycle's transfer with its parity
  output logic [QUEUES-1:0]      queue_wanted     // queues that the buffer or the port holds a flit for
);

  // DECODE AND PARITY
  // Queue q holds the flits for stop stop_id + q + 1. A flit for this stop
  // matches no queue.
  logic [2:0]           incoming_dst;
  logic [QUEUES-1:0]    incoming_queue;
  logic                 inject_pending;
  logic [PAR_WIDTH-1:0] lane_parity;
  logic [PAR_WIDTH-1:0] incoming_parity;

  assign incoming_dst = agent_in_data[DST_LSB +: 3];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      incoming_queue[queue] = incoming_dst == stop_id + 3'(queue + 1);
    end
  end

  always_comb begin
    for (int lane = 0; lane < PAR_WIDTH; lane++) begin
      lane_parity[lane] = ^agent_in_data[64 * lane +: 64];
    end
  end

  // A requested parity error inverts par[0] of the next accepted flit.
  assign incoming_parity = lane_parity ^ {{(PAR_WIDTH-1){1'b0}}, inject_pending};

  // HANDSHAKE
  // A flit enters the buffer unless it is inserted straight from the port
  // (flow-through injection, in the arbiter), and a flit for this stop is
  // dropped once it is the head. This keeps the destination compare out of
  // ready.
  logic accepted;
  logic spare_valid;
  logic head_dropped;
  logic head_leaving;
  logic head_load;
  logic head_load_offered;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign accepted     = agent_in_valid & agent_in_ready;
  assign head_dropped = head_valid & ~|head_queue;
  assign head_leaving = head_written | head_dropped;

  // A flit goes straight to the head when the head is free or leaves, and
  // to the spare entry otherwise. The spare moves up when the head leaves.
  // ready is registered, so a flit is never accepted while both are full.
  // The flow-through insert is offered only while the buffer is empty, so a
  // transfer that it takes loads neither entry and leaves no next head.
  // port_taken comes late from the slot decision and enters at the last gate.
  assign head_load_offered = (accepted & (~head_valid | head_leaving)) | (head_leaving & spare_valid);
  assign head_load         = head_load_offered & ~port_taken;
  assign spare_load        = accepted & head_valid & ~head_leaving;

  assign head_valid_next  = head_load | (head_valid & ~head_leaving);
  assign spare_valid_next = spare_load | (spare_valid & ~head_leaving);
  assign filled_next      = head_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      spare_valid    <= 1'b0;
      agent_in_ready <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      head_valid     <= head_valid_next;
      spare_valid    <= spare_valid_next;
      agent_in_ready <= ~(head_valid_next & spare_valid_next);
      inject_pending <= (inject_pending & ~accepted) | parity_inject;
    end
  end

  // FLOW-THROUGH CANDIDATE
  // agent_in arrives 420 ps after the clock, and these feed two clock gate
  // enables that sit early in the tree, so the test is made here in one
  // module, with the destination's multiplexer last.
  assign port_offered = candidate_port & accepted & slot_usable;
  assign port_taken   = port_offered & port_open[incoming_dst];
  assign port_dst     = incoming_dst;
  assign port_data     = {incoming_parity, agent_in_data[PAYLOAD_WIDTH-1:0]};

  // SKID ENTRIES
  // The head drives the queues and the bypass without a read multiplexer.
  logic                   head_clk;
  logic                   spare_clk;
  logic [ENTRY_WIDTH-1:0] spare_data;
  logic [QUEUES-1:0]      spare_queue;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : port_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data  <= port_data;
    spare_queue <= incoming_queue;
  end

  // NEXT HEAD
  logic [QUEUES-1:0] next_head;          // queue of next cycle's head, one-hot
  logic [QUEUES-1:0] next_head_offered;  // the same unless the transfer flows through

  always_comb begin
    if (head_load_offered) begin
      next_head_offered = spare_valid ? spare_queue : incoming_queue;
    end else begin
      next_head_offered = head_queue & {QUEUES{~head_leaving}};
    end
  end

  assign next_head     = next_head_offered & {QUEUES{~port_taken}};
  assign write_request = next_head_offered & queue_space & {QUEUES{~port_taken}};

  // Queues that a flit in the buffer or at the port may be for. A queue's
  // control can change only for these, when written or when popped. A flit
  // at the port opens every queue, because the destination decode arrives
  // too late for the gate enables.
  assign queue_wanted = {QUEUES{accepted}}
                      | ({QUEUES{spare_valid}} & spare_queue)
                      | head_queue;

  // The head's queue has its own register with a reset, because the
  // arbiter checks it within the slot decision. It is zero while the
  // buffer is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_queue <= '0;
    end else begin
      head_queue <= next_head;
    end
  end

endmodule
