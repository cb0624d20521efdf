Stacked SRAMs set apart, and the first clean route
==================================================

Stacked SRAMs now stand four rows (1.08 um) apart in the floorplan, so that the
lowest pin of the upper one can be reached (``runs/route1.rst``). The correction
store's and the spot table's stacks each grew by 1.08 um, and the floorplan
check stayed clean. The new placement (place5) lost timing in legalizing after
its repair, which had ended at +14.1 ps:

.. code-block:: text

   max displacement           86.3 u
   worst slack max -198.8
   u_spot_accumulator.u_update.s4_term13[17]$_DFF_P_/D  783.8  982.6 -198.8 (VIOLATED)

Repair after the clock tree won all of it back (cts5, +2.7 ps). The tree matched
cts4's (latency 315.5 to 349.9 ps at SS, skew 34.4 ps, 48.1 ps of slew at the
worst register), and the SRAM clock pins arrived at 306.6 to 353.1 ps against
a mean of 353.1 ps at the flops. Global route passed without overflow, and the
detailed route closed with no violation in 52 s:

.. code-block:: text

   [INFO GRT-9010] 120 gcell edges exceed the adjusted capacity by 124 tracks; all have free tracks.
   Total wire length = 930214 um.
   Total number of vias = 1148748.

The final stage extracts the routed layout once, with the kit's one set of
rules, and reads the SPEF at both corners:

.. code-block:: text

   worst slack max 11.6
   tns max 0.0
   worst slack min 6.9
   u_depth_slice.out_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1083.4 1071.8   11.6 (MET)
   u_spot_accumulator.u_walk.first_v[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  198.7  205.6    6.9 (MET)

==============================  ============  ============  ============  ============
Figure                          place5        cts5          route3        final2
==============================  ============  ============  ============  ============
WNS setup, ps                   -198.8        +2.7          +12.1         +11.6
TNS setup, ps                   -3,051.6      0.0           0.0           0.0
WNS hold, ps                    +3.5          +10.0         +10.1         +6.9
Hold buffers added              none          3,684         2,393         none
Router violations               not routed    not routed    0             0
Design area, um2                28,397        28,918        29,117        29,117
==============================  ============  ============  ============  ============

Route3's figures are those after repair at global route (before it: -2.1 ps
setup, +2.0 ps hold). The GDS holds 247 of the kit's cells, and the two fakeram
views stay empty black boxes, since the kit has no layout for them.

The sign-off subset on final2 passed placement, grid and macros. Its timing runs
met setup and hold in the functional mode (hold +24.8 ps at SS, +14.5 at TT,
+7.5 at FF), but two things that the flow's repairs never see failed. In scan
shift, hold from the register port into the core missed by 96.6 ps at SS, and at
SS 148 scan enable pins had up to 439 ps of slew against a limit of 320. The run
was stopped there, and ``runs/route4.rst`` has the causes and the fixes.
