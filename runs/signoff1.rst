make signoff from a clean checkout: run signoff1
=================================================

``make signoff`` ran from a clean clone of commit 7849351, with an empty build
folder and the lock beside it. The flow took 7 minutes to GDS and reproduced
run final6 exactly (the same flow checks to the last digit). The whole
sign-off run (``-j 8 --record``) took 67 minutes and 36 GB at its peak, and the
project's own checks then passed: flow check 0 faults, target check 7 of 7,
floorplan check 0 faults, scan shift 16 of 16 chains, four-state reset on the
RTL and the final netlist, and the equivalence of the routed netlist with the
RTL. make ended with status 0.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  bench        13 of 13 items passed, 249 s
   PASS  crossings    6 of 6 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 892 s
   PASS  lvs          7 of 7 items passed, 1292 s
   PASS  gatesim      18 of 18 items passed, 1888 s
   PASS  macros       11 of 11 items passed, 1895 s
   PASS  electrical   13 of 13 items passed, 2256 s
   PASS  parasitics   3 of 3 items passed, 2269 s
   PASS  slack        36 of 36 items passed, 2274 s
   PASS  corners      11 of 11 items passed, 2275 s
   PASS  power        4 of 4 items passed, 2513 s
   PASS  rtl          7 of 7 items passed, 2919 s
   PASS  ir           2 of 2 items passed, 2967 s
   PASS  drc          3 of 3 items passed, 3302 s
   PASS  mutants      2 of 2 items passed, 3390 s
   PASS  exceptions   3 of 3 items passed, 3625 s
   PASS  clocks       16 of 16 items passed, 3626 s
   PASS  constrained  19 of 19 items passed, 3626 s
   PASS  sdc          23 of 23 items passed, 3626 s
   PASS  routing      6 of 6 items passed, 4045 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vyatka_dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``, written by the sign-off command's
``--record``):

========================================  ==============================
Figure                                    Value
========================================  ==============================
Setup slack, func, SS / TT / FF           +10.9 / +148.6 / +204.7 ps
Hold slack, func and shift, SS / TT / FF  +20.4 / +15.0 / +8.4 ps
Setup slack, shift, SS                    +771.5 ps
Worst setup path                          cluster 0 register read port 1 into the FMA's sticky bit
Port skew at SS, core_clk / reg_clk       12.3 / 1.4 ps (limits 41.7 and 250 ps)
Clock slew at TT                          35.9 ps (limit 60 ps)
IR drop, VDD / VSS                        2.23% / 2.49% (limit 3%)
Power at TT, workload                     108.6 mW, 95.4 mW of it in the SRAMs
Coverage, lines / branches                97.7% / 95.8%
Mutants, all / control                    30 of 30 / 18 of 20
DRC deck                                  0 violations in 124 of 616 windows
========================================  ==============================

What the verdict rests on, as the run's notes state: the SRAM timing views are
typical only, so paths that touch the SRAMs and their 3 mW each in the power
and drop figures are estimates. The SRAMs are black boxes with their LEF pins
in the GDS, in DRC and in LVS; the kit has no LVS deck, so LVS traced the
GDS's metal to the cells' pins and extracted no device. The deck ran on a draw
of 124 of the die's 616 windows, and the 124,310 markers of the 14 rules that
stock blocks also break were not judged. The check of the final netlist
against the RTL proved 15,673 of 16,227 registers' next states and took 554
compare points from 20,000 random cycles; the project's own equivalence check
proves the synthesized netlist equal to the RTL in full and the routed netlist
equal to the synthesized one register by register. Both checks hold scan_en at
0, so scan shift is covered only by the scan shift simulation. Two control
mutants survive, as recorded in the specification.
