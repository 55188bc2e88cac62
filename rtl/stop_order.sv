// Bounce tracker that keeps the order of each source's flits at this stop.
module stop_order
  import ring_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // SLOT ON RING_IN
  input  logic [2:0] slot_src,
  input  logic       for_this_stop,    // valid flit with dst equal to this stop
  input  logic       eject,

  // EJECTION BUFFER
  input  logic       free_any,         // from registers
  input  logic       free_both,

  output logic       eject_allowed,    // on the registered count
  output logic       eject_allowed_popped,  // if the head is taken this cycle
  output logic       ev_bounce,
  output logic       ev_bouncing       // the tracker holds an entry
);

  localparam int ENTRIES = LAP_CYCLES;

  logic [ENTRIES-1:0] entry_valid;

  // SLOT POSITION
  // A bounced flit comes back after exactly one lap, so a counter of the lap
  // finds its entry again. An empty tracker may start its lap at any
  // position, so the counter and the lookahead run only while an entry is
  // held or a flit for this stop arrives. The lookahead valid flag is 0
  // whenever this gate is shut.
  logic       position_clk;
  logic [3:0] position;
  logic [3:0] next_position;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    ((|entry_valid) | for_this_stop | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  assign next_position = position + 4'd1;

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= next_position;
    end
  end

  // LOOKAHEAD OF THIS SLOT'S ENTRY
  logic       ahead_valid;
  logic [2:0] ahead_src;
  logic       ahead_src_first;             // src_rank is 0
  logic [3:0] ahead_age_rank;

  // DECISION
  // Once the oldest bounced flit has bounced a second time, the last free
  // ejection entry is kept for it. Until then any flit that keeps its
  // source's order may take it, so that one bounce does not make every
  // later flit bounce while the agent drains.
  // Every term but the source of the slot on ring_in is a register, so the
  // fresh test is reduced to one bit per source before that source selects.
  logic [STOPS-1:0] source_clear;       // no bounced flit from the source
  logic [STOPS-1:0] fresh_allowed;
  logic [STOPS-1:0] fresh_allowed_popped;
  logic             oldest_retried;
  logic             keep_last;
  logic             keep_last_popped;
  logic             returning_allowed;
  logic             returning_allowed_popped;
  logic             fresh_here;            // a fresh flit for this stop
  logic             bounce_fresh;

  assign keep_last         = ~free_both & oldest_retried;
  assign fresh_allowed     = source_clear & {STOPS{free_any & ~keep_last}};
  assign returning_allowed = ahead_src_first & free_any & (~keep_last | (ahead_age_rank == 4'd0));
  assign eject_allowed     = ahead_valid ? returning_allowed : fresh_allowed[slot_src];

  // With the head taken this cycle one entry is free, and both are when the
  // spare is empty.
  assign keep_last_popped         = ~free_any & oldest_retried;
  assign fresh_allowed_popped     = source_clear & {STOPS{~keep_last_popped}};
  assign returning_allowed_popped = ahead_src_first & (~keep_last_popped | (ahead_age_rank == 4'd0));
  assign eject_allowed_popped     = ahead_valid ? returning_allowed_popped : fresh_allowed_popped[slot_src];

  assign fresh_here   = for_this_stop & ~ahead_valid;
  assign bounce_fresh = fresh_here & ~eject;

  // TRACKER GATE
  // Entries, ranks and counts change only when a flit bounces or a returning
  // flit is ejected, so they are clocked only then and in reset. The enable
  // takes the bounce on the registered count, which covers every bounce and
  // stays clear of agent_out_ready.
  logic tracker_clk;

  clock_gate u_tracker_gate (
    .clk       (clk),
    .enable    ((fresh_here & ~eject_allowed) | ahead_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  // RANK COUNTERS
  // Counts wrap at 16, which only happens with every entry in use, when no
  // fresh flit can arrive to read them. Here and below, each update is
  // formed for both outcomes of the ejection test and selected by eject
  // last, since eject follows agent_out_ready late in the cycle. The
  // selects are instances of order_select, a module of their own, because
  // synthesis merged kept nets back into one adder behind eject.
  logic [STOPS-1:0][3:0] source_count;
  logic [STOPS-1:0][3:0] source_count_bounced;
  logic [STOPS-1:0][3:0] source_count_ejected;
  logic [STOPS-1:0][3:0] source_count_next;
  logic [3:0]            total_count;
  logic [3:0]            total_count_bounced;
  logic [3:0]            total_count_ejected;
  logic [3:0]            total_count_next;

  always_comb begin
    for (int source = 0; source < STOPS; source++) begin
      source_count_bounced[source] = source_count[source] + 4'(fresh_here & (slot_src == 3'(source)));
      source_count_ejected[source] = source_count[source] - 4'(ahead_valid & (ahead_src == 3'(source)));
    end
  end

  assign total_count_bounced = total_count + 4'(fresh_here);
  assign total_count_ejected = total_count - 4'(ahead_valid);

  order_select #(.WIDTH (STOPS * 4)) u_source_count_select (
    .eject    (eject),
    .ejected  (source_count_ejected),
    .bounced  (source_count_bounced),
    .selected (source_count_next)
  );

  order_select #(.WIDTH (4)) u_total_count_select (
    .eject    (eject),
    .ejected  (total_count_ejected),
    .bounced  (total_count_bounced),
    .selected (total_count_next)
  );

  always_ff @(posedge tracker_clk) begin
    if (!rst_n) begin
      source_count <= '0;
      total_count  <= '0;
    end else begin
      source_count <= source_count_next;
      total_count  <= total_count_next;
    end
  end

  always_comb begin
    for (int source = 0; source < STOPS; source++) begin
      source_clear[source] = source_count[source] == 4'd0;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0]      entry_valid_bounced;
  logic [ENTRIES-1:0]      entry_valid_ejected;
  logic [ENTRIES-1:0]      entry_valid_next;
  logic [ENTRIES-1:0][2:0] entry_src;
  logic [ENTRIES-1:0][3:0] entry_src_rank;
  logic [ENTRIES-1:0][3:0] entry_age_rank;
  logic [ENTRIES-1:0]      entry_retried;    // bounced again on its return

  always_comb begin
    entry_valid_bounced = entry_valid;
    entry_valid_ejected = entry_valid;
    entry_valid_bounced[position] = entry_valid[position] | fresh_here;
    entry_valid_ejected[position] = entry_valid[position] & ~ahead_valid;
  end

  order_select #(.WIDTH (ENTRIES)) u_entry_valid_select (
    .eject    (eject),
    .ejected  (entry_valid_ejected),
    .bounced  (entry_valid_bounced),
    .selected (entry_valid_next)
  );

  always_ff @(posedge tracker_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  logic bouncing_next;

  order_select #(.WIDTH (1)) u_bouncing_select (
    .eject    (eject),
    .ejected  (|entry_valid_ejected),
    .bounced  (|entry_valid_bounced),
    .selected (bouncing_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bouncing <= 1'b0;
      ev_bounce   <= 1'b0;
    end else begin
      ev_bouncing <= bouncing_next;
      ev_bounce   <= for_this_stop & ~eject;
    end
  end

  // When a returning flit leaves, the younger flits of its source and the
  // younger bounced flits move up one rank.
  logic [ENTRIES-1:0][3:0] src_rank_ejected;
  logic [ENTRIES-1:0][3:0] age_rank_ejected;
  logic [ENTRIES-1:0][3:0] src_rank_next;
  logic [ENTRIES-1:0][3:0] age_rank_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      src_rank_ejected[entry] = entry_src_rank[entry] - 4'(ahead_valid & (entry_src[entry] == ahead_src));
      age_rank_ejected[entry] = entry_age_rank[entry] - 4'(ahead_valid & (entry_age_rank[entry] > ahead_age_rank));
    end
  end

  order_select #(.WIDTH (ENTRIES * 4)) u_src_rank_select (
    .eject    (eject),
    .ejected  (src_rank_ejected),
    .bounced  (entry_src_rank),
    .selected (src_rank_next)
  );

  order_select #(.WIDTH (ENTRIES * 4)) u_age_rank_select (
    .eject    (eject),
    .ejected  (age_rank_ejected),
    .bounced  (entry_age_rank),
    .selected (age_rank_next)
  );

  always_ff @(posedge tracker_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (bounce_fresh & (position == 4'(entry))) begin
        entry_src[entry]      <= slot_src;
        entry_src_rank[entry] <= source_count[slot_src];
        entry_age_rank[entry] <= total_count;
        entry_retried[entry]  <= 1'b0;
      end else begin
        entry_src_rank[entry] <= src_rank_next[entry];
        entry_age_rank[entry] <= age_rank_next[entry];
        entry_retried[entry]  <= entry_retried[entry] | (~eject & ahead_valid & (position == 4'(entry)));
      end
    end
  end

  always_comb begin
    oldest_retried = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_retried = oldest_retried | (entry_valid[entry] & entry_retried[entry] & (entry_age_rank[entry] == 4'd0));
    end
  end

  // NEXT LOOKAHEAD
  // The next slot's entry is never the one written this cycle, so only the
  // rank updates of this cycle apply to it.
  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= entry_valid[next_position];
    end
  end

  logic       next_first_ejected;
  logic       next_first_bounced;
  logic [3:0] next_age_ejected;
  logic [3:0] next_age_bounced;
  logic [4:0] next_ahead;

  assign next_first_ejected = src_rank_ejected[next_position] == 4'd0;
  assign next_first_bounced = entry_src_rank[next_position] == 4'd0;
  assign next_age_ejected   = age_rank_ejected[next_position];
  assign next_age_bounced   = entry_age_rank[next_position];

  order_select #(.WIDTH (5)) u_ahead_select (
    .eject    (eject),
    .ejected  ({next_first_ejected, next_age_ejected}),
    .bounced  ({next_first_bounced, next_age_bounced}),
    .selected (next_ahead)
  );

  always_ff @(posedge position_clk) begin
    ahead_src       <= entry_src[next_position];
    ahead_src_first <= next_ahead[4];
    ahead_age_rank  <= next_ahead[3:0];
  end

endmodule

// Tracker update chosen by the ejection outcome.
module order_select #(
  parameter int WIDTH = 1
) (
  input  logic             eject,
  input  logic [WIDTH-1:0] ejected,
  input  logic [WIDTH-1:0] bounced,
  output logic [WIDTH-1:0] selected
);

  assign selected = eject ? ejected : bounced;

endmodule
