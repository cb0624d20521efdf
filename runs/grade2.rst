Release 2.0 sign-off: run grade2
================================

``make g13-signoff-full`` ran ``signoff run signoff/vyatka_dfu-1g3.toml -j 8
--record --out build/signoff/1g3`` on the working build of run grade1 (release
2.0's first layout), at 769 ps, with release 1.3's final DEF as the
``[frozen]`` start. The scripts are those of commits 5aeab70 to 0d9b957; the
layout was not changed after run grade1.

- Start 2026-12-25 01:35:04, end 02:22:52 (48 minutes). Peak memory 38.7 GB of
  resident memory in the run's processes (01:39:43, sampled every 5 s). Beside
  it ran the top, shift-macro and gate checks of release 2.0, one at a time and
  each under 2.1 GB.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline: 0 changes
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed        16510 of 16510 registers' next states, 1509 of 1509 macro inputs
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed        drop/VDD 1.4156 %, drop/VSS 1.432 % (at most 3)
   PASS  goals        5 of 5 items passed        period_ns 0.769 (at most 0.769), power_mw 64.317 (at most 75)
   figures: bench_frame_cycles=3.0723e+05 bench_node_cycles=48 synth_cells=77991 die_area_um2=58799
            core_area_um2=57750 cell_area_um2=14479 wire_length_um=8.8096e+05 power_mw=64.317 period_ns=0.769
            setup_slack_ns=0.016271 hold_slack_ns=0.005949 timed_endpoints=69296 exceptions=10
            excepted_endpoints=170 max_delays_ns=0.769
   SIGNOFF PASS vyatka_dfu-1g3: 30 passed; not applicable: antenna, levels, faults, record

The benches ran at the design description's 0.769 ns (G3), so the power
figure is that of the workload at 1.3 GHz. The ``rtl`` check proved all but
584 of 51,080 compare points and ran those over 20,000 random cycles, as for
the earlier releases (581 there). ``--record`` wrote release 2.0's figures
into ``runs/signoff.csv`` for the first time.

Release 1.3 against release 2.0
-------------------------------

Sign-off figures are those of runs minspots2 (equal in run signoff6) and
grade2; the rest are the project's own checks on each final layout.

================================================  =====================  =====================
Figure                                            Release 1.3            Release 2.0
================================================  =====================  =====================
core_clk                                          833 ps                 769 ps
Setup, SS, func / shift                           +18.0 / +767.8 ps      +16.3 / +705.1 ps
Hold, SS, func / shift                            +18.3 / +18.3 ps       +18.7 / +18.7 ps
Setup, FF, func / shift                           +208.6 / +800.8 ps     +154.7 / +737.1 ps
Hold, FF, func / shift                            +1.6 / +1.6 ps         +5.9 / +5.9 ps
Power at TT on the workload                       62.98 mW (1.2 GHz)     64.32 mW (1.3 GHz)
Leakage at TT                                     2.089 mW               2.148 mW
IR drop, VDD / VSS                                1.48% / 1.44%          1.42% / 1.43%
Synthesized cells                                 77,610                 77,991
Placed cells (sign-off)                           91,088                 92,850
SLVT share                                        10.9%                  15.6%
Utilization over the L (own check)                60.6%                  61.7%
Cluster boxes, against their limits               7,543 / 9,472 and      7,630 / 10,157 and
                                                  7,563 / 9,462 um2      7,608 / 10,126 um2
Chains                                            15 of 1,031, 1 of      15 of 1,031, 1 of
                                                  1,030                  1,030, no spare
core_clk spread / latest, SS                      34.1 / 340.2 ps        42.5 / 354.8 ps
core_clk spread / latest, FF                      20.5 / 174.5 ps        29.3 / 186.0 ps
SRAM gate enable setup at SS, worst               +34.4 ps (spot table   +41.5 ps (spot table
                                                  bank 0)                bank 0)
Spare groups; gates and flops unused              108; 1,725 (139 used)  109; 1,878
``[frozen]``                                      5 of 5 against 1.2     4 of 4 against 1.3,
                                                                         0 changes
================================================  =====================  =====================

The worst path of each study class on the final layouts, by the study's timer
(SS alone, with each layout's SPEF and its own functional constraints;
``make study-1g3`` with ``STUDY_STAGE``, ``STUDY_DB``, ``STUDY_SPEF``,
``STUDY_SDC`` and ``STUDY_MARGIN=40``). It reads a few ps below sign-off on
release 1.3, which loads both corners and both modes.

=======================================  =======================  =======================
Class, endpoints below 40 ps and worst   Release 1.3 at 833 ps    Release 2.0 at 769 ps
=======================================  =======================  =======================
Multiply-add stages                      192, +13.4 ps            218, +13.2 ps
Add-compare stages                       81, +13.7 ps             67, +11.6 ps
SRAM write                               2, +18.4 ps              46, +22.9 ps
SRAM gate enables                        2, +34.4 ps              none
Stream and register ports                none                     3, +26.7 ps
Control and other units                  144, +13.8 ps            181, +12.0 ps
Register-file read and write, seed,      none                     none
SRAM read
=======================================  =======================  =======================

Own checks on release 2.0's layout
----------------------------------

On the working build of run grade1, each passed: ``g13-floorplan-check`` (die
area, 225 pins in order, 15 macros and 4,393 M8/M9 wires equal release 1.3's),
``g13-lef-pins`` (227 pins equal release 1.3's abstract), ``g13-check-flow``
(0 faults, 218 spare flop clock pins set aside), ``g13-check-targets`` (7 of
7), ``g13-check-floorplan`` (16 chains of 1,030 to 1,031, no spare in a chain),
``g13-hold-classes`` (2,903 hold buffers, 1,534 from the clock step and 1,369
from routing), ``g13-check-top``, ``-top-shift`` and ``-top-tt`` (SS, FF, shift
at SS and FF, TT), ``g13-shift-macros`` (worst hold 18.1 ps at the SRAM inputs
in shift), ``g13-check-gates`` (15 of 15 gates wired to their macros in the
synthesized and the final netlist), ``g13-check-spares`` (PASS) and
``g13-macro-report``; the gate enable figures of release 1.3 come from the same
report on its final layout. The scan shift and four-state reset checks
(``g13-check-scan``: PASS, 16 chains; ``g13-check-reset-gates``: PASS) ran on
the working build after the sign-off and again in CI (run ci9), whose clean
build of release 2.0 gave a final DEF byte for byte the working build's
(SHA-256 4417dac6). The first CI run with release 2.0's lane (ci8) failed in
``g13-checks`` alone: its sub-makes did not inherit make's ``-o`` and raced the
layout lane on release 1.0's checksums, and the scan check traced release
1.0's chain list; commit 2315ad0 mends both.

The layout picture is ``runs/1g3.png`` (``make g13-picture``): spare groups in
magenta, and circles at the three places of release 1.3's change, which the
plan put at the new layout's modules.

Run release5
------------

On the same build, ``signoff run signoff/vyatka_dfu-1g3.toml --release -j 8
--out build/signoff/1g3-release``, from 2026-12-25 03:41:42 to 04:28:17 (47
minutes), peak 40.1 GB of resident memory in the run's processes (03:46:02,
sampled every 5 s), with nothing of size beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): apply_coefficients.v:67: 'fetch_line == LAST_LINE' stuck at 0
         note: survivor 106 (control): solver_sequencer.v:361: 'add_valid_q & occupied(active, add_slot_q)' stuck at 1
   PASS  record       17 of 17 items passed
   SIGNOFF PASS vyatka_dfu-1g3: 31 passed; not applicable: antenna, levels, faults

   mutants all: 100 % (at least 85), 30 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught (1 other proved equivalent)
   coverage lines: 97.908 % (at least 90), 1732 of 1769
   coverage branches: 96.381 % (at least 90), 799 of 829

No release bar failed, and the figures equal the record of run grade2. The two
surviving control mutants are those of releases 1.1 to 1.3, which the state
bench catches and the sign-off's mutant runs, on the main bench alone, do not.

Release 2.0's hand-off set (``make g13-views``, working build), manifest:

.. code-block:: text

   file	bytes	sha256
   vyatka_dfu.gds	199780042	0854a41260d151243102dff2972396ec41247c1753f59f99035a8c21db5a701d
   vyatka_dfu.v	26662805	f1eb4080c61cdb28e4d8386ffc64e66346d7533002259fc3e4a0e9a9e619ce79
   vyatka_dfu.spef	156285828	b86169869c3c859f12f4ca3111c0de8255e9f02bb94371d41138c9c4d5bb63c9
   vyatka_dfu.lef	40910	be94717f322b0736eedb06a360c30499475e0031a87f2b5960785cb09fcb6132
   vyatka_dfu_ss.lib	557499	6ea847efe4d1ce9c3865df3b1820ec2648e4976c0a6a8c0ec5fa041229fbbadc
   vyatka_dfu_ff.lib	566027	6468cd1417e2b83fdb0f683e896143265d57cd9e4d982c24afa637c878342693
   vyatka_dfu_func.sdc	110299	66941e095b18b86d868aca325c471e024d1d2ca7e189f22f82e4cc81423c0f05
   vyatka_dfu_shift.sdc	110042	ede1a1d6f83ca6274e68f6e864e336c959400590e1b560a98141d992834384f8
   vyatka_dfu_shift_ss.lib	557521	3f0803416e6a774d0434cd34327545173ba6722750eb668f7cbddf03d09de5cb
   vyatka_dfu_shift_ff.lib	566053	f63ec0238a3d0a3c7597ec95cb46e7e2007d410270154cb91de08e7c1645db59
   vyatka_dfu_tt.lib	562150	5a4b668957481396426fbd18cfb9ec5ecd71f1043cfe45de169487a1b321d91b
   vyatka_dfu_pins.rst	8357	4fd57fc5c17c67c36a4ad49c7253a4036b662a27b730f78b43457b89ba1d934c

The LEF abstract is byte for byte release 1.3's (same SHA-256 as in run
signoff6's manifest).
