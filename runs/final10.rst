Port buffers as the drivers of every output: run final10
========================================================

In run signoff2 the hand-off models named a delay cell as the driver of
``scan_out[1]``. Hold repair after global routing had put a ``BUFx2_ASAP7_75t_R``
(``hold19146``) between the port buffer and the port, so the port net itself
carried the delay. Run final10 holds the output ports' nets with
``set_dont_touch`` while hold repair runs, after the tree and at global route,
so that the repair adds its delay ahead of the port buffer, and releases them
afterwards. Nothing else in the flow changed, and the layout went from
floorplan to GDS in about 6 minutes at 6 threads.

===================================  ===================  ===============
Figure                               final9               final10
===================================  ===================  ===============
Outputs driven by a delay cell       1 (``scan_out[1]``)  0
Hold buffers in all                  2,005                2,005
Setup / hold WNS of the flow         +13.3 / +5.0 ps      +13.5 / +5.0 ps
Sign-off setup / hold (slack check)  +18.6 / +5.0 ps      +18.5 / +5.0 ps
Top check, worst arc at SS / FF      1.0 / 0.5 ps         1.0 / 0.5 ps
===================================  ===================  ===============

The sign-off figures of final10 are from ``signoff run --only
slack,electrical,clocks`` on this layout, which passed all three. The top
check's figures are those of the corrected check (run top1) on both layouts.
Scan chains, cluster boxes, utilization and the clock trees are unchanged,
and ``make check-floorplan`` holds the 16 chains of the final DEF (1,030 to
1,031 flops, no fault). The views and the picture were rebuilt and committed.
