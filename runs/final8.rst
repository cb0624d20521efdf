Scan chains by leaf clock net and a hold margin from the measured gap: run final8
==================================================================================

Of the 6,229 hold buffers of run final7, 4,694 sat on scan inputs in shift.
The chains were stitched after global placement by location alone, and
9,462 of their 16,476 links joined flops on different leaf clock nets, so
each such link carried the tree's skew into a shift hold check at FF. The
clock tree stage now stitches the chains again once the tree stands: the
same four columns of four chains and the same lengths, but leaf net by leaf
net, each leaf's flops in a short serpentine and the leaves in serpentine
rows. The lockup latch stays only where the last chain passes from core_clk
to reg_clk flops. The old links' buffers are removed (135 of them).

Run final7 also showed that the flow's hold figures read within 0.9 ps of
sign-off's, so hold repair now keeps 3 ps beyond the 10 ps uncertainty in
place of 10 ps.

===============================  ==========  ==========  ==========  ==========
Figure                           final7      leaf, 10    leaf, 3     final8
===============================  ==========  ==========  ==========  ==========
Links between leaf nets          9,462       1,112       1,112       1,160
Hold buffers, all                6,229       2,412       2,115       2,361
on scan inputs                   4,694       537         381         356
on SRAM inputs                   75          104         100         92
on crossings                     113         132         104         123
other                            1,347       1,639       1,530       1,790
Flow setup WNS at SS             +8.2 ps     +10.5 ps    +8.9 ps     +15.5 ps
Flow hold WNS at FF              +8.3 ps     +9.1 ps     +5.7 ps     +2.8 ps
Sign-off setup WNS, SS           +15.1 ps                            +20.1 ps
Sign-off hold WNS, FF            +7.6 ps                             +2.8 ps
===============================  ==========  ==========  ==========  ==========

The two middle columns were scratch runs on run final7's placement; final8
placed again, since the placement script's inputs had changed. Sign-off
(``--only slack,electrical,clocks``, run timing2) passes: setup +20.1, +142.7
and +198.3 ps at SS, TT and FF, hold +18.1, +10.1 and +2.8 ps in both modes.
The worst hold end at FF is inside cluster 0's FMA
(``u_fma.product_carry_1[6]``), not a scan input. In final8 the flow and
sign-off hold figures at FF agreed to 0.1 ps. The hold margin left at FF is
small, and a later ECO must keep it.
