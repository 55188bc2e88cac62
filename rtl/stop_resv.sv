// Reservation state, token register and wait counter of the stop.
module stop_resv
  import ring_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] stop_id,
  input  logic       token_regen,

  // SLOT ON RING_IN
  input  logic       slot_tok,
  input  logic       slot_own,
  input  logic [2:0] slot_own_id,
  input  logic       bounced,           // a flit for this stop stays on the ring

  // CANDIDATE
  input  logic       presented,
  input  logic       insert,
  input  logic       insert_buffered,   // insert of a presented candidate

  // SLOT ON RING_OUT
  output logic       token_held_here,   // own claimed token in the token register
  output logic       out_tok,
  output logic       out_own,
  output logic [2:0] out_own_id,

  output logic       ev_wait,
  output logic       ev_token_held      // valid flag of the token register
);

  // TOKEN AT THIS STOP
  // The token register holds only claimed tokens, and never at the same
  // time as a token arrives on the slot. The master issues the token into a
  // slot that passes every stop in even cycles, and a token leaves the
  // register only in an even cycle, so it keeps that parity: a claimant's
  // reserved slot, and the flit that it puts there, are in even cycles like
  // every paced flit. In an odd cycle the register keeps its token unseen.
  // Bounced flits for a paced stop travel in the even slots only, so after
  // 15 cycles in the register the token may leave in an odd cycle too, and
  // a stalled agent cannot trap it while empty slots pass.
  logic       cycle_odd;                // counted from the end of reset, as the pacing
  logic [3:0] held_cycles;
  logic       held_long;
  logic       held_live;                // the register's token, seen in this cycle
  logic       held_wait;                // the register's token, kept through an odd cycle
  logic [2:0] held_own_id;
  logic       token_present;
  logic       token_own;
  logic [2:0] token_own_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= ~cycle_odd;
    end
  end

  assign held_long = held_cycles == 4'd15;
  assign held_live = ev_token_held & (~cycle_odd | held_long);
  assign held_wait = ev_token_held & cycle_odd & ~held_long;

  assign token_present   = held_live | slot_tok;
  assign token_held_here = held_live & (held_own_id == stop_id);
  assign token_own     = held_live | slot_own;
  assign token_own_id  = held_live ? held_own_id : slot_own_id;

  // CLAIM STATE
  logic claim_held;
  logic claim_cancelled;
  logic held_now;
  logic cancelled_now;
  logic mine;
  logic stale;
  logic own_token;
  logic release_token;
  logic claim_now;
  logic wait_full;
  logic own_after;

  assign held_now      = claim_held & ~token_regen;
  assign cancelled_now = claim_cancelled & ~token_regen;

  assign mine      = token_present & token_own & (token_own_id == stop_id);
  assign own_token = mine & held_now;

  // Rules 7 and 8: an own token seen after a cancel, or with no claim at all,
  // is freed.
  assign stale = mine & ~held_now;

  // The claimant frees its token when it inserts, or when it has nothing to send.
  // A flow-through insert comes only without a presented candidate, so the
  // token fields take insert_buffered and stay clear of agent_in.
  assign release_token = own_token & (insert_buffered | ~presented);

  assign claim_now = ~token_regen & ~held_now & ~cancelled_now & presented & ~insert_buffered
                   & wait_full & token_present & ~token_own;

  assign own_after = (token_own & ~stale & ~release_token) | claim_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_held      <= 1'b0;
      claim_cancelled <= 1'b0;
    end else begin
      claim_held      <= claim_now | (held_now & ~insert & ~release_token);
      claim_cancelled <= (held_now & insert & ~own_token) | (cancelled_now & ~stale);
    end
  end

  // TOKEN OUT
  // A claimed token whose flit bounces here waits in the token register for
  // the next slot in an even cycle that does not bounce.
  logic to_register;

  assign to_register = (token_present & own_after & bounced) | held_wait;

  assign out_tok    = token_present & ~to_register;
  assign out_own    = own_after & ~bounced;
  assign out_own_id = claim_now ? stop_id : token_own_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_token_held <= 1'b0;
      held_cycles   <= '0;
    end else begin
      ev_token_held <= to_register;
      held_cycles   <= (ev_token_held & to_register) ? held_cycles + {3'd0, ~held_long} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    held_own_id <= held_wait ? held_own_id : out_own_id;
  end

  // WAIT COUNTER
  // Counts the cycles in a row in which a candidate waits, up to one lap. A
  // cycle without a candidate ends the run.
  logic [4:0] wait_cycles;
  logic       counting;

  assign wait_full = wait_cycles[4];
  assign counting  = presented & ~wait_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      ev_wait     <= 1'b0;
    end else begin
      wait_cycles <= (insert | ~presented) ? 5'd0 : wait_cycles + 5'(counting);
      ev_wait     <= presented & ~insert_buffered;
    end
  end

endmodule
