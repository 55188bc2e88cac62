Protocol models
===============

``make model`` on the model files of the commit that adds this record
(parent ``2572373``), rumur with 4 threads and a 300 s time-out for each
run. The run shared the machine with placement and simulation jobs, so the
timings are not those of a quiet machine.

==============================  =======  ===========  ==========================================
Run                             Time     States       Verdict
==============================  =======  ===========  ==========================================
slots_safety                    240 s    908,392      pass
slots_bounces                   40 s     246,193      pass
slots_starvation                214 s    1,013,788    pass
slots_no_hold                   97 s     758,213      fails as expected: tracker of WATCH_STOP
                                                      busy for BUSY_LIMIT cycles
slots_no_source_order           112 s    655,660      fails as expected: flit delivered ahead
                                                      of an older flit of its pair
slots_token_leaves_full_slot    137 s    693,418      fails as expected: queue head of
                                                      WATCH_STOP waits STARVE_LIMIT cycles
slots_no_held_report            28 s     207,226      fails as expected: token regenerated
                                                      while the old one is on the ring
pipeline                        8 s      125,340      pass
pipeline_hold_one_flop          5 s      81,532       pass
pipeline_regen_same_cycle       8 s      125,310      pass
pipeline_late_held_report       0 s      2,345        fails as expected
pipeline_late_regen_pulse       1 s      6,341        fails as expected
pipeline_short_loss_count       1 s      2,290        fails as expected
pipeline_no_hold                34 s     645,122      fails as expected
pipeline_pop_in_free_count      0 s      10,334       fails as expected
==============================  =======  ===========  ==========================================

Every run ends within the time-out, and each variant fails with the error
of the rule that it removes (the target matches the error text, so a
variant that fails for another reason is a miss).

Changes from the first record:

- The progress run was split in two, so that each stays under five
  minutes. ``slots_bounces`` keeps every other agent ready and checks that
  the tracker of the watched stop empties within 12 cycles.
  ``slots_starvation`` keeps the watched stop's own agent ready, allows four
  flits of one pair in flight and checks that its queue head is served
  within 48 cycles. The token drop in that run is applied to a token
  claimed by the watched stop.
- The source rank of a tracker entry is lowered only for entries ranked
  behind the flit that left. The earlier update lowered every entry of the
  source, which overflowed the rank in ``slots_no_source_order`` before the
  order error could show.
- The variant without the last free entry for the oldest bounced flit was
  dropped. In the first record it ran into the time-out without an error,
  which leaves it undecided, so the models do not show that rule to be
  needed. The RTL keeps the rule, and the order run of the testbench covers
  it.
