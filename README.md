# Vyatka-DFU

Vyatka-DFU is the flood-and-spot depth fusion unit of a time-of-flight camera path. During each flood frame it samples the flood depth around up to 1,024 calibrated dot positions, accumulates the residuals against the dots' spot depths into the normal equations of a 41 x 31 grid of nodes, solves each node's regularized 4 x 4 system in FP32 by LDL^T on two solver clusters, and corrects the next flood frame pixel by pixel. It is one flat ASAP7 block, `vyatka_dfu`, closed at 1.2 GHz in an L-shaped outline, with 15 SRAM macros and about 76,500 cells after synthesis.

![Routed layout](runs/final.png)

**The block is not signed off.** The flow runs at full size from synthesis to a routed layout and a GDS (run final3), with no router violation and functional timing met at SS, TT and FF. Scan-shift hold misses by 7.2 ps on one crossing, the clock, power, IR-drop, DRC, LVS, equivalence and gate-level checks have not been run on the routed layout, and every such item stands in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +23.7 ps (sign-off timing, extracted) | final3 |
| Register-port clock | 5 ns | met in the same run | final3 |
| Setup uncertainty | 25 ps core, 150 ps register port | in the constraints; the early sign-off run passes them | place5 |
| Hold at SS and FF, 10 ps uncertainty | met | func: +18.0 ps at SS, +7.1 ps at FF. shift: -7.2 ps at FF on 5 ends of one crossing (open) | final3 |
| Port budgets | 330 ps in, 415 ps out, 2.25 ns register port | in the constraints from the mean clock arrival, timed in the same run | final3 |
| SLVT share | at most 35% of cells | 12.4% at synthesis | place4 |
| Static IR drop | at most 3% per rail | not measured yet (open) | |
| Cluster bounding box | within 1.5 x cell area / 58%, no overlap | 7,482 and 7,486 um2 against about 9,900, no overlap | place4 |
| Routing | M1 to M7 for signal, M8 and M9 for power | no overflow and no router violation; sign-off's routing check passes | final3 |
| Frame throughput | at most 307,264 cycles a frame | 307,230 | bench workload |
| Node interval | at most 48 cycles | 48 | bench workload |
| Planned size | about 88,000 placed cells | 76,457 cells after synthesis | place4 |

Every run is in `runs/runs.csv`, with a short record of each run that decided something in `runs/`. The layout figures are of commit 32b8aa3. The bench figures come from `signoff run signoff/vyatka_dfu.toml --only lock,design,bench`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and its accuracy tests |
| `tb/`, `tests/` | top-level testbench, unit testbenches, cases and their generators |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts: floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Verilator, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy and pytest, and the sign-off command `signoff`, which judges what the project builds.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the generator checks, the unit testbenches, `signoff run signoff/vyatka_dfu.toml --only lock,design,bench` with the mutant check, synthesis, floorplan and placement at full size, `signoff run --early` on the placed DEF, and the project's floorplan and scan check. Each layout stage saves its database under `build/` and reruns only when the content of its inputs changes.
