Clean sign-off of both releases: run signoff4
=============================================

``make signoff`` ran from a clean clone of commit 9be1b4d, with an empty build
folder, at the flow's 6 threads and the sign-off command's 8. It rebuilt
release 1.0 from the RTL to GDS, wrote its views and ran its configuration with
``--record``, ran the project's own checks on it, then built the ECO (the
patched RTL's synthesis and the ECO stage on release 1.0's final database),
wrote the ECO's views, ran the ECO's configuration with ``--record``, the own
checks on the ECO's layout, the capture bench and the equivalence of the two
RTLs. It took 1 hour 57 minutes, with DRC draws of run drcdraws3 beside it, and
every step passed.

.. code-block:: text

   SIGNOFF PASS vyatka_dfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: power_mw=108.99 setup_slack_ns=0.018508 hold_slack_ns=0.004956
   SIGNOFF PASS vyatka_dfu-power: 30 passed; not applicable: antenna, levels, faults, record
   figures: power_mw=62.97 setup_slack_ns=0.017981 hold_slack_ns=0.002094

Both final DEFs are byte for byte those of the working build (release 1.0
``0bae5353``, the ECO ``603b0a48``, first digits of their SHA-256), so runs
final10, signoff3 and eco1 describe the layouts that this run signed off.
Release 1.0's recorded figures were written again unchanged, and the ECO's were
recorded for the first time. ``record`` is N/A in a run that records.

============================  ================  ==================
Check                         Release 1.0       ECO
============================  ================  ==================
Sign-off configuration        PASS, 47 min      PASS, 49 min
Goals                         3 of 3            4 of 4, power_mw 62.97 (at most 75)
``[frozen]``                  none              5 of 5, 0 changes
Flow check                    0 faults          0 faults
Targets                       7 of 7            7 of 7
Floorplan and final chains    0 faults          0 faults
Hold buffers by class         2,005             2,006 (1 by the ECO)
Top check, SS and FF          passed            passed
Scan shift, 16 chains         PASS              PASS
Four-state reset              PASS (RTL, gates) PASS (gates)
Equivalence                   synth and final   the two RTLs: 15 ``clk`` pins differ, all else equal
Gate wiring                                     15 of 15
Capture bench                 17 points         17 points
============================  ================  ==================

The ECO's views, written from its final database, are in the manifest below.
It names commit 9be1b4d as modified, because the first sign-off run of the
same ``make signoff`` had written runs/signoff.csv by then.

.. code-block:: text

   vyatka_dfu.gds        199908874  1ba1cce26a76fe23e2998bc9c3be36230ce8ae3e520c4e3b9ab3c1436d06807e
   vyatka_dfu.v           26097609  a20e997b7cd342895d66e173dc310f2a1644cc9dfbf2825403ac34935fecdd3b
   vyatka_dfu.spef       157597347  c6edd50fbfc0b918c3100f688dd27713c3ec52aabaa6224858ae3066cfe52150
   vyatka_dfu.lef            40910  be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib        570763  106d31c722e9aa543878e47f36043639583c65eb5bd1adecb9eb5fe1d413cf33
   vyatka_dfu_ff.lib        572717  c1ac3f7badcb428078d67d69db14296f73bf5843b36165559fa57f2839cc55b0
   vyatka_dfu_func.sdc      109859  4e71a184ab09385ec58f8b795c60d38675ba877f41a3f0eeb9a3187f461bf602
   vyatka_dfu_shift.sdc     109602  0e7d51b5538fcd46e2c359e0d8d8fe5da42a316559c697eae623adc69d680390

Not checked in this run: DRC covered 124 of the 616 windows in each
configuration's draw (run drcdraws3 has the further draws on the ECO's
layout), and the rtl check rests 573 of the ECO's 51,068 compare points on
random cycles, against 569 in release 1.0.
