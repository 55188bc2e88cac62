module ring_ref (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   in_valid,
  input logic [7:0]   in_ready,
  input logic [271:0] in_data [8],
  input logic [7:0]   out_valid,
  input logic [7:0]   out_ready,
  input logic [271:0] out_data [8]
);

  localparam int STOPS             = 8;
  localparam int LAP               = 16;
  localparam int RESET_GRACE       = 6;     // clk edges from rst_n low until the stops must be in reset
  localparam int READY_AFTER_RESET = 24;
  localparam int QUIET_CYCLES      = 40;    // idle time after which no claim or reserved slot is left
  localparam int PACE_CYCLES       = 255;   // window after a hold
  localparam int LONG_PACE_CYCLES  = 2040;  // latest end of the window after a hold that ends with the agent slow
  localparam int REFUSAL_TOP       = 11;
  localparam int SLOW_FROM         = 8;
  localparam int MAX_AGE           = 2048;
  localparam int STALL_LIMIT       = 1024;
  localparam int ERROR_LIMIT       = 30;

  // TYPES

  typedef struct packed {
    logic [255:0] payload;
    logic [3:0]   par;        // parity generated at the source
    logic [1:0]   error;      // 0 clean, 1 parity error injected, 2 either (inside a PARITY_INJECT window)
    logic         lone;
    logic [63:0]  accepted;
    logic [31:0]  id;
  } sent_t;

  typedef struct packed {
    logic [63:0]  cycle;
    logic [2:0]   peer;       // destination of an accepted flit, source of a delivered one
    logic [255:0] payload;
    logic         error;
  } log_t;

  // STATE

  longint      now = 0;
  int          errors = 0;
  bit          started = 0;
  bit          in_reset = 0;
  bit          flushed = 0;
  bit          watch_ready = 0;
  longint      reset_edge = 0;
  longint      release_edge = 0;
  bit [7:0]    ready_seen = '0;

  sent_t       sent [STOPS][STOPS][$];
  int          outstanding = 0;
  int unsigned next_id = 0;
  int          lone_id = -1;
  longint      last_activity = -1000000;

  int unsigned accepted_count [STOPS];
  int unsigned delivered_count [STOPS];
  int unsigned delivered_from [STOPS];
  int unsigned parity_count [STOPS];
  int unsigned self_count [STOPS];
  longint      bounce_limit [STOPS];
  bit [7:0]    stalled = '0;
  int unsigned delivered_total = 0;

  // PACING FROM THE PORTS
  // A flit bounces only while its ejection buffer is full, which takes a stall of the agent, or
  // behind an earlier bounce. Once no flit for the stop is left, its tracker is empty and its hold
  // ends within two cycles of the last ejection, a cycle before that flit can reach agent_out, so
  // the stop is no longer paced from PACE_CYCLES + 1 cycles after its last delivery.
  //
  // The refusal count is kept exactly, but the ports do not show the hold's last cycle, so the
  // window is taken as long when the agent was slow in any cycle of the stall episode, and its
  // latest end is taken.
  bit [7:0]    pace_open = '0;            // stalled since it was last known to be unpaced
  bit [7:0]    slow_in_episode = '0;
  longint      unpaced_from [STOPS];
  longint      last_delivery_to [STOPS];
  int          refusals [STOPS];          // the stop's count of its agent's refusal runs
  bit [7:0]    refused_before = '0;

  int          lone_latency [STOPS];     // by distance h, -1 when none measured
  int unsigned lone_count [STOPS];

  longint      last_delivery_from [STOPS];
  longint      max_gap_from [STOPS];

  bit [7:0]    window_open = '0;
  longint      window_close_after [STOPS];
  int unsigned window_total [STOPS];
  int unsigned window_hits [STOPS];

  bit [7:0]    in_waiting = '0;
  bit [7:0]    out_waiting = '0;
  bit [7:0]    out_pending = '0;
  logic [271:0] in_held [STOPS];
  logic [271:0] out_held [STOPS];
  longint      first_seen [STOPS];
  int          ready_low_run [STOPS];
  bit          age_reported = 0;

  bit          log_enable = 0;
  log_t        accept_log [STOPS][$];
  log_t        deliver_log [STOPS][$];

  initial begin
    for (int k = 0; k < STOPS; k++) begin
      accepted_count[k] = 0;
      delivered_count[k] = 0;
      delivered_from[k] = 0;
      parity_count[k] = 0;
      self_count[k] = 0;
      bounce_limit[k] = 0;
      lone_latency[k] = -1;
      lone_count[k] = 0;
      last_delivery_from[k] = -1;
      max_gap_from[k] = 0;
      unpaced_from[k] = 0;
      refusals[k] = 0;
      last_delivery_to[k] = 0;
      window_close_after[k] = 0;
      window_total[k] = 0;
      window_hits[k] = 0;
      in_held[k] = '0;
      out_held[k] = '0;
      first_seen[k] = 0;
      ready_low_run[k] = 0;
    end
  end

  // UTILITIES

  function automatic logic [3:0] parity_of(logic [255:0] payload);
    logic [3:0] par;
    for (int lane = 0; lane < 4; lane++)
      par[lane] = ^payload[64*lane +: 64];
    return par;
  endfunction

  function automatic int distance(int source, int destination);
    return (destination - source + STOPS) % STOPS;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void flush();
    for (int s = 0; s < STOPS; s++)
      for (int d = 0; d < STOPS; d++)
        sent[s][d].delete();
    for (int k = 0; k < STOPS; k++) begin
      accepted_count[k] = 0;
      delivered_count[k] = 0;
      delivered_from[k] = 0;
      parity_count[k] = 0;
      self_count[k] = 0;
      bounce_limit[k] = 0;
      last_delivery_from[k] = -1;
      window_total[k] = 0;
      window_hits[k] = 0;
      ready_low_run[k] = 0;
    end
    outstanding = 0;
    lone_id = -1;
    last_activity = -1000000;
    stalled = '0;
    pace_open = '0;
    slow_in_episode = '0;
    refused_before = '0;
    for (int k = 0; k < STOPS; k++) begin
      unpaced_from[k] = 0;
      refusals[k] = 0;
    end
    window_open = '0;
    out_waiting = '0;
    out_pending = '0;
    started = 1;
  endfunction

  // TRANSFERS

  function automatic void deliver(int k);
    logic [271:0] flit = out_data[k];
    logic [3:0]   computed = parity_of(flit[255:0]);
    logic [3:0]   carried = flit[271:268];
    int           source = int'(flit[262:260]);
    int           index = -1;
    int           owner = source;
    sent_t        entry;
    int           latency;
    int           h;

    if (flit[256] !== 1'b1)
      fail($sformatf("stop %0d delivered a flit with bit 256 (valid) clear", k));
    if (int'(flit[259:257]) != k)
      fail($sformatf("stop %0d delivered a flit with dst %0d", k, flit[259:257]));
    if (flit[267:264] != 4'b0)
      fail($sformatf("stop %0d delivered a flit with own/own_id %b, not zero", k, flit[267:264]));
    if (flit[263] !== (carried != computed))
      fail($sformatf("stop %0d: bit 263 is %b but par %h against payload parity %h", k, flit[263], carried, computed));

    for (int i = 0; i < sent[source][k].size(); i++)
      if (sent[source][k][i].payload == flit[255:0]) begin
        index = i;
        break;
      end

    if (index < 0) begin
      for (int s = 0; s < STOPS && index < 0; s++)
        for (int i = 0; i < sent[s][k].size(); i++)
          if (sent[s][k][i].payload == flit[255:0]) begin
            index = i;
            owner = s;
            break;
          end
      if (index < 0) begin
        fail($sformatf("stop %0d delivered a flit that was not sent or was already delivered (src %0d, payload %h...)",
                       k, source, flit[255:192]));
        return;
      end
      fail($sformatf("stop %0d delivered a flit from stop %0d with src %0d", k, owner, source));
    end

    if (index > 0)
      fail($sformatf("stop %0d delivered the flit from stop %0d accepted at cycle %0d ahead of %0d older flits from that stop (oldest accepted at %0d)",
                     k, owner, sent[owner][k][index].accepted, index, sent[owner][k][0].accepted));

    entry = sent[owner][k][index];
    sent[owner][k].delete(index);
    outstanding--;

    case (entry.error)
      2'd0: if (carried != entry.par)
              fail($sformatf("stop %0d: par %h, sent with %h", k, carried, entry.par));
      2'd1: if (carried != (entry.par ^ 4'b0001))
              fail($sformatf("stop %0d: par %h, expected %h with par[0] inverted", k, carried, entry.par ^ 4'b0001));
      default: begin
        if (carried == (entry.par ^ 4'b0001))
          window_hits[owner]++;
        else if (carried != entry.par)
          fail($sformatf("stop %0d: par %h, sent with %h", k, carried, entry.par));
      end
    endcase

    latency = int'(first_seen[k] - longint'(entry.accepted));
    h = distance(owner, k);
    if (entry.lone && lone_id == int'(entry.id)) begin
      if (latency != 1 + 2 * h)
        fail($sformatf("lone flit from stop %0d to stop %0d (h = %0d) took %0d cycles to agent_out_valid, expected %0d",
                       owner, k, h, latency, 1 + 2 * h));
      if (latency > lone_latency[h])
        lone_latency[h] = latency;
      lone_count[h]++;
      lone_id = -1;
    end
    if (latency - 1 - 2 * h >= LAP)
      bounce_limit[k] += (latency - 1 - 2 * h) / LAP;

    if (last_delivery_from[owner] >= 0 && now - last_delivery_from[owner] > max_gap_from[owner])
      max_gap_from[owner] = now - last_delivery_from[owner];
    last_delivery_from[owner] = now;

    delivered_count[k]++;
    last_delivery_to[k] = now;
    delivered_from[owner]++;
    delivered_total++;
    if (flit[263])
      parity_count[k]++;
    last_activity = now;
    if (log_enable)
      deliver_log[k].push_back('{cycle: now, peer: owner[2:0], payload: flit[255:0], error: flit[263]});
  endfunction

  function automatic void accept(int k);
    logic [271:0] flit = in_data[k];
    int           destination = int'(flit[259:257]);
    sent_t        entry;

    // A flit for the stop itself is dropped, but holds the skid buffer for a cycle, so the next
    // flit is not lone.
    if (destination == k) begin
      self_count[k]++;
      last_activity = now;
      return;
    end

    entry.payload = flit[255:0];
    entry.par = parity_of(flit[255:0]);
    entry.error = 2'd0;
    if (window_open[k]) begin
      entry.error = 2'd2;
      if (now >= window_close_after[k])
        window_open[k] = 1'b0;
    end
    entry.accepted = now;
    entry.id = next_id++;
    entry.lone = (outstanding == 0) && (now - last_activity >= QUIET_CYCLES) && !may_be_paced(destination, now);
    lone_id = entry.lone ? int'(entry.id) : -1;

    sent[k][destination].push_back(entry);
    outstanding++;
    accepted_count[k]++;
    last_activity = now;
    if (log_enable)
      accept_log[k].push_back('{cycle: now, peer: destination[2:0], payload: flit[255:0], error: 1'b0});
  endfunction

  // EDGE

  function automatic void step();
    bit idle_ports;

    if (!rst_n && !in_reset) begin
      in_reset = 1;
      flushed = 0;
      reset_edge = now;
    end
    if (in_reset && !flushed && (now >= reset_edge + RESET_GRACE || rst_n)) begin
      flush();
      flushed = 1;
    end
    if (rst_n && in_reset) begin
      in_reset = 0;
      release_edge = now;
      watch_ready = 1;
      ready_seen = '0;
    end

    if (!started)
      return;

    idle_ports = in_reset && flushed;
    if (idle_ports) begin
      for (int k = 0; k < STOPS; k++) begin
        if (in_ready[k])
          fail($sformatf("stop %0d: agent_in_ready is 1 while the ring is in reset", k));
        if (out_valid[k])
          fail($sformatf("stop %0d: agent_out_valid is 1 while the ring is in reset", k));
      end
    end

    if (watch_ready) begin
      ready_seen |= in_ready;
      if (now >= release_edge + READY_AFTER_RESET) begin
        watch_ready = 0;
        if (ready_seen != 8'hFF)
          fail($sformatf("agent_in_ready did not rise within %0d cycles of the end of reset (stops %b)",
                         READY_AFTER_RESET, ~ready_seen));
      end
    end

    for (int k = 0; k < STOPS; k++) begin

      // HANDSHAKE RULES
      if (in_waiting[k] && (!in_valid[k] || in_data[k] != in_held[k]))
        fail($sformatf("agent %0d changed agent_in before its transfer", k));
      in_waiting[k] = in_valid[k] && !in_ready[k];
      in_held[k] = in_data[k];

      if (out_waiting[k] && !in_reset && (!out_valid[k] || out_data[k] != out_held[k]))
        fail($sformatf("stop %0d changed agent_out before its transfer", k));
      out_waiting[k] = out_valid[k] && !out_ready[k] && !idle_ports;
      out_held[k] = out_data[k];

      if (out_valid[k] && !out_ready[k] && !idle_ports) begin
        stalled[k] = 1'b1;
        pace_open[k] = 1'b1;
        ready_low_run[k]++;
        if (ready_low_run[k] == STALL_LIMIT + 1)
          fail($sformatf("agent %0d held agent_out_ready low for more than %0d cycles", k, STALL_LIMIT));
      end else begin
        ready_low_run[k] = 0;
      end

      if (idle_ports)
        continue;

      // REFUSAL COUNT
      if (out_valid[k] && !out_ready[k]) begin
        if (!refused_before[k])
          refusals[k] = refusals[k] + 3 > REFUSAL_TOP ? REFUSAL_TOP : refusals[k] + 3;
      end else if (out_valid[k] && out_ready[k] && refusals[k] > 0) begin
        refusals[k]--;
      end
      refused_before[k] = out_valid[k] && !out_ready[k];
      if (pace_open[k] && refusals[k] >= SLOW_FROM)
        slow_in_episode[k] = 1'b1;

      // DELIVERY
      if (out_valid[k] && !out_pending[k])
        first_seen[k] = now;
      if (out_valid[k] && out_ready[k])
        deliver(k);
      out_pending[k] = out_valid[k] && !out_ready[k];
    end

    // PACING WINDOWS
    // A stall with no hold leaves an earlier window running, so the later end is kept.
    for (int k = 0; k < STOPS; k++)
      if (pace_open[k] && !out_valid[k] && flits_for(k) == 0) begin
        longint paced_until = last_delivery_to[k] + 1 + (slow_in_episode[k] ? LONG_PACE_CYCLES : PACE_CYCLES);
        pace_open[k] = 1'b0;
        slow_in_episode[k] = 1'b0;
        if (paced_until > unpaced_from[k])
          unpaced_from[k] = paced_until;
      end

    // ACCEPTANCE
    if (!idle_ports)
      for (int k = 0; k < STOPS; k++)
        if (in_valid[k] && in_ready[k])
          accept(k);

    if (now % 64 == 0 && !age_reported)
      for (int s = 0; s < STOPS; s++)
        for (int d = 0; d < STOPS; d++)
          if (sent[s][d].size() > 0 && now - longint'(sent[s][d][0].accepted) > MAX_AGE && !age_reported) begin
            age_reported = 1;
            fail($sformatf("flit from stop %0d to stop %0d accepted at cycle %0d is not delivered after %0d cycles",
                           s, d, sent[s][d][0].accepted, MAX_AGE));
          end
  endfunction

  always @(posedge clk) begin
    step();
    now = now + 1;
  end

  // BENCH INTERFACE

  function automatic int flits_for(int k);
    int count = 0;
    for (int s = 0; s < STOPS; s++)
      count += sent[s][k].size();
    return count;
  endfunction

  function automatic bit may_be_paced(int k, longint at);
    return pace_open[k] || at < unpaced_from[k];
  endfunction

  function automatic bit agent_slow(int k);
    return refusals[k] >= SLOW_FROM;
  endfunction

  function automatic void open_parity_window(int k);
    window_open[k] = 1'b1;
    window_close_after[k] = 64'h7FFF_FFFF_FFFF_FFFF;
    window_total[k]++;
  endfunction

  // The flit accepted first at or after this edge still belongs to the window, so a request
  // that reaches an idle stop is matched to the next flit that the agent sends.
  function automatic void close_parity_window(int k, longint close_after);
    window_close_after[k] = close_after;
  endfunction

  function automatic void reset_gap_statistics();
    for (int k = 0; k < STOPS; k++)
      max_gap_from[k] = 0;
  endfunction

  function automatic void clear_logs();
    for (int k = 0; k < STOPS; k++) begin
      accept_log[k].delete();
      deliver_log[k].delete();
    end
  endfunction

  function automatic int lone_total();
    int total = 0;
    for (int h = 1; h < STOPS; h++)
      total += lone_count[h];
    return total;
  endfunction

  function automatic void check_drained();
    for (int s = 0; s < STOPS; s++)
      for (int d = 0; d < STOPS; d++)
        if (sent[s][d].size() > 0)
          fail($sformatf("%0d flits from stop %0d to stop %0d were never delivered (oldest accepted at cycle %0d)",
                         sent[s][d].size(), s, d, sent[s][d][0].accepted));
    for (int k = 0; k < STOPS; k++)
      if (window_hits[k] != window_total[k])
        fail($sformatf("stop %0d: %0d PARITY_INJECT requests but %0d flits delivered with par[0] inverted",
                       k, window_total[k], window_hits[k]));
  endfunction

  // EJECTION REPLAY
  //
  // Replays the ejection rule of one stop from the first arrival of each flit and the agent's
  // ready pattern, and returns the number of bounces. Only valid when every arrival is known,
  // as the bench's ring replay gives them.

  function automatic int predict_ejection(
    input  longint   arrivals [$],          // edge of the slot decision at the destination, first pass
    input  int       sources [$],
    input  longint   ready_edges [$],
    input  longint   ready_from,
    output longint   delivered_at [$],
    output int       delivered_index [$]
  );
    bit     tracked [LAP];
    bit     retried [LAP];
    int     tracked_index [LAP];
    int     tracked_source [LAP];
    int     source_rank [LAP];
    int     age_rank [LAP];
    int     tracked_count = 0;
    int     buffer [$];
    int     remaining = arrivals.size();
    int     bounces = 0;
    longint start;

    delivered_at.delete();
    delivered_index.delete();
    if (arrivals.size() == 0)
      return 0;
    for (int slot = 0; slot < LAP; slot++) begin
      tracked[slot] = 0;
      retried[slot] = 0;
    end
    start = arrivals[0];
    foreach (arrivals[i])
      if (arrivals[i] < start)
        start = arrivals[i];

    for (longint cycle = start; remaining > 0 && cycle < start + 8000; cycle++) begin
      int  slot = int'(cycle % LAP);
      int  arriving = -1;
      bit  returning = 0;
      bit  eject = 0;
      bit  pop;
      bit  ready;
      bit  keep_last = 0;
      bit  source_clear = 1;
      int  free;

      // The ejection test counts a pop in the same cycle.
      ready = (cycle >= ready_from);
      foreach (ready_edges[i])
        if (ready_edges[i] == cycle)
          ready = 1;
      pop = ready && buffer.size() > 0;
      free = 2 - buffer.size() + int'(pop);

      if (tracked[slot]) begin
        arriving = tracked_index[slot];
        returning = 1;
      end
      foreach (arrivals[i])
        if (arrivals[i] == cycle) begin
          if (arriving >= 0)
            fail($sformatf("ejection replay: two flits in the slot at cycle %0d", cycle));
          arriving = i;
        end

      // The last free entry is kept for the oldest bounced flit once it has bounced again.
      for (int other = 0; other < LAP; other++)
        if (tracked[other]) begin
          if (retried[other] && age_rank[other] == 0 && free < 2)
            keep_last = 1;
          if (arriving >= 0 && tracked_source[other] == sources[arriving])
            source_clear = 0;
        end

      if (arriving >= 0 && !returning) begin
        if (source_clear && free >= 1 && !keep_last) begin
          eject = 1;
        end else begin
          tracked[slot] = 1;
          retried[slot] = 0;
          tracked_index[slot] = arriving;
          tracked_source[slot] = sources[arriving];
          source_rank[slot] = 0;
          for (int other = 0; other < LAP; other++)
            if (other != slot && tracked[other] && tracked_source[other] == tracked_source[slot])
              source_rank[slot]++;
          age_rank[slot] = tracked_count;
          tracked_count++;
          bounces++;
        end
      end else if (returning) begin
        if (source_rank[slot] == 0 && free >= 1 && (!keep_last || age_rank[slot] == 0)) begin
          eject = 1;
          tracked[slot] = 0;
          tracked_count--;
          for (int other = 0; other < LAP; other++)
            if (tracked[other]) begin
              if (tracked_source[other] == tracked_source[slot])
                source_rank[other]--;
              if (age_rank[other] > age_rank[slot])
                age_rank[other]--;
            end
        end else begin
          retried[slot] = 1;
          bounces++;
        end
      end

      if (pop) begin
        delivered_at.push_back(cycle);
        delivered_index.push_back(buffer.pop_front());
        remaining--;
      end
      if (eject)
        buffer.push_back(arriving);
    end
    return bounces;
  endfunction

endmodule
