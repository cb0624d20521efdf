make signoff from a clean checkout of the release candidate: run signoff3
=========================================================================

``make signoff`` ran from a clean clone of commit 8315218, with an empty build
folder and the lock beside it. Synthesis and the flow to GDS rebuilt run
final10's final DEF and SS model byte for byte. The whole
sign-off run (``-j 8 --record``) gave SIGNOFF PASS, every one of the project's
own checks passed, and make ended with status 0 after 54 minutes in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 76 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 196 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  lvs          7 of 7 items passed, 728 s
   PASS  macros       11 of 11 items passed, 1114 s
   PASS  parasitics   3 of 3 items passed, 1183 s
   PASS  electrical   13 of 13 items passed, 1183 s
   PASS  slack        36 of 36 items passed, 1186 s
   PASS  corners      11 of 11 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  exceptions   3 of 3 items passed, 1941 s
   PASS  constrained  19 of 19 items passed, 1941 s
   PASS  sdc          23 of 23 items passed, 1941 s
   PASS  clocks       16 of 16 items passed, 1941 s
   PASS  routing      6 of 6 items passed, 2352 s
   PASS  gatesim      24 of 24 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  mutants      2 of 2 items passed, 2612 s
   PASS  rtl          7 of 7 items passed, 2746 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vyatka_dfu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks: flow check 0 faults, target check 7 of 7, floorplan
check 0 faults on the placed and on the final chains, feed points on the bump
map (110 points), hold buffers by class (2,005, none on an output port), the
top check at SS and FF (208 ports, 0 arcs beyond 5.0 ps), scan shift 16 of 16
chains, four-state reset on the RTL and the final netlist, and the equivalence
of the synthesized and routed netlists with the RTL.

==========================  ===================  ===================
Figure                      signoff2             signoff3
==========================  ===================  ===================
Setup WNS at SS / TT / FF   +18.6 / +158.6 /     +18.5 / +157.2 /
                            +208.2 ps            +207.4 ps
Hold WNS at SS / TT / FF    +18.3 / +10.7 /      +18.3 / +10.7 /
                            +5.0 ps              +5.0 ps
Drop VDD / VSS              2.36% / 2.76%        2.36% / 2.76%
Power at TT (workload)      109.0 mW             109.0 mW
Port skew at SS, core_clk   -                    13.1 ps (limit 41.7)
Mutants, all / control      30/30, 18/20         30/30, 20/20
Own checks                  all but two          all
==========================  ===================  ===================

The mutant figures count the state bench, an extra bench that does not count
at a release. By the main testbench alone they are 30 of 30 and 18 of 20, as
before. The rtl check rests 569 of its 51,053 compare points on 20,000 random
cycles, as its note says. The verdict rests on typical-only SRAM views, on
SRAMs that are black boxes with their LEF pins in the GDS, DRC and LVS, and on
a DRC draw of 124 of the die's 616 windows (no judged marker, and 122,190
markers of 14 rules that stock blocks break too).
