# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with a 64-pad ring and ten SRAMs: the
requirements count twelve for six lanes, and four lanes hold four lane state SRAMs
instead of six.

![routed layout of release 1.4](runs/route.png)

## Releases

Release 1.4 is release 1.3 with two mends of lane 0's clears during a kept lock, SRAM
clock chains after the eco, a die sized at the 53% starting utilization, and spare
clusters placed by their reach, laid out anew from synthesis. Its release run,
release-14, was `make signoff SIGNOFF_FLAGS=--release` on a fresh clone beside the
locked limits, from an empty build folder. The clone started at commit b15f5ef, and it
was moved on while it ran, each time before make reached the step that reads the
change: to the pinout table of the new die, to the SRAM clock stage's second hold
repair, and to the record renewed on the routed database (record-4). A stage that
buffered slow SRAM inputs was tried after a sign-off run had failed on one of them,
and taken out again because it broke hold, and once make was asked for the SRAM clock
stage alone (`runs/release14.rst`). The flow of commit f73cae9 builds release 1.4's
database, the same as that of commit c1dc1d5. The sign-off run ends:

    SIGNOFF FAIL ingleton_rar (not signed off): 28 passed; failed: equiv, drc, electrical; not applicable: frozen, levels, faults

Release 1.4 is therefore not signed off, and release 1.3's database (release-10,
commit 5ede975) stays the last one that is. The three failures are under What stays
open: one SRAM input's slew, the two `scan_out` stage registers in the equivalence
check, and two fill density rules in one window. Of the project's own checks the spare
clusters' reach fails on the final database, and the floorplan, chains, clock tree at
its stage and on the final database, scan shift, reset and supply electromigration
checks pass.

Release 1.3 is built by commit 5ede975 (`runs/release13.rst`), with SIGNOFF PASS, and
its RTL fails `lock_frame` and `lock_regrid`. Release 1.2 is built by commit
b8ea112 (`runs/release12.rst`), release 1.1 by commit 67e4784 (`runs/release11.rst`),
and release 1.0 by commit 8cd0894 (`runs/release10.rst`). ECO 1, the lock timeout in
metal on release 1.2's spares, missed setup by 1.335 ns and was not signed off. Its
patches, scripts and make targets run at commit 3b4df0c (`runs/eco1.rst`), and release
1.4 needs none of them.

## Changes in release 1.4

Each RTL mend has a bench run that fails before it and passes after it:

- Lane 0 keeps its states during a kept lock when the window reduction moves its window
  start (`lock_frame`).
- An `FSTEP` or `TSTEP` change during a kept lock clears every slot of lane 0 but slot
  36, as it clears every other lane (`lock_regrid`).

The flow changes:

- After the eco, every func SRAM clock pin more than 0.5 ns ahead of the latest
  `core_clk` register gets a chain of `sg13g2_buf_8` beside it, and the stage repairs
  hold before its route and again on the route's extraction.
- The die is sized at 53% from the netlist, rounded up to whole rows, with the core's
  corner on the site and row grid. The floorplan check fails when the start is above
  53% or a core one row lower would still be under it.
- The global route counts half of TopMetal1's tracks, which is what a wire and its
  spacing take.
- The spare clusters reach every cell from their sites, not their centres.

| figure | release 1.3 (release-10) | release 1.4 (release-14) |
|---|---|---|
| synthesized cells | 47,667 | 46,766 |
| die | 2,369.12 x 2,184.44 um | 2,369.76 x 2,233.98 um |
| starting utilization, after scan replacement | 54.9% | 52.90% |
| routed setup before the eco, slow corner | +0.154 ns | +0.029 ns |
| setup, every mode and corner | +0.211 ns | +0.179 ns |
| hold, every mode and corner | +0.032 ns | +0.032 ns |
| delay cells (`make hold-cells`) | 708 (11,534 um2) | 1,071 (17,458 um2) |
| SRAM clock buffers after the eco | 1 | 60 |
| insertion delay and skew, tree stage | 2.841 ns, 0.516 ns | 2.879 ns, 0.537 ns |
| insertion delay and skew, final database | 3.050 ns, 0.821 ns | 3.108 ns, 0.566 ns |
| port skew in `scan` and `capture` | 0.624 ns | 0.557 ns |
| standard-cell area | 793,597 um2 | 793,259 um2 |
| routed wire | 3,267,180 um | 3,094,920 um |
| peak-load power | 53.58 mW | 53.72 mW |
| IR drop | 0.271% (3.254 mV) | 0.260% (3.122 mV) |
| supply EM, worst | 22.6% (VDD Metal1 rails) | 24.4% (VSS Metal1 rails) |

The worst setup path runs from the register file's `uw[4]` into lane 3's correlator
(`plus_im_8[3]`), and the worst hold path from lane 0's `state_address[5]` into its
state SRAM at the fast corner, alike in every mode. The SRAM clock chains cost 354 of
the delay cells, which the SRAM inputs' hold needs once their clocks come 0.6 ns
later.

## Targets and results

Each figure names the run that gave it. The runs table (`runs/runs.rst`) gives each
run's commit.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (an estimate) | 37,084 at four lanes, buffers and ties aside | release-14 (`logic_cells`) |
| synthesized cells | at most 64,000 | 46,766, every cell counted | release-14 (`synth_cells`) |
| throughput | 256 hypotheses per block at four lanes | 256 | release-14, bench `workload` |
| block span | 20,480 cycles | 16,414 cycles | release-14, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.179 ns, hold +0.032 ns, over every mode and corner | release-14 |
| electrical | slews and loads within the cells' and SRAMs' tables | one SRAM input at 0.616 ns against 0.595 ns (missed), 33 of 37 items | release-14 |
| scan capture | 25 MHz, setup and hold met | setup +13.389 ns, hold +0.054 and +0.032 ns (slow, fast) | release-14 |
| die | aspect at most 1.2 | 1.061, 2,369.76 x 2,233.98 um, 5,293,996 um2 | release-14 |
| core utilization | 53% at the start, after scan replacement | 52.90% at the start (53.03% a row lower), 57.5% on the final database | release-14, `make check-floorplan` |
| insertion delay | under 3.5 ns | 3.108 ns on the final database, 2.879 ns at the tree stage | release-14, `make check-clock-final` and `make check-clock` |
| clock skew | under 0.6 ns, SRAM clock pins included | 0.566 ns on the final database, 0.537 ns at the tree stage | release-14, `make check-clock-final` and `make check-clock` |
| trunk rule | double width and spacing to the branch buffers | 21 of 21 trunk nets, lane trunks included | release-14, both clock checks |
| port skew | at most 1.2 ns at the port registers in `scan` and `capture` | 0.557 ns | release-14 |
| delay cells | 1,000 budgeted (about 16,000 um2) | 1,071 (17,458 um2, missed), the 39 spare delay cells aside | release-14, `make hold-cells` |
| scan chains | two, balanced | 2,841 and 2,840 flops with the 78 spare flops, shift passes on the final netlist | release-14, `make check-chains` and `make scan-shift-final` |
| peak-load power | from the workload run | 53.72 mW | release-14 |
| IR drop | 1.6% at the peak load | 0.260% (3.122 mV) | release-14 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 24.4% at worst (VSS Metal1 rails) | release-14, `make supply-em` |
| antennas, routing | none | none | release-14 |
| LVS | clean | 28 of 28 | release-14 |
| DRC | clean, main and density rules | M2Fil.h and M4Fil.h missed in one window, no other marker (missed) | release-14 |
| bench | every run passes | 17 of 17 items, with `lock_regrid` | release-14 |
| gate-level bench | passes on both netlists | 24 of 24 items | release-14 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release-14, bench `bist` |
| equivalence and RTL match | proved | RTL match proved; equivalence to the synthesized netlist fails on the two `scan_out` stage registers (missed) | release-14 |
| clock-domain crossings | every one listed | 18 of 18 items | release-14 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | release-14 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.5% of branches | release-14 |
| spare cells | about 1.5% of the standard-cell area, every cell within 250 um of a cluster | 39 clusters, 12,100 um2 (1.53%); 291.0 um on the final database (missed), 232.1 um on the placed one | release-14 and place-8, `make spares` |
| reset check | no control output unknown | none, on the RTL and the final netlist | release-14 |

What stays open:

- The sign-off run fails one electrical item in every mode: metric bank 0's
  `A_BIST_ADDR[4]` takes a 0.616 ns edge at the slow corner against the 0.595 ns to
  which the SRAM is characterized. The eco's extraction gave it 0.457 ns, and the SRAM
  clock stage's route took it over. Buffering the slow SRAM inputs after that stage
  moved the clock arrivals and missed hold by 0.047 and 0.014 ns (inputs-1 and
  inputs-2), so release 1.4 keeps this miss, and the flow has no mend for it yet.
- The equivalence check fails on the two `scan_out` stage registers, whose next states
  differ from the synthesized netlist's with `scan_en` at 0 (release-14). record-2 and
  whole-2 failed the same way on loaded machines, release-14 ran alone, and release-10
  passed it. The cause was not found.
- The DRC check fails two density rules in one 800 um window at (1,200, 1,200) um: the
  Metal2 and Metal4 coverage with fill is under 25% (M2Fil.h and M4Fil.h). Release
  1.3's smaller die passed them. The metal fill was not changed.
- The spare clusters miss their reach on the final database. A delay cell of the
  post-route repairs (`hold14990`, at 1,419 x 350 um on the core's south edge) lies
  291.0 um from the nearest cluster, in a strip where the global placement left no cell
  for the spares stage to reach; on the placed database every cell is within 232.1 um.
  The clock root and first trunk buffer, 404 and 323 um away, are reported apart from
  the reach as before.
- The delay cells are 1,071 (17,458 um2) against the budget of 1,000. The SRAM clock
  chains bring the SRAM clocks up to 0.66 ns later, and the SRAM inputs' hold then needs
  354 delay cells of the SRAM clock stage, 228 of them on the lane state SRAMs' data.
- The SRAM clock stage aims the chains at 0.5 ns before the latest register of its
  func and bist session, a BIST collar's at 3.471 ns before the chains. The clock check's
  latest register is at 3.108 ns, and the SRAM clock pins now lead it by 0.02 to
  0.30 ns, so the chains are longer than the skew limit needs, and so is the hold repair
  behind them.
- The eco's capture hold and third repair sessions read the antenna session's
  extraction, which lacks the seven delay cells of the scan hold session, so 56 nets
  were timed without their parasitics there (STA-1651). The final timing comes from the
  sign-off run's own extraction.
- The detailed route has no repair for a short that it leaves. release-12 left one over
  lane 3's state SRAM, and release-14, with the global route counting half of
  TopMetal1's tracks, left none.
- `ID` reads 0x52415202 in both releases 1.3 and 1.4, so a host can't tell them apart.
- `CANDIDATE` words hold no window, so `candidate_window` and `lock_frame` read a
  candidate's window through `ACTIVE_CENTRE` once a lane or the lock takes it, and
  `window_modulo`'s lane 1 (start 38) gives the same metrics on the RTL before the mend.
- `lock_regrid` reads 16 of the 63 offset slots of lanes 0 and 1 in each dwell, and the
  model alone compares all of them. Its message outlasts the run, so the message buffer
  is not read there.
- The bench runs take 142 s in all, where the sign-off tool notes that over 40 s
  slows the gate-level bench and the mutants.
- Mutants 5, 30 and 97 survive, each with its reason in `runs/mutants.rst`.
- The kit's extra DRC rules were not run: the sign-off tool leaves them out of a release
  run of over 10,000 cells, and no whole run was made on release 1.4's database.
- The slow and fast parasitics scale the kit's nominal extraction, and the fitted wire
  values rest on one routed database, so every slow and fast timing figure is an
  estimate (integration notes, Corners).

RTL freeze: the RTL of commit 88bfdaf is frozen, and later RTL changes need a reason
from a report, a review finding or a failing test. Six have been made since: the
front-end update toggle is cleared by `rst_n` alone (commit 71776c4, the `reset_core`
run), the lock timeout interrupt (commit 34fd412, the `lock_timeout` run), the seven
mends of release 1.3 (commit 7f8749e, Design review F1 to F7), lane 0's exemption from
the window clear during a kept lock (commit 5259373, the `lock_frame` run) and lane 0's
step clear of its offset slots during a kept lock (commit 885e370, the `lock_regrid`
run).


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
| `scripts/` | the floorplan, clock, spare cell, reset, scan shift and supply electromigration checks, the pinout table, the hand-off reports, the hold cell count, the GDS steps and their layer comparison, and ECO 1's mapping, slow-net list and patch-and-route scripts |
| `eco/` | ECO 1's patches and design file, and the generator of the `lock_timeout` bench case |
| `signoff/` | the sign-off configuration, ECO 1's, their common part, the specification's limits and the pending list |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, then synthesis, floorplan, grid and placement, `signoff run --early` on the placed database, and the floorplan and spare cell checks |
| `make model-vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make sram-clock` | the flow through placement, the clock tree, routing, the post-route eco or the SRAM clock stage after it into `build/flow/`; a stage is rebuilt when the content of its sources changes |
| `make timing` | placed timing per mode at the slow corner |
| `make check-clock` | insertion delay, skew, and the trunk rule on every net from the `core_clk` pad to the branch and zone buffers, on the clock tree stage's database |
| `make check-clock-final` | the same on the final database, timed on its slow-corner SPEF, every driver on a wired net annotated |
| `make check-floorplan` | starting utilization, scan replacement, SRAM orientation and channels, pad sides and supply pads, routing layers |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make` | the hand-off in `build/flow/`: GDS with seal ring and fill, final netlist, pinout table, LEF, Liberty and SPEF per corner, SDC per mode, and the IR, electromigration and BIST reports of the whole sign-off run (integration notes, Hand-off) |
| `make signoff` | every result from the committed files, the full `signoff` run, the project's own checks and the hand-off reports; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make hold-cells` | the delay cells of the final database by endpoint class and inserting stage |
| `make spares` | the spare clusters of the final database: contents, ties, clocks, reach, area, the tie nets wired on Metal4 or above and the list by cluster |
| `make route-correlation`, `make layer-rc` | the nets of the 50 worst routed setup paths from placement to the wires, and the layer values fitted to the slow-corner extraction |
| `make pinout-doc` | copies the built pinout table over `doc/pinout.rst`, which the sign-off run holds equal to it |
| `make check-floorplan-bad`, `check-utilization-bad`, `check-scan-bad`, `check-clock-bad`, `check-clock-lane-bad`, `check-clock-final-bad`, `check-clock-spef-bad`, `reset-xcheck-bad`, `supply-em-bad`, `spares-bad`, `pinout-bad`, `ir-report-bad`, `bist-log-bad`, `hold-cells-bad`, `route-correlation-bad`, `layer-rc-bad` | each check refusing its bad input |

`build/` holds every result and is not committed.
