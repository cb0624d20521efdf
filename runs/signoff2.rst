make signoff from a clean checkout of the second freeze: run signoff2
====================================================================

``make signoff`` ran from a clean clone of commit 3bc36b5, with an empty build
folder and the lock beside it. Synthesis and the flow to GDS took about
6 minutes at 6 threads and rebuilt run final9's final DEF byte for byte. The
whole sign-off run (``-j 8 --record``) took 48 minutes and gave SIGNOFF PASS.
A first attempt of the same clean run was killed by the kernel 12 minutes in,
when four DRC draws started beside it had taken the machine's memory, and was
started again alone.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    6 of 6 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  grid         7 of 7 items passed, 658 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 1032 s
   PASS  electrical   13 of 13 items passed, 1032 s
   PASS  slack        36 of 36 items passed, 1035 s
   PASS  corners      11 of 11 items passed, 1035 s
   PASS  macros       11 of 11 items passed, 1128 s
   PASS  power        4 of 4 items passed, 1635 s
   PASS  exceptions   3 of 3 items passed, 1786 s
   PASS  constrained  19 of 19 items passed, 1787 s
   PASS  clocks       16 of 16 items passed, 1787 s
   PASS  sdc          23 of 23 items passed, 1787 s
   PASS  ir           2 of 2 items passed, 1884 s
   PASS  routing      6 of 6 items passed, 2272 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  mutants      2 of 2 items passed, 2598 s
   PASS  rtl          7 of 7 items passed, 2793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vyatka_dfu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then ran: flow check 0 faults, target check 7 of 7,
floorplan check 0 faults, feed points on the bump map (110 points), scan
shift 16 of 16 chains, four-state reset on the RTL and the final netlist, and
the equivalence of the synthesized and routed netlists with the RTL. Two
failed. The top check misses at SS on ``scan_out[2]`` (listed in
signoff/pending). The hold-buffer count stopped on a hold buffer that drives
``scan_out[1]`` itself; the script learnt output ports in commit bec66e6 and
then gave 2,005 buffers by class in the same clean build (run final9). make
ended with status 2 because of these two steps.

==========================  ===================  ===================
Figure                      signoff1 (freeze 1)  signoff2
==========================  ===================  ===================
Setup WNS at SS             +10.9 ps             +18.6 ps
Hold WNS at FF              +8.4 ps              +5.0 ps
Drop VDD / VSS              2.23% / 2.49% (*)    2.36% / 2.76%
Power at TT (workload)      108.6 mW             109.0 mW
Placed cells                92,000               88,990
Hold buffers                6,283                2,005
Clock skew (sign-off)       -                    30.6 ps
Stock-rule DRC markers      127,941              122,596
==========================  ===================  ===================

(*) with the VSS feed points 12.5 um off the stated bump map; on the stated map
that layout dropped 3.78% (run bumps1).

The mutant check passes with the two control survivors of run front3, and the
rtl check rests 569 of its 51,053 compare points on 20,000 random cycles, as
its note says. The verdict rests on typical-only SRAM views, on SRAMs that are
black boxes with their LEF pins in the GDS, DRC and LVS, and on a DRC draw of
124 of the die's 616 windows (four more draws: run drcdraws2). The release
run (``--release``) was not made, because signoff/pending is not empty.
