Spare cells on release 1.1: run spares1
=======================================

``make spares`` planned 108 spare groups on release 1.1's final DEF
(``scripts/spare_plan.py``) and put them into its filler space
(``flow/spares.tcl``): 90 groups on a triangular grid of 23 um over the
standard-cell area of the L, 2 where a cell was still beyond 15 um of every
group, and 16 richer groups beside the three places that release 1.3 changes
(10 at the core register block, 3 at each solver loader). Every start cell was
held, legalization moved no spare, only the 216 tie nets were routed, and the
router reported no violation. The stage and the final stage took 2.5 minutes at
6 threads.

.. code-block:: text

   spares: 2080 cells in 216 tie nets
   spares: 0 spares moved in legalization
   spares: 0 start cells moved
   [INFO DRT-0199]   Number of violations = 0.

A grid group holds two ``SDFHx1``, two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, an XNOR2, a ``BUFx4`` for 100 um of wire, two ``BUFx2`` (the
flow's hold-repair buffer) and a tie-high and a tie-low cell. A group beside a
place holds 8 NAND2, 6 NOR2, 6 inverters, 4 AOI22 and 6 OAI22 in place of the
grid mix, because release 1.3's count there is mostly NAND2, NOR2 and OAI22
(specification, section Spare cells). A square grid of 19 um, the first plan,
needed 146 groups, since its points lie 14.1 um from its cells' corners; the
triangular grid covers the same reach with 23 um between points.

Sign-off on this layout: ``make spares-signoff-full`` (``--record``) passed
every check but ``mutants``, whose runs included the capture bench as an extra
bench. The mutant check builds the benches on its own copies of the RTL, where
the capture bench's hierarchical paths into the SRAM wrappers do not exist:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 330 s
           error run: the bench does not build: %Error: tests/capture/vyatka_dfu_capture_tb.sv:17:19:
           Can't find definition of 'core_rst' in dotted variable/method: 'bench.dut.core_rst'
   PASS  frozen       5 of 5 items passed, 387 s
   PASS  slack        36 of 36 items passed, 991 s
   PASS  equiv        6 of 6 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  constrained  19 of 19 items passed, 2115 s
   PASS  drc          3 of 3 items passed, 2205 s
   figures: power_mw=62.971 setup_slack_ns=0.017981 hold_slack_ns=0.002095

The capture bench was taken out of the configuration again, and stays an own
check (``make check-capture``). The structure, equivalence, crossings and
constrained checks passed with the spares as they are: sign-off needs no entry
for cells that drive nothing, or for the spare flops' tied clocks.

Two of the project's own checks counted the spare flops as design flops: the
flow check read their 216 clock pins as unclocked register pins, and the chain
checks (floorplan and scan shift) counted them as scan flops in no chain. The
spare flops carry no clock and stand in no chain by design, so for release 1.2
the flow check reads the constraint report with exactly those pins taken out
(``scripts/spare_setup_filter.py``), the final chains are traced with the
spare flops set aside (``scripts/check_spare_chains.py``), and the scan shift
runs on a copy of the netlist without the spares
(``scripts/strip_spares.py``). Each of the three stops when anything else would
be taken out, and each refused its bad inputs (``make spares-check-flow-bad``).

====================================  ================  ================
Figure                                Release 1.1       Release 1.2
====================================  ================  ================
Cells (standard, without fill)        89,008            91,088
Spares added                                            2,080: 312 NAND2, 280 NOR2, 280 INV,
                                                        156 AOI22, 188 OAI22, 108 XNOR2,
                                                        216 SDFHx1, 108 BUFx4, 216 BUFx2,
                                                        108 TIEHI, 108 TIELO
Reach, every placed cell to a group                     14.40 um worst, 13.01 um at 99%
Setup, func, SS / FF (sign-off)       +17.98 / +209.5   +17.98 / +209.9
Hold, func, SS / FF (sign-off)        +18.27 / +2.09    +18.27 / +2.10
Setup, shift, SS / FF (sign-off)      +767.8 / +800.8   +767.8 / +800.8
Hold, shift, SS / FF (sign-off)       +18.27 / +2.09    +18.27 / +2.10
SRAM inputs in shift, setup SS /      +9185.6 / +2.9    +9185.6 / +2.9
hold FF (``shift-macros``)
IR drop, VDD / VSS                    1.475% / 1.435%   1.475% / 1.435%
Power at TT on the workload           62.970 mW         62.971 mW
Leakage at TT                         2.0892 mW         2.0894 mW
SLVT share                            11.1%             10.9%
Cluster boxes (um), 0 and 1           unchanged         the same boxes
Chains                                16 of 1,030-1,031 16 of 1,030-1,031
``[frozen]`` against release 1.1      (against 1.0)     5 of 5 kept; 2,080 added,
                                                        0 removed, resized or moved,
                                                        574 nets rerouted
====================================  ================  ================

The router laid 358 existing nets again beside the 216 tie nets, which the
``[frozen]`` figure counts. Slacks moved by at most 0.5 ps. The cluster boxes
were measured by the clusters' own instances on both final DEFs (cluster 0
97.956, 98.550 to 162.108, 215.460 um; cluster 1 185.490, 1.350 to 249.642,
119.070 um).

Release 1.3's needs within 15 um of each place, against what stands there
(``make check-spares``):

.. code-block:: text

   place       x_um   y_um  SDFHx1  NAND2x1  NOR2x1  INVx1  AOI22x1  OAI22x1  XNOR2x1  BUFx4  BUFx2
   registers  231.5  106.1    24/8    84/80   64/52  64/44    42/30    62/48     12/0   12/8   24/0
   loader_0   132.0  106.9     8/0    26/12   20/20  20/12     13/4     19/2      4/0    4/4    8/0
   loader_1   192.5   81.4    10/0    28/12   22/20  22/12     14/4     20/2      5/0    5/0   10/0

The project's own checks on the layout (``make spares-checks``) all passed:
flow, targets (7 of 7), floorplan and final chains, hold buffers by class
(2,006, none added), the top check on the functional SS and FF, shift SS and
FF and TT models, scan shift through all 16 chains, the four-state reset, the
SRAM gate wiring (15 of 15), the spare check and the SRAM macros' shift
timing. ``make check-spares-bad`` showed the spare check failing on a copy
with one group removed (96 cells beyond reach), one spare moved into the
notch, and one spare output on a design net.

Not checked in this run: no own equivalence run compares release 1.2's netlist
with release 1.1's (sign-off's ``equiv`` and ``rtl`` passed), and the DRC
check judged its default draw of windows alone.
