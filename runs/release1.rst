Release run of release 1.0: run release1
=========================================

``signoff run signoff/vyatka_dfu.toml --release -j 8`` ran with its own
output folder on the build of run signoff3, from the clean clone of commit
8315218, with the figures that run signoff3 recorded. It
took 43 minutes and gave SIGNOFF PASS. No release bar failed, and
signoff/pending was empty.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  crossings    6 of 6 items passed, 553 s
   PASS  lvs          7 of 7 items passed, 913 s
   PASS  electrical   13 of 13 items passed, 1183 s
   PASS  parasitics   3 of 3 items passed, 1183 s
   PASS  slack        36 of 36 items passed, 1186 s
   PASS  corners      11 of 11 items passed, 1186 s
   PASS  macros       11 of 11 items passed, 1229 s
   PASS  power        4 of 4 items passed, 1540 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  ir           2 of 2 items passed, 2084 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  exceptions   3 of 3 items passed, 2324 s
   PASS  constrained  19 of 19 items passed, 2324 s
   PASS  clocks       16 of 16 items passed, 2325 s
   PASS  sdc          23 of 23 items passed, 2325 s
   PASS  mutants      2 of 2 items passed, 2382 s
   PASS  rtl          7 of 7 items passed, 2439 s
   PASS  routing      6 of 6 items passed, 2563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vyatka_dfu: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutant check counts the main testbench alone. It caught 30
of 30 mutants and 18 of 20 in control logic (bars 85% and 70%), and named
mutants 97 and 106 as the survivors, which the state bench catches outside a
release (run signoff3). Coverage by the main testbench alone is 98.0% of
lines and 96.6% of branches. The record check compared the 15 figures of
runs/signoff.csv and found each within its 2%. The DRC deck ran on the same
124 of the die's 616 windows as in run signoff3, with no judged marker.

The hand-off set's manifest, as ``make views`` wrote it in that clone:

.. code-block:: text

   commit 8315218858c7e8c3a11539044037823ab4af11ba clean
   
   file	bytes	sha256
   vyatka_dfu.gds	199871048	80a2740105ec2d1f4f8810b4d1ffc6b107e412aeacc419c1e4bdbdc45e551561
   vyatka_dfu.v	26093960	12ce42d2185f105f0ca9544984e09e5eedb9a03d7f81ec2aaaeb4f9b227505f4
   vyatka_dfu.spef	157566573	ed2556cab87fc260fba5cb27ec6a1a487141b4820662deb2921624dca30e941f
   vyatka_dfu.lef	40910	be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib	570364	bdf2c4103da7c720754c4d476e3c5e303dd11e999349403fab3a24e46f58225e
   vyatka_dfu_ff.lib	572558	0d641e4d8f8405e6dfd1fb54e823b9fad2450a7a6771811defea71f38b2450b9
   vyatka_dfu_func.sdc	102075	fc8b8e8c6d7106c09ae37f8a70a6c5db5768ce2e2945c15cdd20a161c5739b01
   vyatka_dfu_shift.sdc	101818	ec2416f4657c958a6675fefef48936b9825a2a7958e8a27ee9882480c8fba21b
