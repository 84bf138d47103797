# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with a 64-pad ring and ten SRAMs: the
requirements count twelve for six lanes, and four lanes hold four lane state SRAMs
instead of six.

![routed layout of release 1.0](runs/route.png)

## Release 1.0

Release 1.0 is commit 77368ff. Its release run is `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone whose build folder started empty at commit aaa37f0. After the capture
session's fix the clone moved to 77368ff, and make rebuilt the stages from the eco on,
whose inputs had changed (`runs/release10.rst`). Its whole sign-off run ends:

    SIGNOFF PASS ingleton_rar: 30 passed; not applicable: lock, frozen, levels, faults

The release run gives SIGNOFF PASS with the release bars, in all four modes (`func`, `scan`,
`capture` and `bist`), and the project's own checks pass on its database (`runs/release10.rst`). Its last
hand-off step, the BIST log summary, failed on the bist run's two results and was fixed
and run again by hand after commit 77368ff.
What stays open lies outside the checks and is listed below the table.

## Targets and results

Each figure names the run that gave it. The runs table (`runs/runs.rst`) gives each
run's commit, and release 1.0 is the run of the released database.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (at most 64,000) | 34,925 at four lanes | release 1.0 (synth-4: 35,092) |
| throughput | 256 hypotheses per block at four lanes | 256 | release 1.0, bench `workload` |
| block span | 20,480 cycles | 16,398 cycles | release 1.0, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.111 ns, hold +0.041 ns, over every mode and corner | release 1.0 |
| scan capture | 25 MHz, setup and hold met | setup +13.183 ns, hold +0.144 and +0.043 ns (slow, fast) | release 1.0 |
| die | aspect at most 1.2, at most 5,175,300 um2 | 1.085, 2,369.12 x 2,184.44 um, 5,175,200 um2 | release 1.0 |
| core utilization | 53% after scan replacement | 53.9% | place-2 |
| insertion delay | under 3.5 ns | 2.895 ns | release 1.0, `make check-clock` |
| clock skew | under 0.6 ns | 0.444 ns | release 1.0, `make check-clock` |
| hold cells | 1,000 budgeted (about 16,000 um2) | 1,745 (28,248 um2), over the budget | release 1.0, `make hold-cells` |
| scan chains | two, balanced | 2,580 and 2,580 flops, shift passes on the final netlist | release 1.0 |
| peak-load power | from the workload run | 49.7 mW | release 1.0 |
| IR drop | 1.6% at the peak load | 0.263% (3.151 mV) | release 1.0 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 27.7% at worst (Metal1 rails) | release 1.0, `make supply-em` |
| antennas, routing | none | none | release 1.0 |
| LVS | clean | 28 of 28 | release 1.0 |
| DRC | clean, main and density rules | no marker | release 1.0 |
| DRC, the kit's extra rules | clean | no marker | release-2, which a release run leaves out |
| bench | every run passes | 12 of 12 | release 1.0 |
| gate-level bench | passes on both netlists | 24 of 24 items | release 1.0 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release 1.0, bench `bist` |
| equivalence and RTL match | proved | pass | release 1.0 |
| clock-domain crossings | every one listed | 18 of 18 items | release 1.0 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release 1.0 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | release 1.0 |
| reset check | no control output unknown | none, on the RTL and the final netlist | release 1.0 |

What stays open:

- The final netlist holds 1,745 (28,248 um2) delay cells against the plan's 1,000. The SRAM input
  pins take 865 of release-2's 1,745, the scan shift links 591 and the ADC input chains
  170 (`runs/hold_cells.rst`). A trial that walks the chains one clock net at a time and
  sets the SRAM clock lead against the registers that feed the SRAMs cut the clock tree
  and route stages' cells from 1,508 to 836 (cts-5, route-5), but its eco broke the lane
  reset tree (eco-8), so the release keeps the release-2 flow.
- Mutants 4, 31, 98 and 108 survive, each with its reason in `runs/mutants.rst`.
- The slow and fast parasitics scale the kit's nominal extraction, so every slow and fast
  timing figure is an estimate (integration notes, Corners).
- The kit's extra DRC rules are left out of a release run on a design of this size. They
  last ran in release-2, with no marker, on the same pad straps.

RTL freeze: the RTL of commit 88bfdaf is frozen. Later RTL changes need a reason from
a report, a review finding or a failing test. One has been made since: the front-end update
toggle is cleared by `rst_n` alone (commit 71776c4), because after a core reset `fe_ctrl`
kept its old value in six of eight `adc_clk` phases, which the `reset_core` bench run shows.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), integration notes, design review table |
| `rtl/` | Verilog, one module per file; `ingleton_rar` is the pad-ring top, `rar_core` the core |
| `tb/` | the self-checking testbench `rar_tb`, and the planter of the SRAM faults that its `bist` run finds |
| `model/` | the bit-accurate reference model, which writes the bench's vectors |
| `tests/cases/` | generated vectors (`make model-vectors`) and the checks' bad inputs |
| `constraints/` | SDC for the modes `func`, `scan`, `capture` and `bist` (`SIGNOFF_MODE`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the floorplan, clock, reset, scan shift and supply electromigration checks, the pinout table, the hand-off reports, the hold cell count and the GDS steps |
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
| `make` | the hand-off: GDS with seal ring and fill, final netlist, pinout table, LEF, Liberty and SPEF per corner, SDC per mode, and the IR, electromigration and BIST reports of the whole sign-off run (integration notes, Hand-off) |
| `make signoff` | every result from the committed files, the full `signoff` run, the project's own checks and the hand-off reports; `SIGNOFF_FLAGS="--release --record"` makes it the release run |
| `make hold-cells` | the delay cells of the final database by endpoint class and inserting stage |
| `make pinout-doc` | copies the built pinout table over `doc/pinout.rst`, which the sign-off run holds equal to it |
| `make check-floorplan-bad`, `check-scan-bad`, `check-clock-bad`, `reset-xcheck-bad`, `supply-em-bad`, `pinout-bad`, `ir-report-bad`, `bist-log-bad`, `hold-cells-bad` | each check refusing its bad input |

`build/` holds every result and is not committed.
