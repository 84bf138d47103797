# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with a 64-pad ring and ten SRAMs: the
requirements count twelve for six lanes, and four lanes hold four lane state SRAMs
instead of six.

![routed layout of release 1.1](runs/route.png)

## Releases

Release 1.1 is the signed-off release. Its release run (release-6) was
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit 67e4784 beside the
locked limits, from an empty build folder, with no stage run by hand
(`runs/release11.rst`). It ends:

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

The project's own checks (floorplan, chains, clock tree, scan shift, the reset check on
the RTL and the final netlist, supply electromigration) passed on its database, and the
hand-off reports were built. The kit's extra DRC rules passed in whole-1, a whole
sign-off run on a database whose DEF and GDS equal release-6's.

Release 1.0 was signed off before it. It is built by commit 8cd0894, and its database is
that of commit 77368ff (`runs/release10.rst`).

## Changes in release 1.1

Release 1.1 keeps the RTL, the testbench and every limit. The flow changed where the
reports showed a cause (`runs/release11.rst`, Design review L4 to L8):

- The wire estimates use layer values fitted to this design's extraction, with the
  sign-off factors per corner, and the route stage repairs the global route that the
  detailed router follows. The platform's values had put Metal5 at half its capacitance.
- Each large reset net has a buffer tree of its own, built after global placement, and
  `sg13g2_buf_1` is barred from the repairs after routing.
- The scan chains walk the core flops one clock net at a time.
- The SRAM clock lead is set against the registers that write the SRAMs, within the skew
  limit.
- The ADC capture registers take `adc_clk` from buffers behind one `sg13g2_buf_16` at its
  test clock mux, and the tester holds its inputs 4 ns after the edge (Ingleton-RAR
  interface, Ports).

| figure | release 1.0 | release 1.1 (release-6) |
|---|---|---|
| routed setup before the eco, slow corner | -5.004 ns (TNS -141.5 ns) | -0.296 ns (TNS -0.296 ns) |
| setup, every mode and corner | +0.111 ns | +0.109 ns |
| hold, every mode and corner | +0.041 ns | +0.040 ns |
| delay cells (`make hold-cells`) | 1,745 (28,248 um2) | 692 (11,296 um2) |
| insertion delay and skew | 2.895 ns, 0.444 ns | 2.861 ns, 0.564 ns |
| peak-load power | 49.70 mW | 49.43 mW |
| IR drop | 0.263% | 0.294% (3.527 mV) |
| supply EM, worst | 27.7% of the LEF limit | 23.4% (VDD Metal1 rails) |

## Targets and results

Each figure names the run that gave it. The runs table (`runs/runs.rst`) gives each
run's commit, and release-6 is the release run of release 1.1.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (an estimate) | 34,925 at four lanes, buffers and ties aside | release-6 (`logic_cells`) |
| synthesized cells | at most 64,000 | 44,161, every cell counted | release-6 (`synth_cells`) |
| throughput | 256 hypotheses per block at four lanes | 256 | release-6, bench `workload` |
| block span | 20,480 cycles | 16,398 cycles | release-6, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.109 ns, hold +0.040 ns, over every mode and corner | release-6 |
| scan capture | 25 MHz, setup and hold met | setup +12.912 ns, hold +0.190 and +0.052 (slow, fast) ns | release-6 |
| die | aspect at most 1.2, at most 5,175,300 um2 | 1.085, 2,369.12 x 2,184.44 um, 5,175,200 um2 | release-6 |
| core utilization | 53% after scan replacement | 54.4% | release-6, `make check-chains` |
| insertion delay | under 3.5 ns | 2.861 ns | release-6, `make check-clock` |
| clock skew | under 0.6 ns, SRAM clock pins included | 0.564 ns | release-6, `make check-clock` |
| port skew | at most 1.2 ns at the port registers in `scan` and `capture` | 0.768 ns | release-6 |
| delay cells | 1,000 budgeted (about 16,000 um2) | 692 (11,296 um2) | release-6, `make hold-cells` |
| scan chains | two, balanced | 2,580 and 2,580 flops, shift passes on the final netlist | release-6 |
| peak-load power | from the workload run | 49.43 mW | release-6 |
| IR drop | 1.6% at the peak load | 0.294% (3.527 mV) | release-6 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 23.4% at worst (VDD Metal1 rails) | release-6, `make supply-em` |
| antennas, routing | none | none | release-6 |
| LVS | clean | 28 of 28 | release-6 |
| DRC | clean, main and density rules | no marker | release-6 |
| DRC, the kit's extra rules | clean | no marker | whole-1 (equal database) |
| bench | every run passes | 17 of 17 items | release-6 |
| gate-level bench | passes on both netlists | 24 of 24 items | release-6 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release-6, bench `bist` |
| equivalence and RTL match | proved | pass | release-6 |
| clock-domain crossings | every one listed | 18 of 18 items | release-6 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-6 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | release-6 |
| reset check | no control output unknown | none, on the RTL and the final netlist | release-6 |

What stays open:

- The lane state SRAMs hold their data 1.0 ns after the clock at the slow corner, and the
  skew limit allows their clock a lead of about 0.5 ns, so their data pins keep about one
  delay cell each (468 of the 692).
- The worst setup path (+0.109 ns) runs from the register file's `tstep[1]` to lane 1,
  where a flop and an `sg13g2_inv_1` drive 0.29 and 0.17 pF after the eco's repairs.
- Nets on the worst routed paths still detour round the SRAM strips on Metal4 and
  Metal5 (90 on the 50 worst paths of release-5). They are timed with their load before
  the detailed route, and no corridor beside the strips was tried.
- Mutants 4, 31, 98 and 108 survive, each with its reason in `runs/mutants.rst`.
- The slow and fast parasitics scale the kit's nominal extraction, and the fitted wire
  values rest on one routed database, so every slow and fast timing figure is an
  estimate (integration notes, Corners).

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
| `make signoff` | every result from the committed files, the full `signoff` run, the project's own checks and the hand-off reports; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make hold-cells` | the delay cells of the final database by endpoint class and inserting stage |
| `make route-correlation`, `make layer-rc` | the nets of the 50 worst routed setup paths from placement to the wires, and the layer values fitted to the slow-corner extraction |
| `make pinout-doc` | copies the built pinout table over `doc/pinout.rst`, which the sign-off run holds equal to it |
| `make check-floorplan-bad`, `check-scan-bad`, `check-clock-bad`, `reset-xcheck-bad`, `supply-em-bad`, `pinout-bad`, `ir-report-bad`, `bist-log-bad`, `hold-cells-bad`, `route-correlation-bad`, `layer-rc-bad` | each check refusing its bad input |

`build/` holds every result and is not committed.
