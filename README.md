# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with ten SRAMs and a 64-pad ring.

![routed layout of eco-3](runs/route.png)

## Targets and results

Figures come from the runs named in the last column, each on the commit that the
runs table (`runs/runs.rst`) gives for it. The newest database is eco-4, the post-route eco
of route-3 on commit 690c785. eco-3 (commit 703c153) was judged by every check but the
bench, mutants and coverage; eco-4, which routes the clock trunk whole, by the routing,
timing, antenna, parasitics, DRC and LVS checks (`runs/route3.rst`).

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (at most 64,000) | 35,092 at four lanes | synth-4 |
| throughput | 384 hypotheses per block | 256 (four lanes) | bench `workload` |
| block span | 20,480 cycles | 16,398 cycles | bench `workload` |
| core clock, placed | WNS no worse than -0.42 ns | +0.317 ns in func and bist | route-3's placement |
| core clock, routed | 120 MHz at the slow corner | setup WNS -0.320 ns (12 endpoints), hold -0.196 ns in scan (not met) | eco-4 |
| die aspect | at most 1.2 | 1.09 (2,369 x 2,181 um, 5.17 mm2) | place-2 |
| core utilization | 53% after scan replacement | 53.9% | place-2 |
| insertion delay | under 3.5 ns | 2.895 ns | cts-3 |
| clock skew | under 0.6 ns | 0.399 ns | cts-3 |
| hold cells | 1,000 budgeted | 1,037, and 265 more for scan mode | cts-3 |
| scan chains | two, balanced | 2,580 and 2,580 flops, shift passes on the final netlist | route-2 |
| peak-load power | from the workload run | 49.1 mW | eco-3 |
| IR drop | 1.6% | 0.247% (2.96 mV) | eco-3 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 28.3% at worst (Metal1 rails), `make supply-em` passes | eco-3 |
| antennas | none | 19 nets (not met) | eco-4 |
| routing | no open or short | no open; one VDD to VSS short on TopMetal2 (not met) | eco-4 |
| LVS | clean | 27 of 28: the supply short | eco-4 |
| DRC | clean, main and density rules | 23 TopMetal1 and TopVia2 markers at the pad connections | eco-4 |
| bench | every run passes | 12 of 12 | `make ci` |
| gate-level bench | passes on both netlists | 24 of 24 items | eco-3 |
| equivalence and RTL match | proved | pass | eco-3 |
| clock-domain crossings | every one listed | 15 of 15 items | eco-3 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make ci` |
| coverage | 90% of lines and branches | 99.1% of lines, 98.8% of branches | `make ci` |
| reset check | no control output unknown | none in 23,679 cycles, on the RTL and the final netlist | route-2 |

The design is not signed off. Every miss stands in `signoff/pending` with its figure.
The largest are the short between the west VSS pad strap and the VDD pad strap, the DRC
markers on the pad connections, the 19 antenna nets, the last 0.32 ns of setup and the
scan hold of 0.2 ns. The DRC check leaves out the kit's extra rules, as a release of over 10,000 cells
does, because they ran for over 22 minutes without a verdict in the first full run.

RTL freeze: the RTL of commit 88bfdaf is frozen. Later RTL changes need a reason from
a report, a review finding or a failing test. One has been made since: the front-end update
toggle is cleared by `rst_n` alone (commit 71776c4), because after a core reset `fe_ctrl`
kept its old value in six of eight `adc_clk` phases, which the `reset_core` bench run shows.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review table |
| `rtl/` | Verilog, one module per file; `ingleton_rar` is the pad-ring top, `rar_core` the core |
| `tb/` | the self-checking testbench `rar_tb` |
| `model/` | the bit-accurate reference model, which writes the bench's vectors |
| `tests/cases/` | generated vectors (`make model-vectors`) and the checks' bad inputs |
| `constraints/` | SDC for the modes `func`, `scan` and `bist` (`SIGNOFF_MODE`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the floorplan, clock, reset, scan shift and supply electromigration checks, and the GDS steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, then synthesis, floorplan, grid and placement, `signoff run --early` on the placed database and the floorplan check |
| `make model-vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route`, `make eco` | the flow through placement, the clock tree, routing or the post-route eco into `build/flow/`; a stage is rebuilt when the content of its sources changes |
| `make timing` | placed timing per mode at the slow corner |
| `make check-clock` | insertion delay, skew and the trunk rule on the clock tree |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make` | the hand-off views: GDS with seal ring and fill, LEF, Liberty and SPEF per corner, final netlist, SDC per mode |
| `make signoff` | every result from the committed files, the full `signoff` run and the project's own checks |
| `make check-floorplan-bad`, `check-scan-bad`, `check-clock-bad`, `reset-xcheck-bad` | each check refusing its bad input |

`build/` holds every result and is not committed.
