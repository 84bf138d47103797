# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with ten SRAMs and a 64-pad ring.

![routed layout of eco-7](runs/route.png)

## Targets and results

Figures come from the runs named in the last column, each on the commit that the
runs table (`runs/runs.rst`) gives for it. The newest database is eco-7, the post-route eco
of route-4 on commit 4634514, judged by a whole sign-off run (`runs/route4.rst`).
release-1, a `make signoff` from an empty build on commit 1d19054, rebuilt it with the
same figures and the same verdict. release-2 (commit 261b3a0) holds the VDD pad straps to
30 um and passes the kit's extra DRC rules too (`runs/release1.rst`).

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (at most 64,000) | 35,092 at four lanes | synth-4 |
| throughput | 384 hypotheses per block | 256 (four lanes) | bench `workload` |
| block span | 20,480 cycles | 16,398 cycles | bench `workload` |
| core clock, placed | WNS no worse than -0.42 ns | +0.317 ns in func and bist | route-3's placement |
| core clock, routed | 120 MHz at the slow corner | setup WNS +0.111 ns, hold +0.041 ns, in every mode and corner | eco-7 |
| die aspect | at most 1.2 | 1.085 (2,369.12 x 2,184.44 um, 5,175,200 um2) | eco-7 |
| core utilization | 53% after scan replacement | 53.9% | place-2 |
| insertion delay | under 3.5 ns | 2.895 ns | cts-4 |
| clock skew | under 0.6 ns | 0.444 ns | cts-4 |
| hold cells | 1,000 budgeted (about 16,000 um2) | 1,745 (28,248 um2), over the budget | release-1 |
| scan chains | two, balanced | 2,580 and 2,580 flops, shift passes on the final netlist | eco-7 |
| peak-load power | from the workload run | 49.7 mW | eco-7 |
| IR drop | 1.6% | 0.262% (3.15 mV) | eco-7 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 27.7% at worst (Metal1 rails), `make supply-em` passes | eco-7 |
| antennas | none | none | eco-7 |
| routing | no open or short | none | eco-7 |
| LVS | clean | 28 of 28 | eco-7 |
| DRC | clean, main, extra and density rules | no marker | release-2 |
| bench | every run passes | 12 of 12 | `make ci` |
| gate-level bench | passes on both netlists | 24 of 24 items | release-2 |
| equivalence and RTL match | proved | pass | eco-7 |
| clock-domain crossings | every one listed | 15 of 15 items | eco-7 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make ci` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | `make ci` |
| reset check | no control output unknown | none in 23,679 cycles, on the RTL and the final netlist | eco-7 |

The design is not signed off. The one miss in `signoff/pending` is the throughput goal
of 384 hypotheses a block, which is written for six lanes, while the design has four,
the lane count that comes nearest the specification's 32,000 cells. Every other check of
the whole sign-off runs on eco-7 and release-2 passes, the kit's extra DRC rules
included in release-2. The hold cells are 1.75 times the plan's budget of 1,000,
most of them inserted after routing (`runs/release1.rst`).

RTL freeze: the RTL of commit 88bfdaf is frozen. Later RTL changes need a reason from
a report, a review finding or a failing test. One has been made since: the front-end update
toggle is cleared by `rst_n` alone (commit 71776c4), because after a core reset `fe_ctrl`
kept its old value in six of eight `adc_clk` phases, which the `reset_core` bench run shows.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), integration notes, design review table |
| `rtl/` | Verilog, one module per file; `ingleton_rar` is the pad-ring top, `rar_core` the core |
| `tb/` | the self-checking testbench `rar_tb` |
| `model/` | the bit-accurate reference model, which writes the bench's vectors |
| `tests/cases/` | generated vectors (`make model-vectors`) and the checks' bad inputs |
| `constraints/` | SDC for the modes `func`, `scan` and `bist` (`SIGNOFF_MODE`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the floorplan, clock, reset, scan shift and supply electromigration checks, and the GDS steps |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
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
