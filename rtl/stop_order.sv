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
  logic             bounce_fresh;
  logic             bounce_returning;
  logic             eject_returning;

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

  assign bounce_fresh     = for_this_stop & ~ahead_valid & ~eject;
  assign bounce_returning = ahead_valid & ~eject;
  assign eject_returning  = ahead_valid & eject;

  // TRACKER GATE
  // Entries, ranks and counts change only when a flit bounces or a returning
  // flit is ejected, so they are clocked only then and in reset. The enable
  // takes the bounce on the registered count, which covers every bounce and
  // stays clear of agent_out_ready.
  logic tracker_clk;

  clock_gate u_tracker_gate (
    .clk       (clk),
    .enable    ((for_this_stop & ~ahead_valid & ~eject_allowed) | ahead_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  // RANK COUNTERS
  // Counts wrap at 16, which only happens with every entry in use, when no
  // fresh flit can arrive to read them.
  logic [STOPS-1:0][3:0] source_count;
  logic [3:0]            total_count;

  always_ff @(posedge tracker_clk) begin
    if (!rst_n) begin
      source_count <= '0;
      total_count  <= '0;
    end else begin
      for (int source = 0; source < STOPS; source++) begin
        source_count[source] <= source_count[source]
                              + 4'(bounce_fresh & (slot_src == 3'(source)))
                              - 4'(eject_returning & (ahead_src == 3'(source)));
      end
      total_count <= total_count + 4'(bounce_fresh) - 4'(eject_returning);
    end
  end

  always_comb begin
    for (int source = 0; source < STOPS; source++) begin
      source_clear[source] = source_count[source] == 4'd0;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0]       entry_valid_next;
  logic [ENTRIES-1:0][2:0] entry_src;
  logic [ENTRIES-1:0][3:0] entry_src_rank;
  logic [ENTRIES-1:0][3:0] entry_age_rank;
  logic [ENTRIES-1:0]      entry_retried;    // bounced again on its return

  always_comb begin
    entry_valid_next = entry_valid;
    entry_valid_next[position] = bounce_fresh | (entry_valid[position] & ~eject_returning);
  end

  always_ff @(posedge tracker_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bouncing <= 1'b0;
      ev_bounce   <= 1'b0;
    end else begin
      ev_bouncing <= |entry_valid_next;
      ev_bounce   <= for_this_stop & ~eject;
    end
  end

  // When a returning flit leaves, the younger flits of its source and the
  // younger bounced flits move up one rank.
  logic [ENTRIES-1:0][3:0] src_rank_after;
  logic [ENTRIES-1:0][3:0] age_rank_after;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      src_rank_after[entry] = entry_src_rank[entry] - 4'(eject_returning & (entry_src[entry] == ahead_src));
      age_rank_after[entry] = entry_age_rank[entry] - 4'(eject_returning & (entry_age_rank[entry] > ahead_age_rank));
    end
  end

  always_ff @(posedge tracker_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (bounce_fresh & (position == 4'(entry))) begin
        entry_src[entry]      <= slot_src;
        entry_src_rank[entry] <= source_count[slot_src];
        entry_age_rank[entry] <= total_count;
        entry_retried[entry]  <= 1'b0;
      end else begin
        entry_src_rank[entry] <= src_rank_after[entry];
        entry_age_rank[entry] <= age_rank_after[entry];
        entry_retried[entry]  <= entry_retried[entry] | (bounce_returning & (position == 4'(entry)));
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

  always_ff @(posedge position_clk) begin
    ahead_src       <= entry_src[next_position];
    ahead_src_first <= src_rank_after[next_position] == 4'd0;
    ahead_age_rank  <= age_rank_after[next_position];
  end

endmodule
