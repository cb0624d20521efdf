Release run of release 1.1: run release2
========================================

``signoff run signoff/vyatka_dfu-power.toml --release -j 8`` ran with its own
output folder on the build of run signoff4, from the clean clone of commit
9be1b4d, with the figures that run signoff4 recorded. It took 48 minutes,
beside DRC draws of run drcdraws3, and gave SIGNOFF PASS. No release bar
failed, and signoff/pending was empty.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 447 s
   PASS  slack        36 of 36 items passed, 1108 s
   PASS  power        4 of 4 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 2698 s
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2817 s
         note: survivor 97 (control): apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 106 (control): solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: power_mw=62.97 setup_slack_ns=0.017981 hold_slack_ns=0.002094
   SIGNOFF PASS vyatka_dfu-power: 31 passed; not applicable: antenna, levels, faults

At a release the mutant check counts the main testbench alone. It catches 30
of 30 mutants and 18 of 20 in control logic, against bars of 85% and 70%. The
two survivors are mutants 97 and 106 of release 1.0, which the state bench
catches in the runs without ``--release`` (specification, section
Verification). The draw of mutants and DRC windows is the default one, the
same as in run signoff4.
