Placement with the west pins between the macro blocks
=====================================================

The second placement followed three changes from the first: the west pins
share the gap between the correction store and the sampler block (streams on
top, then clock and reset, then scan), the layout flow bars the same cells as
synthesis, and the RTL had moved on (80,179 cells, 18,034 flops). The outline
stayed at 275.562 x 220.860 um, since the scan netlist's area at 58% needs
48,863 um2 of L core and the L holds 49,046 um2.

.. code-block:: text

   worst slack max -18.8
   tns max -96.8
   worst slack min -1.3
   u_spot_accumulator.u_update.s4_wvr_low[19]$_DFF_P_/D  761.6  780.4  -18.8 (VIOLATED)
   u_correction_store.access_valid$_DFF_P_/D             745.3  760.6  -15.3 (VIOLATED)

Ten endpoints miss: nine in the accumulator's moment update and one in the
correction store's arbiter. The worst path starts at ``s3_wv[2]``, whose
inverter tree feeds the partial products of the next stage's multiplier with
a 177 ps slew, and ends in a chain of full adders. It is an RTL matter of
that stage's fan-out rather than of the floorplan, since both ends sit in the
accumulator's channels.

The congestion estimate found the design routable. The tightest spot, at
(163, 119) um, is the inner corner of the L where fence 0 meets the south arm.

==============================  ============  ============
Figure                          place1        place2
==============================  ============  ============
WNS setup, ps                   -8.0          -18.8
TNS setup, ps                   -15.9         -96.8
Endpoints missing setup         2             10
WNS hold (ideal clocks), ps     +2.8          -1.3
Design area, um2                29,071        29,289
Utilization over the L          59.3%         59.7%
Cluster 0 bounding box, um2     7,491         7,436
Cluster 1 bounding box, um2     7,517         7,481
Floorplan check                 3 faults      0 faults
==============================  ============  ============

The setup target at placement is a miss of at most 5% of the period (42 ps),
which both runs meet. Hold is not judged before the clock tree. The SRAM
timing rests on typical-only views and is an estimate.
