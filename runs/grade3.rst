Release 2.1 layout and sign-off: run grade3
===========================================

Release 2.1 is the 1.3 GHz speed grade with the frame fixes of
``eco/frame_fixes.patch`` (run frames1). Its layout was made anew from
synthesis by the grade's stages as they stood for release 2.0 (``make
g13-final`` at commit 4d5ca05, 13:50 to 13:59 on the working build, after
releases 1.0 to 1.3 had been rebuilt for the drop-in reference with final DEFs
byte for byte those of run signoff6). No stage script changed, and no ECO stage
was needed: the final stage ended at +11.5 ps of setup at SS and +5.2 ps of
hold at FF.

=================  ==========  ==========
Stage              Setup, SS   Hold
=================  ==========  ==========
Placement          +19.7 ps    +2.7 ps
Clock tree         +1.8 ps     +2.3 ps
Global route       -10.1 ps    -1.8 ps
Detailed route     +9.6 ps     +5.1 ps
Final              +11.5 ps    +5.2 ps (FF)
=================  ==========  ==========

Sign-off
--------

``make g13-signoff-full`` ran ``signoff run signoff/vyatka_dfu-1g3.toml -j 8
--record --out build/signoff/1g3`` from 14:00:47 to 15:03:34 (63 minutes). The
machine's memory in use peaked at 37.6 GB (sampled every 5 s), with the grade's
own checks and benches running beside it one at a time.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline: 0 changes
   PASS  equiv        6 of 6 items passed        16512 of 16512 registers' next states
   PASS  ir           2 of 2 items passed        drop/VDD 1.7787 % at clkbuf_leaf_5_core_clk, drop/VSS 1.4396 %
   PASS  mutants      2 of 2 items passed        all 30 of 30, control 20 of 20
   PASS  rtl          7 of 7 items passed        574 of 51086 compare points on 20000 random cycles
   PASS  goals        5 of 5 items passed        period_ns 0.769, power_mw 64.387 (at most 75)
   figures: bench_frame_cycles=3.0723e+05 bench_node_cycles=48 synth_cells=77102 power_mw=64.387
            period_ns=0.769 setup_slack_ns=0.017067 hold_slack_ns=0.005132
   SIGNOFF PASS vyatka_dfu-1g3: 30 passed; not applicable: antenna, levels, faults, record

``--record`` rewrote the grade's figures in ``runs/signoff.csv`` with release
2.1's. The committed views in ``views/1g3`` were refreshed from this layout
(``make g13-update-views``) before the run: the five Liberty models changed,
and the LEF abstract and pin table are byte for byte release 2.0's.

Own checks and benches
----------------------

``make g13-checks`` passed every step on the same build: the drop-in floorplan
(225 pins in order, 15 macros, 4,393 M8/M9 wires equal release 1.3's), the LEF
pins (227), the flow check, the targets (utilization 61.6%, SLVT 15.9% of
92,416 cells, cluster boxes 7,543 and 7,587 um2 against 9,478 and 9,497 on the
placed layout, clock trees), chains (16 of 1,031 to 1,032, no spare in a chain),
hold buffers (2,755), the top checks at SS, FF, TT and in shift, the scan shift,
the four-state reset, the SRAM gates, the spares (110 groups, 2,112 cells) and
the shift macros. ``make bench-2.1`` passed: release 1.3's benches on release
2.1's RTL and the frame benches.

Release 2.0 against release 2.1
-------------------------------

================================  =====================  =====================
Figure                            Release 2.0 (grade2)   Release 2.1 (grade3)
================================  =====================  =====================
Setup, SS, func / shift           +16.3 / +705.1 ps      +17.1 / +706.4 ps
Hold, SS, func / shift            +18.7 / +18.7 ps       +15.4 / +15.4 ps
Hold, FF, func / shift            +5.9 / +5.9 ps         +5.1 / +5.1 ps
Power at TT on the workload       64.32 mW               64.39 mW
Leakage at TT                     2.148 mW               2.156 mW
IR drop, VDD / VSS                1.42% / 1.43%          1.78% / 1.44%
Synthesized cells (sign-off)      77,991                 77,102
Placed cells                      92,850                 92,416
SLVT share                        15.6%                  15.9%
core_clk spread / latest, SS      42.5 / 354.8 ps        46.4 / 366.8 ps
core_clk spread / latest, FF      29.3 / 186.0 ps        30.4 / 188.2 ps
SRAM gate enable setup, SS        +41.5 ps               +47.7 ps
Spare groups and cells            109                    110, 2,112
Final DEF, SHA-256                4417dac6               7f0f0a56
================================  =====================  =====================

The VDD drop rose from 1.42% to 1.78%, with its worst point at a leaf clock
buffer of the new placement; it stays within the specification's 3%.


Run signoff7: release 2.1 from a clean clone
--------------------------------------------

``make signoff-2.1`` in a clean clone of commit ec50129 (release 2.1's code at
600d360; the commits after it change only documents and records), with its
own empty build folder, from 15:46:40 to 17:35:08. It rebuilt releases 1.0 to
1.3 with final DEFs byte for byte those of run signoff6 (SHA-256 0bae5353,
603b0a48, 3d7e3ded, 7fbb25fd), laid release 2.1 out anew with a final DEF byte
for byte the working build's (7f0f0a56), wrote its views, ran the sign-off from
16:15:29 to 17:18:35 (63 minutes), then ``g13-checks`` and ``bench-2.1``. The
machine's memory in use peaked at 38.7 GB; CI's run ci10 shared the machine for
the first 11 minutes of the build.

.. code-block:: text

   figures: bench_frame_cycles=3.0723e+05 bench_node_cycles=48 synth_cells=77102 ... power_mw=64.387
            period_ns=0.769 setup_slack_ns=0.017067 hold_slack_ns=0.005132 ...
   SIGNOFF PASS vyatka_dfu-1g3: 30 passed; not applicable: antenna, levels, faults, record

Every figure equals run grade3's: ``--record`` left the clone's
``runs/signoff.csv`` unchanged, and ``git status`` was clean after the run.
Every own check and bench passed, and the target ended with status 0.

Run release6
------------

On the working build of run grade3, ``signoff run signoff/vyatka_dfu-1g3.toml
--release -j 8 --out build/signoff/1g3-release``, from 17:20:46 to 18:21:43 (61
minutes). The machine's memory in use peaked at 35.1 GB; run signoff7's own
checks and benches ran beside it in its first 15 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 107 (control): solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1
   PASS  record       17 of 17 items passed
   SIGNOFF PASS vyatka_dfu-1g3: 31 passed; not applicable: antenna, levels, faults

   mutants all: 100 % (at least 85), 30 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught (1 other proved equivalent)
   coverage lines: 97.914 % (at least 90), 1737 of 1774
   coverage branches: 96.39 % (at least 90), 801 of 831

No release bar failed, and the figures equal the record. The two surviving
control mutants are the mutations of releases 1.1 to 2.0 (the sequencer's is
numbered 107 here, 106 there), which the state bench catches and the sign-off's
mutant runs, on the main bench alone, do not.

Hand-off set
------------

The manifest that ``make g13-views`` wrote in run signoff7's clean build. Every
file equals the working build's but the GDS, which differs in its date stamps.

.. code-block:: text

   commit ec501294049c3c7885b4c90fd0aec729a8ac0099 clean
   
   file	bytes	sha256
   vyatka_dfu.gds	205582218	1654e0c2b3aed8098095a15d08e551ddf650b785d25f1968151a997177eb4977
   vyatka_dfu.v	26512751	d0349f9656b3f9b760b5072df7a74dcd15911ef0bb0cb7ac4cf68c35255b6d5b
   vyatka_dfu.spef	164995318	e3155b9ff6d5ee537323458d12ac470d59b02069f7156eeb9f9451663e12db50
   vyatka_dfu.lef	40910	be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib	579324	7731ec1e561c9f7af85d7456ca7883019ae7d4e9d263a447af15f98fedfea9f7
   vyatka_dfu_ff.lib	576010	b3239ac5b396ad7146c317fe18b693f0ba38744e664c68aad89774c9474028ee
   vyatka_dfu_func.sdc	105133	95c6ee81740a85ce637529f3a246c75cc885f27120d27ef7efce5d0b11c3eca6
   vyatka_dfu_shift.sdc	104876	99857b5fc17a47d695bfccab8e10063f95aaf3116b09307796bd1ce85f54e660
   vyatka_dfu_shift_ss.lib	579340	2476b006f25ee58dc4b6bac53d5a5c263d8dd8de342ac5afbc9676f37e2116c4
   vyatka_dfu_shift_ff.lib	576035	87ed2bb7a77fcb99e95cb86eac1c629a11932833614031ff24857c4eccd757a8
   vyatka_dfu_tt.lib	582631	15be41787b532a493a667f7e392a65d4f96fcccb2812f4a6e7b786053629ae21
   vyatka_dfu_pins.rst	8357	4fd57fc5c17c67c36a4ad49c7253a4036b662a27b730f78b43457b89ba1d934c
