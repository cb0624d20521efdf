First routed layout of the second RTL freeze: run final7
=========================================================

The files of commit 8cf38d4 took the RTL of commit d74d8b6 from synthesis to
GDS in 6 minutes at 6 threads (placement 50 s, clock tree 1.5 minutes,
routing 3 minutes), with no overflow, no router violation and no open or dead
end in the wiring check. The sign-off command then timed the layout alone
(``--only slack,electrical,clocks``, run timing1 in build/signoff) and took
its drop (``--only ir``, run ir1).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 706 s
   PASS  slack        36 of 36 items passed, 707 s
   PASS  clocks       16 of 16 items passed, 1356 s
   figures: period_ns=0.833 setup_slack_ns=0.015094 hold_slack_ns=0.007636
   OPEN  ir           1 of 2 items passed, 1432 s
         fail drop/VSS: 3.3297 % (at most 3), 23.3 mV at u_correction_store.gen_bank[0].u_sram.u_macro (9.44, 21.888)

=====================================  =============  =============
Figure                                 flow           sign-off
=====================================  =============  =============
Setup WNS, func, SS / TT / FF          +8.2 / - / +204.2 ps   +15.1 / +147.7 / +202.1 ps
Setup TNS at every corner              0              0
Hold WNS, func and shift, SS           +25.4 ps       +24.5 ps
Hold WNS, func and shift, TT           -              +14.4 ps
Hold WNS, func and shift, FF           +8.3 ps        +7.6 ps
SLVT share                             9.9% of 93,610 cells
Cluster boxes (placed)                 7,543 and 7,563 um2 against 9,500 and 9,514
Utilization over the L                 61.4%
core_clk spread / latest, SS           33.3 / 339.1 ps
core_clk spread, FF                    19.0 ps
reg_clk spread, SS / FF                2.3 / 4.5 ps
Scan chains                            16 of 1,030 to 1,031 flops
Hold buffers                           6,229, of which 4,694 on scan inputs
Drop VDD / VSS                         1.48% / 3.33%
=====================================  =============  =============

Hold buffers by endpoint class (``make hold-classes``): 75 on SRAM inputs,
4,694 on scan inputs in shift, 113 on crossings and 1,347 on other ends. The
flow's own hold figures read 0.7 ps above sign-off's at FF and 0.9 ps at SS,
so the 10 ps kept beyond the uncertainty was far more than the estimate's
error (run final8 acts on both).

The denser macro grid lowered the VSS drop at the southwest SRAM of the
correction store from 3.78% (run bumps1) to 3.33%, which still fails (run
grid7). The flow's TT figures are not reported, since the flow times SS and
FF alone.
