Release 2.0 timing study: run study1, and the first layout: run grade1
=====================================================================

Run study1 is the timing study of release 2.0, the 1.3 GHz speed grade
(``core_clk`` at 769 ps). It synthesized release 1.3's patched RTL as it stands
on the grade's constraints (``constraints/1g3/func.sdc``: 769 ps, 25 ps setup
and 10 ps hold uncertainty, 5% derates on cells and nets and 10% on the SRAMs,
crossings and reset inputs bounded by 769 ps), laid the floorplan out with
release 1.3's signal pins, macro columns and M8/M9 mesh (G4), and placed it with
scan flops, clock gates and release 1.0's placement stage unchanged, at the
flow's 6 threads. Commit 3ced833 holds its scripts (``make g13-place``, ``make
study-1g3``); the build was made from the same files before they were
committed.

Because placed timing met 769 ps, the study also ran the next stage, release
2.0's clock step with the SRAM gates kept (G2), and then the rest of the flow
to a final layout (run grade1: spares after the tree, routing, final stage).

Synthesis and placement
-----------------------

- Synthesis at 769 ps: 78,006 cells, 16,495 registers, area 26,230 um2 (at
  833 ps: 77,625 cells, 26,168.5 um2). Its own estimate missed 769 ps by 30 ps,
  on a multiply-add path (``u_fma`` ``magnitude_2`` to ``sticky_3``).
- Floorplan: die area, the 225 signal pins in order, the 15 macros and the
  4,393 special wires on M8 and M9 equal release 1.3's final DEF
  (``make g13-floorplan-check``).
- Placement, SS, placement parasitics, ideal clocks: worst setup +16.8 ps, TNS
  0, worst hold +6.9 ps; 50% utilization of the die (28,688 um2); routable
  (tightest area 116%). SLVT 11,837 of 86,118 standard cells (13.7%), LVT
  17,954, RVT 56,327.

Endpoints by class
------------------

No endpoint fails at placement, nor after the clock tree, so the study lists
the endpoints within a margin: 38 ps (5% of the period) at placement with ideal
clocks, and 25 ps (the setup uncertainty) after the tree, with propagated
clocks and the port budgets from the mean register arrival. Counts, worst slack
in ps, and one worst path of each class (``make study-1g3``; after the tree
``STUDY_STAGE=cts STUDY_DB=build/1g3/cts/cts.odb STUDY_MARGIN=25``):

=====================================  ===============  ================  ==========================================================
Class                                  Placement, <38   Clock tree, <25   Worst path after the tree (placement where none)
=====================================  ===============  ================  ==========================================================
Register-file read into operand flops  1, +35.9         0                 ``u_sequencer.cmp_slot_q[1]`` to ``u_regfile.g_read[5].operand[31]`` (placement)
Register-file entries (results)        0                0
Multiply-add stages                    138, +21.9       96, +14.0         ``u_fma.product_sum_1[1]`` to ``u_fma.magnitude_2[46]``
Add-compare stages                     59, +23.9        39, +15.8         ``u_addcmp.bigger_1[8]`` to ``u_addcmp.add_result[20]``
Reciprocal seed stages                 0                0
SRAM read                              0                0
SRAM write                             6, +24.0         15, +3.9          ``u_update.s4_term8[1]`` to moment bank 2 ``wd_in[13]``
SRAM gate enables (G2)                 0                0                 worst at the final layout +41.5 ps (below)
Stream and register ports              0                1, +20.1          ``flood_tvalid`` to ``u_flood_skid.in_ready``
Control and other units' logic         95, +16.8        65, +14.9         ``u_spot_sampler.u_window.product_1[1]`` to ``weighted_sum[22]``
=====================================  ===============  ================  ==========================================================

The worst class after the tree is the SRAM write into the moment banks, the
read-modify-write adder chain of ``u_spot_accumulator`` (a ripple of ``FAx1``
carries into ``wd_in``). The multiply-add and add-compare classes hold most of
the near-critical endpoints, in both clusters alike.

What the classes decide
-----------------------

The study's order is floorplan and placement, then sizing and SLVT within the
cap, then RTL. Nothing fails after placement and the clock tree, and SLVT stays
at 13 to 16% against the cap of 35%, so no RTL change is called for: release
2.0 takes no speed patch, and the read multiplexer is not copied (G5). The
flow's own repair after the tree and at global route is the sizing step.

Run grade1: the first layout
----------------------------

``make g13-final`` then ran release 2.0's clock step, the spare groups, routing
and the final stage:

- Clock tree: core_clk latency 314.8 to 339.0 ps, skew 24.3 ps. The 15 SRAM
  macros take their clocks through their own gates, each gate fed from an
  ungated leaf two or three levels up, the macro pins at 288.7 to 340.1 ps
  against a flop mean of 342.1 ps. The spot table's four gates are SLVT.
- Spares: 2,096 cells in 109 groups on free sites after the tree; no spare and
  no other cell moved in legalization; none in a chain.
- Global route: -5.3 ps before repair, +10.3 ps after; no router violation.
- Final stage, extracted, SS: setup +11.6 ps (``u_addcmp.add_result[16]``),
  hold +6.1 ps at FF; shift setup +705.2 ps, hold +6.1 ps.
- Own checks: drop-in floorplan, LEF pins equal release 1.3's (227 pins), flow
  check 0 faults, 7 of 7 targets met (utilization 61.7%, SLVT 15.6% of 92,850
  cells, clusters within their boxes, core_clk spread 42.5 ps and latest
  354.8 ps at SS), floorplan and chains (16 of 1,030 to 1,031, no spare in a
  chain), spare check PASS (no cell beyond 15 um), every one of the 15 SRAM
  gates wired to its macro before and after layout.
- SRAM gate enable setup at SS, by macro, worst first: spot table bank 0
  +41.5 ps, bank 2 +46.6 ps, banks 1 and 3 +69.9 and +70.0 ps, line buffer
  even rows +96.0 ps, moment banks +109.8 to +183.4 ps, correction store
  +127.7 to +157.7 ps (``make g13-macro-report``).

Not run in this record: the sign-off of release 2.0's configuration, its top,
scan, reset and shift-macro checks, and equivalence of its netlists; those are
in the records that follow.
