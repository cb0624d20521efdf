First placement of the full design
==================================

The first run of the whole RTL (``CLUSTERS`` = 2) through synthesis, floorplan,
scan insertion and placement. Synthesis gave 81,273 cells, of which 18,034 are
flops, and 27,089 um2 with the macros. The outline worked out at 58% is a core
of 273.402 x 218.700 um in a die of 275.562 x 220.860 um, with the notch from
x 165.132 um and y 121.500 um.

Timing at SS with scan flops, clock gates, derates and uncertainty, ideal
clocks and placement parasitics:

.. code-block:: text

   worst slack max -8.0
   tns max -15.9
   worst slack min 2.8
   u_spot_accumulator.u_update.s4_wuz_low[20]$_DFF_P_/D  765.0  773.0  -8.0 (VIOLATED)
   u_spot_accumulator.u_update.s4_wuz_low[21]$_DFF_P_/D  765.0  773.0  -8.0 (VIOLATED)

Only two endpoints miss, both in the moment update of the accumulator. The
congestion estimate found the design routable, with its tightest spot at 116%
near (148, 147) um, in the southwest part of cluster 0's fence.

The floorplan check failed on the chains: 38 flops of chain 11 seemed to be in
no chain. The chain was whole, but placement repair had put a large clock-type
inverter (``CKINVDCx20``) between a flop and the next scan input, which the
check did not follow. The check now follows every buffer and inverter. The same
repair used ``INVxp33``, a cell that synthesis may not use, so the layout flow
now carries the same list of barred cells. The check also showed that the scan
pin region ran into the clock pin region, because it was measured past the
correction store. The west pins now share the gap between the correction store
and the sampler block.

The early sign-off run on this placement passed its constraint checks (sdc 23
of 23, constrained 19 of 19, exceptions 3 of 3) and the tap rule, against a
stand-in design file, since design.json was not yet written.

=============================  =========  =========
Figure                         Value      Target
=============================  =========  =========
WNS setup, ps                  -8.0       -42
TNS setup, ps                  -15.9
WNS hold (ideal clocks), ps    +2.8       0
Utilization over the L         59.3%
SLVT cells                     7.7%       35%
Cluster 0 bounding box, um2    7,491      9,733
Cluster 1 bounding box, um2    7,517      9,709
Chains                         16 x 1127 to 1128
=============================  =========  =========

Hold is not meaningful before the clock tree, and the SRAM views are typical
only, so the SRAM paths are estimates.
