Front sign-off of the second RTL freeze: run front3
===================================================

``make signoff-front`` (``signoff run --only lock,design,bench,mutants,coverage``)
ran on commit 3df2fd5's files, whose RTL is that of the second freeze
(d74d8b6), with the twelve bench runs of design.json. It took 12 minutes at
6 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 686 s
         note: survivor 97 (control): rtl/apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 106 (control): rtl/solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1

==========================  ================  ================
Figure                      signoff1          front3
==========================  ================  ================
Bench runs                  9                 12
frame_cycles, node_cycles   307,230, 48       307,230, 48
Lines, branches             97.7%, 95.8%      98.0%, 96.6%
Mutants, all / control      30 of 30, 18/20   30 of 30, 18/20
==========================  ================  ================

A first front run with the new runs failed the design check on thirteen bench
runs (at most 12), so the saturating layout now runs inside the floor run, from
a reset. In the run before the wrap run got its second part, a third control
mutant survived: band_manager.v:404, ``load_take`` inverted in the logic of
``wrap_columns``, because at two clusters the loads of row 30 always stayed
ahead of the spots. The second part, in which an aborted frame puts row 30's
loads behind the spots of pixel row 2, catches it. The two older survivors are
unchanged and cannot be seen at the ports (specification, Verification).
