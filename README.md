# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with a 64-pad ring and ten SRAMs: the
requirements count twelve for six lanes, and four lanes hold four lane state SRAMs
instead of six.

![routed layout of release 1.2](runs/route.png)

## Releases

Release 1.2 is the signed-off release. Its release run (release-8) was
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit b8ea112 beside the
locked limits, from an empty build folder, with no stage run by hand
(`runs/release12.rst`). It ends:

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

`make` ended without an error. The project's own checks (floorplan, chains, clock tree,
spare clusters, scan shift, the reset check on the RTL and the final netlist, supply
electromigration) passed on its database, and the hand-off reports were built. The first
release run, release-7 at commit 2663d44, failed only on the record, whose committed
figures were still release 1.1's; release-8's DEF equals release-7's byte for byte. The
kit's extra DRC rules passed in whole-2, a whole sign-off run on a database whose DEF
equals release-7's and whose GDS KLayout finds identical.

Release 1.1 is built by commit 67e4784 (release-6,
`runs/release11.rst`), and release 1.0
by commit 8cd0894 (`runs/release10.rst`).

Release 1.2 holds 40 spare clusters, the ECO resource of the base layers: 480 gates,
40 `sg13g2_dlygate4sd3_1`, 80 scan flops on the chains, 80 diodes and 200 tie cells,
12,412 um2 or 1.69% of the standard-cell area, with every cell but the two clock trunk
buffers at the core's corner within 239.9 um of a cluster (`make spares`; integration
notes, Spare cells).

## Changes in release 1.2

Release 1.2 keeps the RTL, the testbench, every limit and release 1.1's outline. Global
placement is a stage of its own, and a new stage after it places the spare clusters
ahead of the reset trees, scan stitching and the clock tree (specification, Floorplan
and clocking). The sign-off configuration's common part moved to
`signoff/ingleton_rar.common.toml`, which the ECO's configuration shares.

| figure | release 1.1 (release-6) | release 1.2 (release-8) |
|---|---|---|
| routed setup before the eco, slow corner | -0.296 ns (TNS -0.296 ns) | -0.432 ns (TNS -0.692 ns) |
| setup, every mode and corner | +0.109 ns | +0.097 ns |
| hold, every mode and corner | +0.040 ns | +0.039 ns |
| delay cells (`make hold-cells`) | 692 (11,296 um2) | 677 (11,052 um2), spares aside |
| insertion delay and skew | 2.861 ns, 0.564 ns | 2.871 ns, 0.558 ns |
| port skew in `scan` and `capture` | 0.768 ns | 0.617 ns |
| standard-cell area | 721,955 um2 | 733,320 um2 |
| peak-load power | 49.43 mW | 49.95 mW |
| IR drop | 0.294% (3.527 mV) | 0.296% (3.553 mV) |
| supply EM, worst | 23.4% (VDD Metal1 rails) | 25.3% (VSS Metal1 rails) |

Four figures end worse than release 1.1's:

- Setup, by 12 ps. The worst path runs from the scheduler's `block_count[1]` to
  `walked_centres[46]` through the swap enable of 136 registers, which the timing-driven
  placer buffered as a chain of ten `sg13g2_buf_1` (3.9 ns of the path's 7.4 ns), and
  the capturing register is clocked 0.42 ns before the launching one.
- Hold, by 1 ps, on the BIST controller's `element[0]` to `flush[0]` at the fast corner
  in `bist`, where the eco's hold repair stops near its margin.
- IR drop, by 0.002 points, from the 0.5 mW that the spares add (their leakage and the
  80 flops' clock pins).
- Supply electromigration, 25.3% against 23.4%, on the VSS Metal1 rail beside
  `clock_lane_1_buffer`, the `sg13g2_buf_16` that drives lane 1's gated clock, which
  shares its rows with a second `sg13g2_buf_16` 13 um away in this placement.

## ECO 1 (release 1.3, in progress)

ECO 1 adds the lock timeout interrupt (`IRQ_STATUS` and `IRQ_MASK` bit 5) and `ID`
0x52415202 in metal on release 1.2's spares. Its patches are in `eco/`, its sign-off
configuration is `signoff/ingleton_rar_eco1.toml`, and `make eco1-bench` passes the
patched bench (design 14 of 14, bench 17 of 17). ECO 1 is not signed off: setup misses.

- The patch is 21 spare gates and 3 spare flops (eco1-e). The mapper moves `irq`'s change onto
  the input of the gate that drives its Metal4 D net, and the route adds a Metal1 to
  Metal3 branch to `u_core.request_data[5]`, whose wire reaches Metal4, from its own
  Metal3 (`runs/eco1.rst`).
- In eco1-e, the best attempt, the route passed every check of the stage: every other
  net's wire and every shape on Via3 and above unchanged, the touched nets connected, and
  no design-rule or antenna fault. `[frozen]` passed 15 of 15 (ports, pins, pin order,
  outline, base layers, clock tree, Via3 to TopMetal2), with 72 nets rerouted, no cell
  moved or resized, and the three renamed spare flops counted as 3 cells removed and 3
  added.
- Setup misses by 1.335 ns on four endpoints in eco1-e (`read_data[1]`, `read_data[5]`,
  `read_data[0]` and the scheduler's `active_centres[22]` at -0.001 ns), against
  +0.097 ns in release 1.2; hold is +0.039 ns. The register file's read registers get
  their patch from spares 100 to 300 um away, since the one cluster beside them can't
  hold the patch. Six attempts and what each changed are in `runs/eco1.rst`.
- Not run: the ECO's whole sign-off run, its gate-level bench, DRC and LVS of its GDS, and
  the project's checks on its database.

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
run's commit, and release-8 is the release run of release 1.2. Its figures equal those of
release-7, the first release run, line for line.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (an estimate) | 34,925 at four lanes, buffers and ties aside | release-8 (`logic_cells`) |
| synthesized cells | at most 64,000 | 44,161, every cell counted | release-8 (`synth_cells`) |
| throughput | 256 hypotheses per block at four lanes | 256 | release-8, bench `workload` |
| block span | 20,480 cycles | 16,398 cycles | release-8, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.097 ns, hold +0.039 ns, over every mode and corner | release-8 |
| scan capture | 25 MHz, setup and hold met | setup +12.858 ns, hold +0.120 and +0.046 (slow, fast) ns | release-8 |
| die | aspect at most 1.2, at most 5,175,300 um2 | 1.085, 2,369.12 x 2,184.44 um, 5,175,200 um2 | release-8 |
| core utilization | 53% after scan replacement | 54.9%, the spares included | release-8, `make check-chains` |
| insertion delay | under 3.5 ns | 2.871 ns | release-8, `make check-clock` |
| clock skew | under 0.6 ns, SRAM clock pins included | 0.558 ns | release-8, `make check-clock` |
| port skew | at most 1.2 ns at the port registers in `scan` and `capture` | 0.617 ns | release-8 |
| delay cells | 1,000 budgeted (about 16,000 um2) | 677 (11,052 um2), the 40 spare delay cells aside | eco-13, `make hold-cells` (equal database) |
| scan chains | two, balanced | 2,620 and 2,620 flops with the 80 spare flops, shift passes on the final netlist | release-8 |
| peak-load power | from the workload run | 49.95 mW | release-8 |
| IR drop | 1.6% at the peak load | 0.296% (3.553 mV) | release-8 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 25.3% at worst (VSS Metal1 rails) | release-8, `make supply-em` |
| antennas, routing | none | none | release-8 |
| LVS | clean | 28 of 28 | release-8 |
| DRC | clean, main and density rules | no marker | release-8 |
| DRC, the kit's extra rules | clean | no marker | whole-2 (equal database) |
| bench | every run passes | 17 of 17 items | release-8 |
| gate-level bench | passes on both netlists | 24 of 24 items | release-8 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release-8, bench `bist` |
| equivalence and RTL match | proved | pass | release-8 |
| clock-domain crossings | every one listed | 18 of 18 items | release-8 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-8 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | release-8 |
| spare cells | about 1.5% of the standard-cell area, every cell within 250 um of a cluster | 40 clusters, 12,412 um2 (1.69%), 239.9 um at most | release-8, `make spares` |
| reset check | no control output unknown | none, on the RTL and the final netlist | release-8 |

What stays open:

- The lane state SRAMs hold their data 1.0 ns after the clock at the slow corner, and the
  skew limit allows their clock a lead of about 0.5 ns, so their data pins keep about one
  delay cell each (437 of the 677).
- The worst setup path (+0.097 ns) is the scheduler's swap enable, buffered by the
  timing-driven placer as a chain of ten `sg13g2_buf_1`.
- Nets on the worst routed paths still detour round the SRAM strips on Metal4 and
  Metal5. They are timed with their load before the detailed route, and no corridor
  beside the strips was tried.
- 12 of the 200 spare tie nets are wired on Metal4, so the spares on them (54 gates and
  flops on eco-12's database) can't be freed by a change in Metal1 to Metal3 alone. The
  four clusters added for the reach take the spares to 1.69% of the standard-cell area.
  The clock root and first trunk buffer lie 399 and 328 um from the nearest cluster and
  are reported apart from the reach.
- ECO 1 is routed in metal with its masks held, but misses setup and is not signed off (`runs/eco1.rst`).
- whole-2 failed the equivalence check on the two `scan_out` stage registers, which
  record-1, release-7, release-8 and the check run alone (equiv-1) passed on equal
  databases. It ran beside another sign-off run and ended its proof with a lower
  conflict limit, and the cause was not found.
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
| `scripts/` | the floorplan, clock, spare cell, reset, scan shift and supply electromigration checks, the pinout table, the hand-off reports, the hold cell count, the GDS steps and their layer comparison, and the ECO 1 mapping, slow-net list and patch-and-route attempts |
| `eco/` | ECO 1's RTL, bench and document patches, its design file and the generator of its bench case |
| `signoff/` | sign-off configurations of release 1.2 and ECO 1, their common part, the specification's limits and the pending list |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the design and bench checks of ECO 1's patched copy, then synthesis, floorplan, grid and placement, `signoff run --early` on the placed database and the floorplan check |
| `make model-vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route`, `make eco` | the flow through placement, the clock tree, routing or the post-route eco into `build/flow/`; a stage is rebuilt when the content of its sources changes |
| `make timing` | placed timing per mode at the slow corner |
| `make check-clock` | insertion delay, skew and the trunk rule on the clock tree |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make` | the hand-off: GDS with seal ring and fill, final netlist, pinout table, LEF, Liberty and SPEF per corner, SDC per mode, and the IR, electromigration and BIST reports of the whole sign-off run (integration notes, Hand-off), for release 1.2 in `build/flow/` and for ECO 1 in `build/eco1/` |
| `make signoff` | every result from the committed files, the full `signoff` run, the project's own checks and the hand-off reports, for release 1.2 and then for ECO 1; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make hold-cells` | the delay cells of the final database by endpoint class and inserting stage |
| `make spares` | the spare clusters of the final database: contents, ties, clocks, reach, area and the list by cluster |
| `make eco1-source`, `eco1-bench` | the ECO 1 copy with `eco/*.patch` applied, and the sign-off design and bench checks of `signoff/ingleton_rar_eco1.toml` on it |
| `make eco1-synth`, `eco1-map`, `eco1-patch`, `eco1-route` | ECO 1's reference synthesis, the patch mapped on the spares and checked, the spares rewired on the final database, and the patch and metal-only route of the touched nets in up to three attempts |
| `make eco1-final`, `eco1-gds`, `eco1-views`, `eco1-signoff`, `eco1-checks` | ECO 1's final database and netlist, its stream, its hand-off views, its sign-off run, and the project's checks on it (Via3 and above against release 1.2's GDS, scan shift, reset check, clock tree, supply electromigration and the hand-off reports) |
| `make route-correlation`, `make layer-rc` | the nets of the 50 worst routed setup paths from placement to the wires, and the layer values fitted to the slow-corner extraction |
| `make pinout-doc` | copies the built pinout table over `doc/pinout.rst`, which the sign-off run holds equal to it |
| `make check-floorplan-bad`, `check-scan-bad`, `check-clock-bad`, `reset-xcheck-bad`, `supply-em-bad`, `spares-bad`, `eco1-map-bad`, `eco1-upper-bad`, `pinout-bad`, `ir-report-bad`, `bist-log-bad`, `hold-cells-bad`, `route-correlation-bad`, `layer-rc-bad` | each check refusing its bad input |

`build/` holds every result and is not committed.
