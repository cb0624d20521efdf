MIN_SPOTS in metal on release 1.2: runs minspots1 and minspots2
================================================================

``make min-spots-eco`` maps release 1.3's register onto release 1.2's spares
(``scripts/min_spots_eco.py``) and makes the connections on release 1.2's final
database (``flow/min_spots.tcl``). Only connections change: the used spares
leave their tie nets, their outputs get new nets, and the retargeted pins (the
D inputs of ``select_group[0]``, ``access_rdata[3:0]`` and both loaders'
``waiting_sparse``, and one scan input in each of chains 0 to 4) leave the old
logic, which stays in place and drives nothing. The router then lays only the
nets that the edits touched. Mapping and routing took under two minutes at 6
threads, the final stage two more.

.. code-block:: text

   min_spots: 139 new nets, 259 nets touched
   min_spots: wires of 120 nets cleared
   [INFO DRT-0199]   Number of violations = 0.
   min_spots: 0 cells added, removed, moved or resized

The mapping
-----------

The four register flops must stand on the chains of 1,030 flops (S3), and all
five of those chains run in the west arm, 90 um from the bridge's address and
write flops. Each flop is the spare nearest a link between two flops of one
``core_clk`` leaf net. Its clock goes to that net, its scan input takes the
link's net, and the link's second flop takes the spare's output.

============================  ==================  ==========================
Role                          Where               Cells
============================  ==================  ==========================
MIN_SPOTS[3:0]                west arm, chains    ``spare_061_flop0``,
                              3, 4, 0, 1          ``spare_061_flop1``,
                                                  ``spare_027_flop0``,
                                                  ``spare_049_flop0``
Write enable and next state   beside the flops,   address decode from the
                              from the spot       address copies that run
                              table's copies of   there for the spot table,
                              the address         one OAI22 a bit
Read path at 0x009            beside the select   ``select_group[0]`` takes
                              flops               the decode of 0x009; one
                                                  OAI22 a bit of the word
Compare                       each loader's       g and p terms, one
                              place of release    carry-lookahead level,
                              1.2                 the zero flag of bits 15:4
Zero flag of count bits 15:4  beside the count    two parts, one for each
                              register            half of the register
============================  ==================  ==========================

The script reuses existing nets that already carry part of a decode. It
evaluates the logic after the address, select and count flops from the cells'
Liberty functions, and three such nets served: ``u_reg_core_registers._1196_``
(8 of the 12 address literals of 0x009), ``u_reg_core_registers._0435_`` (4 of
the 8 select literals) and ``_5781_`` (count bits 14 to 11 zero). Synthesis had
merged the two loaders' constant compares into one gate tree beside the count
register, since both loaders take the same node word. The count therefore
reaches each loader's compare as four bits and one zero flag, routed north
with spare ``BUFx4``, and the old tree stays in place and drives nothing.

``eco/min_spots_roles.tsv`` lists every spare that the change takes and its
role; ``make min-spots-roles-check`` holds it to a fresh mapping.

Timing
------

The first mappings put the next-state logic at the bridge and ran its result to
the west arm, and missed setup by 482 ps. Reusing existing decode nets, moving
the write side into the west arm onto the spot table's address copies, and
placing the reset on the data so that the enable passes one gate brought the
miss to 31.8 ps on three ``MIN_SPOTS`` inputs, at single-cycle timing
(sign-off run of this layout, ``build/signoff/minspots4``):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1368 s
   figures: power_mw=62.983 setup_slack_ns=-0.022588 hold_slack_ns=0.001642
   SIGNOFF FAIL vyatka_dfu-minspots (not signed off): 28 passed; failed: slack, record

   Startpoint: u_reg_bridge.access_addr[0]$_DFFE_PP_
        ... spare_053_buffer, spare_052_buffer (address bit 0 from the bridge)
        ... five gate levels of the decode, spread over four grid groups
        ... spare_037_oai22/Y
   spare_049_flop0/D      1059.4 1091.1  -31.8 (VIOLATED)

The west arm has only grid groups, about 8 NAND2 and 8 NOR2 within 25 um of the
flops, so the decode spreads over 50 um. The cause is the path's timing
relation, not its placement: the bridge takes a request's address and word in
IDLE and raises ``access_write`` one cycle after DECODE, so both have held for a
cycle whenever a write takes them, and while ``access_write`` is low the
register keeps its value whatever they are. ``constraints/min_spots.sdc`` gives
the paths from the bridge's address and word bits 3:0 into the four flops'
D inputs two cycles (hold on the launching edge). ``make bench-1.3-write-hold``
binds a check into the bridge on release 1.3's RTL: in 134 writes over the
top-level bench's workload, rmw, malformed and reset runs and the register
bench, the address and word never changed under ``access_write``, and the check
fails on a bridge that writes in the cycle in which it takes the request
(``make bench-1.3-write-hold-bad``). With it the stage's worst setup slack at
SS is +13.4 ps, the block's own from release 1.2.

New paths after extraction (``make min-spots-report``, SS for setup, FF for
hold):

.. code-block:: text

   MIN_SPOTS -> loader 1 waiting_sparse   setup +119.0
   MIN_SPOTS -> loader 0 waiting_sparse   setup +243.4
   MIN_SPOTS -> access_rdata[3:0]         setup +288.1 to +411.8
   count -> waiting_sparse (worst)        setup +43.7
   MIN_SPOTS D, func and shift FF         hold  +49.1 least
   new chain links, shift FF              hold  +21.4 least (spare_027_flop0/SI)

No path needed a hold repair, so no spare ``BUFx2`` was used for hold.

Own checks
----------

``make minspots-checks`` passed every check on this layout: the flow check
(setup +13.4 ps at SS with the multicycle paths, hold +2.5 ps at FF), targets 7
of 7 (utilization 61.1%, SLVT 10.9%), the floorplan and the final chains (16
chains of 1,030 to 1,031, all 16,495 scan flops chained), 2,006 hold buffers
with none added, the top check on the SS, FF, shift SS, shift FF and TT models
(208 ports, no arc beyond 5 ps), the scan shift through every chain of the ECO
netlist, the four-state reset, the 15 SRAM clock gates, the spares left (1,941
cells in 108 groups, reach 14.40 um worst and 13.00 um at the 99th percentile)
and the SRAM macros in shift (setup +9,185.4 ps, hold +2.5 ps). Each check that
set the spares aside now sets aside only the unused ones, read from the roles
file, and ``make minspots-checks-bad`` showed each refusing a roles file that
leaves out a used flop. The loaders' places of release 1.2 no longer hold twice
the counted needs in NOR2 and ``BUFx4`` (loader 0 NOR2 15 of 20, ``BUFx4`` 0 of
4; loader 1 NOR2 17 of 20), which the spare check now reports.

The final stage ran again at 20:43 once ``constraints/min_spots.sdc`` joined its
inputs. Netlist, SPEF and DEF came out byte for byte as before, the GDS differed
in its dates only, and the views rebuilt byte for byte.

Sign-off
--------

Run minspots2 (``signoff run signoff/vyatka_dfu-minspots.toml --record``, with
the multicycle paths and the seven views): SIGNOFF PASS in 51 minutes.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 418 s
   PASS  slack        36 of 36 items passed, 1363 s
   PASS  exceptions   3 of 3 items passed, 2321 s
   PASS  ir           2 of 2 items passed, 2533 s
   PASS  drc          3 of 3 items passed, 2804 s
   PASS  mutants      2 of 2 items passed, 2948 s
   PASS  rtl          7 of 7 items passed, 3079 s
   figures: power_mw=62.983 setup_slack_ns=0.017978 hold_slack_ns=0.001642 exceptions=12 multicycles=3
   SIGNOFF PASS vyatka_dfu-minspots: 30 passed; not applicable: antenna, levels, faults, record

The ``equiv`` check matched the four spare flops with ``min_spots[3:0]`` by
function and proved every register. Two earlier mappings had failed it, each
from a mistake of the script mended before this run: one joined two inverters
into a loop, and one moved a register's logic onto another spare flop while
the clock and scan wiring stayed on the first. The worst hold at
FF is +1.6 ps, against release 1.2's +2.1 ps, at the moment banks'
``wd_in[57]``, where the router relaid a neighbour of the new nets. The figures
are in ``runs/signoff.csv`` and in the README, section Release 1.3.

Not run here: the release run (``--release``) on this configuration, and a
clean ``make signoff-1.3``.

Masks
-----

``make min-spots-masks`` compares the routing of release 1.2's and release
1.3's final DEFs. The router relaid 398 nets, the touched ones and their
neighbours, on every routing layer up to M7.

.. code-block:: text

   layers touched (shapes added or removed): M1 1093, V1 1093, M2 6245, V2 2546, M3 6166,
     V3 1115, M4 3306, V4 873, M5 2812, V5 569, M6 1736, V6 533, M7 824
   layers untouched: M8, M9, V7, V8

A respin of the change therefore needs the masks of M1 to M7 and V1 to V6. M1
is touched only by the via landings on the spares' pins.

Not checked
-----------

- No own equivalence run compares the ECO netlist with the resynthesized RTL;
  sign-off's ``equiv`` and ``rtl`` checks do, register by register.
- The multicycle paths rest on the bench's writes, not on a proof of the
  bridge's state machine.
- The mapping script places by distance alone, without timing; a change of its
  inputs can move the result by tens of picoseconds.
