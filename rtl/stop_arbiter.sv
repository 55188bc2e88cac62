// Round-robin choice of the next candidate among the queues, the skid buffer head and the agent_in transfer.
module stop_arbiter
  import ring_pkg::*;
#(
  parameter int QUEUES = STOPS - 1,
  parameter logic [7:0] PACE_CYCLES = 8'd255,
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             stop_id,
  input  logic [STOPS-1:0]       dst_hold,
  input  logic [STOPS-1:0]       dst_slow,

  // THIS CYCLE
  input  logic                   insert,          // the candidate was inserted
  input  logic                   insert_port,     // the transfer on agent_in flowed through
  input  logic [2:0]             inserted_dst,    // destination on ring_out, a cycle after the insert
  input  logic [QUEUES-1:0]      occupied_any,
  input  logic [QUEUES-1:0]      occupied_two,
  input  logic [QUEUES-1:0]      head_queue,      // queue of the skid head, one-hot
  input  logic                   skid_valid,      // the skid buffer holds a flit, from a register
  input  logic [2:0]             port_dst,        // destination of the transfer on agent_in

  // DATA
  input  logic [ENTRY_WIDTH-1:0] queue_head [QUEUES],
  input  logic [ENTRY_WIDTH-1:0] skid_head,
  input  logic [ENTRY_WIDTH-1:0] port_data,

  // CANDIDATE
  output logic                   choice_valid,    // a queue is chosen for next cycle
  output logic                   presented,       // a candidate from the skid buffer or a queue
  output logic                   candidate_port,  // the transfer at the port is offered, from registers
  output logic [STOPS-1:0]       port_open,       // destinations that the transfer may flow through to
  output logic                   candidate_bypass,
  output logic [2:0]             candidate_dst,
  output logic [QUEUES-1:0]      candidate_queue,
  output logic [QUEUES-1:0]      queue_select,    // registered grant, zero with the bypass
  output logic                   candidate_paced, // odd cycle and the candidate's destination paced
  output logic                   candidate_held,  // chosen while its destination was held
  output logic [ENTRY_WIDTH-1:0] candidate_data
);

  // PACING
  // For 255 cycles after a destination's hold ends, flits for it leave only
  // in even cycles. Every stop leaves reset in the same cycle and a hop is
  // two cycles, so they then reach the destination at most every other
  // cycle, whichever stops send them. Otherwise the flits held back during
  // the hold arrive one per cycle when it ends and bounce again, and an
  // agent that accepts on alternate cycles is served a few flits a lap.
  logic [2:0]       cycle_count;      // counted from the end of reset, as the pacing
  logic             cycle_odd;
  logic [7:0]       since_hold [STOPS];
  logic [STOPS-1:0] long_window;
  logic [STOPS-1:0] paced;
  logic [STOPS-1:0] tick;
  logic             pace_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
    end
  end

  assign cycle_odd = cycle_count[0];

  // The counters and the hold flags below change only during a hold, while
  // a destination is paced, and in reset, so they are clocked only then.
  clock_gate u_pace_gate (
    .clk       (clk),
    .enable    ((|dst_hold) | (|paced) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pace_clk)
  );

  // Taken from the counter alone, a cycle after the hold arrives, since
  // dst_hold comes too late for the slot decision.
  always_comb begin
    for (int stop = 0; stop < STOPS; stop++) begin
      paced[stop] = since_hold[stop] != 8'd0;
      tick[stop]  = ~long_window[stop] | (cycle_count == 3'd0);
    end
  end

  // LONG WINDOW
  // When the destination's agent is slow as its hold ends, the window is
  // counted in steps of eight cycles, since such an agent cannot take the
  // bursts that its senders send once the window ends. The steps start
  // from the end of reset, so every stop takes them in the same cycles.
  always_ff @(posedge pace_clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        since_hold[stop]  <= '0;
        long_window[stop] <= 1'b0;
      end else if (dst_hold[stop]) begin
        since_hold[stop]  <= PACE_CYCLES;
        long_window[stop] <= dst_slow[stop];
      end else if (paced[stop] & tick[stop]) begin
        since_hold[stop] <= since_hold[stop] - 8'd1;
      end
    end
  end

  // DESTINATIONS
  logic [2:0]        queue_dst [QUEUES];
  logic [QUEUES-1:0] held;
  logic [QUEUES-1:0] queue_paced;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_dst[queue]   = stop_id + 3'(queue + 1);
      held[queue]        = dst_hold[queue_dst[queue]];
      queue_paced[queue] = paced[queue_dst[queue]];
    end
  end

  // CURRENT CANDIDATE
  // With no queue chosen, the candidate is the skid head. Every queue that
  // was not held was empty when the bypass was offered, so the head's queue
  // is empty and its write is pending unless its destination was held then.
  // With no queue chosen and the skid buffer empty, the candidate is this
  // cycle's transfer on agent_in (flow-through injection). Its queue is
  // empty for the same reason and no write to it is pending, so it
  // overtakes no flit of its destination.
  logic              chosen_valid;
  logic [QUEUES-1:0] bypass_open;     // destinations not held when the bypass was offered

  assign candidate_bypass = ~chosen_valid;
  assign candidate_port   = ~chosen_valid & ~skid_valid;
  assign candidate_queue  = candidate_bypass ? head_queue : queue_select;
  assign presented        = chosen_valid | (|(head_queue & bypass_open));

  // The transfer's own test is made in the skid buffer, where agent_in
  // arrives: its destination selects a bit of port_open, the held test of
  // the bypass by destination. Its queue stays out of candidate_queue, and
  // so out of the round robin below: that queue is empty, so the choice is
  // the same as with no candidate queue.
  always_comb begin
    candidate_dst = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      candidate_dst = candidate_dst | (queue_dst[queue] & {3{candidate_queue[queue]}});
    end
    if (candidate_port) begin
      candidate_dst = port_dst;
    end
  end

  // HOLDS ALREADY SERVED
  // A stop sends one flit into each hold of a destination, the first that it
  // inserts while the hold is up, and a held candidate can take only the
  // stop's own reserved slot. The flag is kept while the hold lasts.
  // A flow-through transfer is marked a cycle late, from ring_out and the
  // hold that the bypass registered, to keep agent_in off the marks. Its
  // queue was empty, so no choice is made from it in that cycle.
  logic [QUEUES-1:0] sent_into_hold;
  logic [QUEUES-1:0] sent_now;
  logic [QUEUES-1:0] port_sent;
  logic              port_inserted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_inserted <= 1'b0;
    end else begin
      port_inserted <= insert_port;
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      port_sent[queue] = port_inserted & ~bypass_open[queue] & (inserted_dst == queue_dst[queue]);
    end
  end

  assign sent_now = (held & candidate_queue & {QUEUES{insert}}) | port_sent;

  always_ff @(posedge pace_clk) begin
    if (!rst_n) begin
      sent_into_hold <= '0;
    end else begin
      sent_into_hold <= held & (sent_into_hold | sent_now);
    end
  end

  // REQUESTS
  // Both outcomes of this cycle's slot decision are arbitrated in parallel,
  // and the decision only picks one at the end, because insert comes late.
  logic [QUEUES-1:0] occupied_if_inserted;
  logic [QUEUES-1:0] request_if_waiting;
  logic [QUEUES-1:0] request_if_inserted;
  logic [QUEUES-1:0] from_current;
  logic [QUEUES-1:0] after_current;

  assign occupied_if_inserted = (occupied_two & candidate_queue) | (occupied_any & ~candidate_queue);
  assign request_if_waiting   = occupied_any & ~(held & sent_into_hold);
  assign request_if_inserted  = occupied_if_inserted & ~(held & (sent_into_hold | candidate_queue));

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      after_current[queue] = seen;
      seen                 = seen | candidate_queue[queue];
    end
  end

  assign from_current = after_current | candidate_queue;

  // ROUND ROBIN
  function automatic logic [QUEUES-1:0] lowest(input logic [QUEUES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      lowest[queue] = bits[queue] & ~seen;
      seen          = seen | bits[queue];
    end
  endfunction

  function automatic logic [QUEUES-1:0] rotate_pick(input logic [QUEUES-1:0] request,
                                                    input logic [QUEUES-1:0] window);
    logic [QUEUES-1:0] windowed;
    windowed = request & window;
    rotate_pick = lowest((|windowed) ? windowed : request);
  endfunction

  logic [QUEUES-1:0] grant_if_waiting;
  logic [QUEUES-1:0] grant_if_inserted;
  logic [QUEUES-1:0] grant;

  // Without an insert the waiting candidate keeps its turn, held or not.
  assign grant_if_waiting  = rotate_pick(request_if_waiting, from_current);
  assign grant_if_inserted = rotate_pick(request_if_inserted, after_current);
  assign grant             = insert ? grant_if_inserted : grant_if_waiting;
  assign choice_valid      = insert ? |request_if_inserted : |request_if_waiting;

  // CHOICE
  // The bypass is offered whenever no queue is chosen, without knowing the
  // queue of next cycle's head, so that the choice never waits for agent_in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= choice_valid;
    end
  end

  // A paced candidate waits through an odd cycle, as for a busy slot, so
  // that it keeps counting towards a claim. A flow-through transfer for a
  // paced destination goes to the skid buffer in an odd cycle instead.
  assign candidate_paced = cycle_odd & (|(candidate_queue & queue_paced));

  // A chosen queue whose destination was held when it was chosen. The grant
  // is zero with the bypass, whose held flits are never presented.
  assign candidate_held = |(queue_select & ~bypass_open);

  always_ff @(posedge clk) begin
    queue_select <= grant;
    bypass_open  <= ~held;
    for (int stop = 0; stop < STOPS; stop++) begin
      port_open[stop] <= ~dst_hold[stop] & ~(paced[stop] & ~cycle_odd) & (3'(stop) != stop_id);
    end
  end

  // CANDIDATE DATA
  // Every select is a register or a gate of registers.
  always_comb begin
    candidate_data = (skid_head & {ENTRY_WIDTH{candidate_bypass & skid_valid}})
                   | (port_data & {ENTRY_WIDTH{candidate_port}});
    for (int queue = 0; queue < QUEUES; queue++) begin
      candidate_data = candidate_data | (queue_head[queue] & {ENTRY_WIDTH{queue_select[queue]}});
    end
  end

endmodule
