Protocol models
===============

``make model`` on commit ``ce585b2``, rumur with 4 threads (8 for
``slots_progress``), a 300 s time-out for each run. The runs were made in
groups side by side, with ``MODEL_RUNS`` and ``MODEL_BUILD`` set on make's
command line, so the timings are not those of a quiet machine.

==============================  =======  ===========  ================================
Run                             Time     States       Verdict
==============================  =======  ===========  ================================
slots_safety                    233 s    908,392      pass
slots_progress                  220 s    1,573,865    pass (8 threads; timed out
                                                      at 300 s with 4 threads beside
                                                      other runs)
slots_no_hold                   300 s                 **fail**: time-out, undecided
slots_no_source_order           82 s     548,722      **fail**: fails, but on an
                                                      integer overflow of the model's
                                                      own rank update, not on the
                                                      order error that it must show
slots_no_last_entry             300 s                 **fail**: time-out, undecided
slots_token_leaves_full_slot                          not finished when recorded
slots_no_held_report                                  not finished when recorded
pipeline                        7 s      125,340      pass
pipeline_hold_one_flop          5 s      81,532       pass
pipeline_regen_same_cycle       9 s      125,310      pass
pipeline_late_held_report       0 s      3,008        fails as expected
pipeline_late_regen_pulse       0 s      6,426        fails as expected
pipeline_short_loss_count       0 s      2,868        fails as expected
pipeline_no_hold                34 s     643,703      fails as expected
pipeline_pop_in_free_count      1 s      29,322       fails as expected
==============================  =======  ===========  ================================

Both models pass with the specification's rules. What is not settled:

- ``slots_no_hold`` and ``slots_no_last_entry`` do not end within 300 s, so
  the slot model does not yet show that the destination hold and the last
  free entry are needed. The pipeline model shows the first
  (``pipeline_no_hold``).
- ``slots_no_source_order`` must fail with "flit delivered ahead of an older
  flit of its pair". Instead the model's rank arithmetic overflows first, so
  the variant shows a fault of the model rather than of the rule.
- The last two slot variants were still running when this record was
  written.
