SRAM clocks on the register tree
================================

The first clock tree ran on the place4 database with both corners loaded. The
SRAM clock pins were taken off core_clk while the tree was built, and each then
got a BUFx4 of its own beside its pin, fed from the net of the nearest ungated
leaf buffer. That put the SRAMs below the latest flops instead of with them:

.. code-block:: text

   Latency 420.3 - 482.2 ps, skew 62.0 ps, largest slew at a register 74.5 ps
   network latency u_spot_accumulator.u_banks.g_bank[3].u_bank.u_macro/clk  506.5
   Found 5168 endpoints with hold violations.
   Inserted 9729 hold buffers.
   final |  -12.675 | u_spot_accumulator.u_banks.g_bank[0].u_bank.u_macro/wd_in[75]

Each fakeram input needs 50 ps of hold in its typical-only view, so a late SRAM
clock costs hold buffers on every write path. The tree was also deep (16 levels,
3,288 leaf buffers for 16,142 sinks), since the leaves aimed at 37.5 ps of slew.
The run stopped in its report, as ``report_worst_slack`` takes no corner, so
no database was written.

For the next run the leaves aim at 50 ps (``-max_slew``), which gave 12 levels
and 2,428 leaf buffers. Each SRAM buffer now climbs the branch above the nearest
leaf, one level at a time, until the SRAM pin's late arrival at SS is no later
than the mean of the flops. A lead beyond that was tried on the same tree before
hold repair. A 50 ps lead cleared every SRAM hold miss, but took the worst write
path into the SRAMs from -24.7 ps to -74.5 ps (16 against 145 failing inputs),
while reads out of them had 345 ps to spare. The write paths are the tight side,
so the SRAMs get no lead.

==============================  ============  ============
Figure                          cts1          cts2
==============================  ============  ============
Clock buffers, core_clk         4,399         3,102
Tree levels                     16            12
Latency at SS, ps               420 - 482     401 - 464
SRAM clock pins at SS, ps       up to 506     396 - 436
Hold buffers                    9,729         7,376
WNS setup, ps                   +0.3          +14.0
TNS setup, ps                   0.0           0.0
WNS hold, ps                    -12.7         +7.0
Design area, um2                not reported  29,559
==============================  ============  ============

Hold after cts2 still needed 7,376 buffers, and the worst miss before repair was
-41.6 ps at a scan input in cluster 1's register file. The global route of cts2
showed what was wrong with the tree there (``runs/route1.rst``).
