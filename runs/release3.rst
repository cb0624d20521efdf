Release run of release 1.2: run release3
========================================

``signoff run signoff/vyatka_dfu-spares.toml --release -j 8 --out
build/signoff/spares-release`` ran on the working build of run spares1, with
the figures that run spares1 recorded, and the configuration as committed in
c4936a2 (the capture bench no longer an extra bench). It took 41 minutes and gave
SIGNOFF PASS. No release bar failed, and signoff/pending was empty.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  slack        36 of 36 items passed, 1135 s
   PASS  power        4 of 4 items passed, 1625 s
   PASS  rtl          7 of 7 items passed, 2038 s
   PASS  drc          3 of 3 items passed, 2315 s
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2397 s
         note: survivor 97 (control): apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 106 (control): solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: power_mw=62.971 setup_slack_ns=0.017981 hold_slack_ns=0.002095
   SIGNOFF PASS vyatka_dfu-spares: 31 passed; not applicable: antenna, levels, faults

At a release the mutant check counts the main testbench alone: 30 of 30
mutants and 18 of 20 in control logic, against bars of 85% and 70%. The two
survivors are mutants 97 and 106 of release 1.0, which the state bench catches
in the runs without ``--release`` (specification, section Verification), as
in run release2. The rebuilt check held all seven committed views of
``views/spares`` to the build, the three new models among them.

Release 1.2's hand-off set, rebuilt from its final database by ``make
spares-views`` (``build/spares/views/manifest.txt``; the manifest names the
commit before the spare stage landed, as modified, since it was written from
the working tree):

.. code-block:: text

   vyatka_dfu.gds            200448828  90105960f9a7f62847b55e75a966289efbed9a322a4c4341b94d2e3507d86665
   vyatka_dfu.v               26293237  332f93a976001d7e0404407f3b3cb537fd175ffcab200cb907d725d105f01aeb
   vyatka_dfu.spef           158526360  1f07e8b0d107f89285dd13199cb3ff821405eb25e9506102feaac49738567f61
   vyatka_dfu.lef                40910  be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib            570689  03dbfdd129b9f607e61ffe409717ac7bb9092f994b2c4f0312234f1b65e681d0
   vyatka_dfu_ff.lib            572606  d2352b78ea3eeb3784bc9b103e9c9815d30b5ac44a48ec7b8ce898a7827e7f44
   vyatka_dfu_func.sdc          109859  4e71a184ab09385ec58f8b795c60d38675ba877f41a3f0eeb9a3187f461bf602
   vyatka_dfu_shift.sdc         109602  0e7d51b5538fcd46e2c359e0d8d8fe5da42a316559c697eae623adc69d680390
   vyatka_dfu_shift_ss.lib      570707  0ad3aa7cc1e207f29a71c742d8198ee72e7f8111df8664cef87c8f16313b85fc
   vyatka_dfu_shift_ff.lib      572622  17b33de9a8c9557823557990241b24fcdbafa0111e74bb6dfe4947f7a0828fa3
   vyatka_dfu_tt.lib            578962  81cbdd91758296d832f5bab39365756e89f241de86e698291f8faba0def3e382

The LEF abstract is byte for byte that of releases 1.0 and 1.1.

Not run here: the release run used the working build, not a clean checkout,
and no clean ``make signoff`` of all three releases has run on this commit
(README, section Release 1.2).
