SRAM clock gates by ECO on release 1.0: run eco1
================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) took release 1.0's final
database (commit 8315218, run signoff3) and put an ``ICGx1`` ahead of each of
the 15 SRAM clock buffers, with the macro's chip enable on ``ENA`` and
``scan_en`` on ``SE``. Every start cell was locked, the fillers were taken out
and put back after routing, and only the 51 nets whose connections changed were
routed again. The stage runs in under 3 minutes at 6 threads. The whole sign-off
command then ran on the ECO's configuration (``signoff/vyatka_dfu-power.toml``)
as run eco1, before the ECO's views were committed and its figures recorded, so
its ``rebuilt`` and ``record`` checks failed and every other check passed.

Three things in the first runs of the stage needed a fix:

- With ``ICGx1_ASAP7_75t_R`` everywhere, the spot table's gate enables missed
  their setup at SS by 48, 6, 20 and 5 ps (global-route estimate), as the
  design review foresaw (P2). The table's enable is the end of a 15-level path
  from the dot queue, and the RVT gate wants 57 to 85 ps of setup. The spot
  table's four gates are SLVT (34 to 50 ps of setup), and the paths to those
  gates are repaired with 30 ps of margin, given to the repair as uncertainty at
  the gates' clock pins so that it touches these paths alone: 7 cells resized
  (2 up, 5 to a faster threshold voltage) and none moved. No gate needed the
  registered superset of accesses that the plan keeps in reserve.
- Three moment banks share one chip enable, and with three gates on it its slew
  reached 363 ps at SS. The repair of slew added 2 buffers on that net.
- Hold repair with a 3 ps margin, as in release 1.0's stages, added 1,071
  buffers on global-route estimates and 452 with release 1.0's extracted
  parasitics, most of them on ends that already met hold. The stage now keeps
  release 1.0's extraction for every unchanged net (``scripts/spef_filter.py``
  drops the changed ones, which are estimated from their global routes with the
  extraction rules), and repairs only the ends that miss, each to 3 ps beyond:
  1 buffer, on the moment bank 0 data input that missed by 2.3 ps.

Timing at the macros, from each layout's own extraction
(``make eco-report``, in ps, release 1.0 / ECO):

==============  =============  =============  ==============  ==============  =============  =============  =============
Macro           Clock SS       Clock FF       Gate enable SS  Input setup SS  Input hold FF  Read setup SS  Read hold FF 
==============  =============  =============  ==============  ==============  =============  =============  =============
store [0]       296.9 / 324.0  154.0 / 164.6  191.0           184.9 / 206.1   62.2 / 49.0    528.9 / 501.8  127.2 / 148.4
store [1]       316.5 / 342.9  162.6 / 173.1  237.0           220.3 / 242.0   34.4 / 22.8    500.7 / 474.4  146.2 / 167.9
store [2]       297.0 / 327.1  154.1 / 165.7  191.1           181.4 / 205.2   62.1 / 48.8    529.5 / 499.4  127.1 / 150.9
store [3]       289.7 / 314.1  148.2 / 157.5  176.8           200.4 / 220.1   44.3 / 34.0    534.8 / 510.4  117.7 / 137.5
store [4]       294.4 / 322.0  152.1 / 162.4  166.4           174.3 / 196.3   69.5 / 56.8    534.1 / 506.5  121.1 / 143.1
moment [0]      312.3 / 338.3  161.0 / 171.2  123.7           18.1 / 18.6     10.3 / 5.0     502.2 / 476.3  136.9 / 158.1
moment [1]      319.8 / 344.6  163.4 / 173.3  131.5           20.4 / 40.8     21.9 / 10.1    498.5 / 473.8  139.0 / 159.4
moment [2]      289.6 / 315.7  150.0 / 160.1  166.1           27.4 / 49.1     26.8 / 14.7    523.9 / 497.8  117.9 / 139.7
moment [3]      311.3 / 337.0  160.5 / 170.7  173.8           126.1 / 146.9   15.4 / 2.9     489.0 / 463.4  137.4 / 158.2
line even rows  298.4 / 322.4  158.1 / 167.2  97.1            171.5 / 190.5   16.9 / 6.7     376.0 / 354.3  125.7 / 144.8
line odd rows   298.5 / 322.2  158.1 / 167.2  103.3           175.3 / 194.1   22.2 / 12.2    357.7 / 336.3  124.5 / 143.4
table [0]       309.2 / 327.1  159.6 / 167.9  34.7            60.6 / 78.0     20.8 / 13.1    538.5 / 525.7  142.6 / 149.6
table [1]       299.8 / 319.0  153.9 / 162.6  46.2            75.4 / 93.2     18.0 / 10.3    525.2 / 506.0  130.7 / 145.6
table [2]       309.7 / 327.5  159.9 / 168.3  35.9            64.6 / 81.7     12.9 / 5.2     537.5 / 525.4  143.3 / 150.2
table [3]       300.1 / 319.4  154.1 / 162.9  46.1            77.8 / 95.7     20.0 / 11.2    523.9 / 504.6  131.1 / 146.0
==============  =============  =============  ==============  ==============  =============  =============  =============

The macro clock now arrives 18 to 30 ps later at SS and 8 to 12 ps later at FF,
the spot table's less because its gates are SLVT. The gate enables keep at
least 34.7 ps of setup at SS, the gate's own setup counted, against the 25 ps
that the plan asks. Setup into the macros gains, the read paths lose 12 to 30 ps
of their 336 ps or more, and the worst hold at a macro input at FF falls from
10.3 to 2.9 ps (moment bank 3, ``wd_in``).

===========================  ==========================  ==========================
Figure                       Release 1.0 (signoff3)      ECO (eco1)
===========================  ==========================  ==========================
Power at TT on the workload  108.99 mW                   62.97 mW
SRAM views, clock energy     48.38 mW                    2.64 mW
Clock tree                   4.16 mW                     3.95 mW
Flops                        7.19 mW                     7.16 mW
Setup, worst, SS / TT / FF   +18.5 / +157.2 / +207.4 ps  +18.0 / +158.8 / +209.5 ps
Hold, worst, SS / TT / FF    +18.3 / +10.7 / +5.0 ps     +18.3 / +10.7 / +2.1 ps
IR drop, VDD / VSS           2.36% / 2.76%               1.48% / 1.44%
Cells (no fillers or taps)   88,990                      89,008
SLVT share                   11.11%                      11.11%
Wire length                  895,459 um                  895,770 um
Mutants, all / control       30/30, 20/20                30/30, 20/20
===========================  ==========================  ==========================

The power split, from each run's power of every instance and its activity
(``scripts/power_split.py``, in mW at TT on the workload):

=================================  ======================  =============
Part                               Release 1.0 (signoff3)  ECO (eco1)
=================================  ======================  =============
SRAM macros, 3 mW each as stated   45.000                  45.000
SRAM views, clock energy           48.381                  2.640
SRAM views, other pins             0.076                   0.048
SRAM views, leakage                1.933                   1.933
Flops and the lockup latch         7.152                   7.118
Clock tree and clock gates         4.160 (1,583 cells)     3.940 (1,598)
Other logic                        2.136                   2.135
Standard-cell leakage              0.156                   0.156
Block                              108.995                 62.970
=================================  ======================  =============

The measured SRAM clock energy, 2.640 mW, equals what the chip-enable duties of
release 1.0's workload predict (specification, section Power). Like that
prediction it rests on SRAM views that charge clock energy on every edge; a
compiled macro whose view conditions its clock energy on the chip enable would
show a smaller saving.

The ``[frozen]`` check against release 1.0's final DEF (ports, pins, pin order,
outline and placement kept) passed with 0 changes: cells_added 18 (15 gates,
2 slew buffers, 1 hold buffer), cells_resized 7, cells_moved 0,
cells_removed 0, nets_rerouted 68. The stage's own count gives 241 fillers
replaced. A first configuration named them under ``except``, and the check
failed on that list, because it matched no change: the check counts no filler
as a start cell. The list was dropped.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 442 s
   PASS  slack        36 of 36 items passed, 1397 s
   PASS  power        4 of 4 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 2346 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2628 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: power_mw=62.97 setup_slack_ns=0.017981 hold_slack_ns=0.002094
   SIGNOFF FAIL vyatka_dfu-power (not signed off): 29 passed; failed: rebuilt, record

The project's own checks on the ECO's layout (``make eco-checks``) all passed:
the flow check, the targets, the floorplan and the final chains (16 of 1,030 to
1,031 flops), the hold classes (1 buffer added by the ECO), the top check on
the ECO's views at SS and FF, the scan shift through every chain of the ECO's
netlist, the four-state reset on that netlist, and the gate wiring check.

``runs/eco.png`` is the layout picture. The gates stand beside their clock
buffers at the macros' pin edges and are too small to show at its scale.

Unchecked here: the shift scenes of the flow hold ``scan_en`` at 1, which
passes no edge through a gate, so the flow does not time the macros in shift
mode; sign-off does, and its shift hold at FF is +2.1 ps. DRC ran on 124 of the
die's 616 windows in this run.

Correction. The statement above that a gate with ``scan_en`` at 1 passes no
edge, so that the flow does not time the macros in shift, is wrong. The gate is
open in shift, and the flow's timer keeps its rising arc, so the flow's shift
scenes timed the macros: the worst shift hold at FF of this layout, 2.9 ps, is
at a moment bank's ``wd_in[57]``. OpenSTA alone drops that arc, and ``make
shift-macros`` now reports every macro input in shift (integration document,
section Release 1.2).
