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
  output logic [QUEUES-1:0]      write_request,
  output logic [QUEUES-1:0]      head_queue,      // queue of the head, one-hot
  output logic [ENTRY_WIDTH-1:0] head_data,
  output logic                   filled_next      // the buffer holds a flit next cycle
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
  // Every flit enters the buffer, and a flit for this stop is dropped once it
  // is the head. This keeps the destination compare out of ready and the
  // skid gate enables.
  logic                   accepted;
  logic                   head_dropped;
  logic                   head_leaving;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             occupied;
  logic [1:0]             occupied_next;
  logic                   read_pointer_next;
  logic [ENTRY_WIDTH-1:0] entry_data  [2];
  logic [QUEUES-1:0]      entry_queue [2];

  assign accepted     = agent_in_valid & agent_in_ready;
  assign head_dropped = occupied[read_pointer] & ~|head_queue;
  assign head_leaving = head_written | head_dropped;

  assign read_pointer_next = read_pointer ^ head_leaving;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      occupied_next[entry] = (occupied[entry] & ~(head_leaving & (read_pointer == 1'(entry))))
                           | (accepted & (write_pointer == 1'(entry)));
    end
  end

  assign filled_next = |occupied_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied       <= '0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      agent_in_ready <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      occupied       <= occupied_next;
      write_pointer  <= write_pointer ^ accepted;
      read_pointer   <= read_pointer_next;
      agent_in_ready <= ~&occupied_next;
      inject_pending <= (inject_pending & ~accepted) | parity_inject;
    end
  end

  // SKID ENTRIES
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored_data;
    logic [QUEUES-1:0]      stored_queue;

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (accepted & (write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data  <= {incoming_parity, agent_in_data[PAYLOAD_WIDTH-1:0]};
      stored_queue <= incoming_queue;
    end

    assign entry_data[entry]  = stored_data;
    assign entry_queue[entry] = stored_queue;
  end

  assign head_data = entry_data[read_pointer];

  // NEXT HEAD
  // When the buffer drains this cycle, the flit arriving now is next cycle's head.
  logic              next_from_port;
  logic [QUEUES-1:0] next_head;          // queue of next cycle's head, one-hot

  assign next_from_port = accepted & (write_pointer == read_pointer_next);
  assign next_head      = next_from_port ? incoming_queue
                                         : entry_queue[read_pointer_next] & {QUEUES{occupied[read_pointer_next]}};

  assign write_request = next_head & queue_space;

  // The head's queue has its own register, because the arbiter checks it
  // within the slot decision and read_pointer is loaded by the data mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_queue <= '0;
    end else begin
      head_queue <= next_head;
    end
  end

endmodule
