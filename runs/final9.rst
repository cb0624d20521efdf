Layout of the second RTL freeze at sign-off: run final9
========================================================

Run final9 is the layout of commit 3bc36b5: the VSS-heavy mesh of run grid7,
the chains restitched by leaf clock net and turned round where they end far
from their scan_out pins, and 3 ps of hold margin (run final8). The flow took
it from synthesis to GDS in about 6 minutes at 6 threads, with 16 gcell edges
over the 0.2 adjustment at global route, all with free tracks, no router
violation, no unrouted net and no wiring fault. The clean checkout of run
signoff2 rebuilt the same final DEF byte for byte.

=====================================  =====================================
Figure                                 final9
=====================================  =====================================
Setup WNS at SS / TT / FF (sign-off)   +18.6 / +158.6 / +208.2 ps, TNS 0
Hold WNS at SS / TT / FF (sign-off)    +18.3 / +10.7 / +5.0 ps, func and shift
Setup / hold WNS of the flow           +13.3 ps at SS / +5.0 ps at FF
SLVT share                             11.1% of 88,990 cells (LVT 19.8%)
Cluster boxes, placed                  7,543 and 7,563 um2 against 9,472 and 9,462
Utilization over the L                 60.6%
core_clk spread / latest, SS           32.4 / 338.7 ps
core_clk spread, FF                    19.0 ps
reg_clk spread / latest, SS            2.1 / 331.9 ps
reg_clk spread, FF                     2.3 ps
SRAM clock pins, latest to flop mean   -0.7 ps at SS, +1.0 ps at FF
Scan chains                            16 of 1,030 to 1,031 flops, 1,098 links between leaf nets
Hold buffers                           2,005
=====================================  =====================================

Hold buffers by endpoint class (``make hold-classes``):

===========================  ======  ======  ======
Class                        cts     route   total
===========================  ======  ======  ======
SRAM inputs                  66      84      150
scan inputs in shift         76      212     288
output ports                 0       1       1
crossings                    2       92      94
other                        633     839     1,472
===========================  ======  ======  ======

The picture by unit is ``runs/final.png``. The top check on the views of this
layout passes at FF and misses at SS on ``scan_out[2]`` (listed in
signoff/pending). The flow's hold figure at FF equals sign-off's to 0.1 ps.
