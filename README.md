# Ingleton-RAR

Ingleton-RAR is a ring-alert receiver for a low-earth-orbit simplex downlink, in IHP
SG13G2 at 120 MHz. It searches 64 frequency and timing hypotheses in each of four
frequency lanes, accumulates unique-word correlation metrics over frames in two metric
banks, keeps the best eight candidates, locks on the best one and combines the soft
symbols of repeated alert messages. A host configures it and reads the results over
SPI. The chip is one flat level, `ingleton_rar`, with a 64-pad ring and ten SRAMs: the
requirements count twelve for six lanes, and four lanes hold four lane state SRAMs
instead of six.

![routed layout of release 1.3](runs/route.png)

## Releases

Release 1.3 is release 1.2 with the lock timeout interrupt (`IRQ_STATUS` and `IRQ_MASK`
bit 5, `ID` 0x52415202) and seven mends of the receiver's rules, laid out anew from
synthesis on release 1.2's outline. Its release run, release-10, was
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit 5ede975 beside the
locked limits, from an empty build folder, with no stage run by hand
(`runs/release13.rst`). The sign-off run ends:

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Three targets that the sign-off command does not judge are missed, each with its figure
under What stays open: the clock skew on the final database (0.821 ns against 0.6 ns),
the reach of one repair buffer from the spare clusters (379.9 um against 250 um) and the
starting utilization (54.9% against 53%). `make` ended with an error for the first two,
whose checks fail. The other project checks (floorplan, chains, clock tree at its stage,
scan shift, the reset check on the RTL and the final netlist, supply electromigration)
passed, and the hand-off reports were built.

The commits after 5ede975 change the design, and no database has been built from them.
Commit 7c918e2 makes the SRAM clock stage put buffer chains behind the SRAM clock pins
that lead the latest register by more than 0.5 ns (the trial skew-1, which read 0.476 ns
of skew on release-10's eco database), and commit 5259373 keeps lane 0's states during
a kept lock when the window reduction moves its window start, which the new `lock_frame`
run found. Two release runs of them were cut: release-11 on 7c918e2 once `lock_frame`
had failed on its RTL, and release-12 on 5259373 during the eco, because a short on
TopMetal1 that the detailed route left survived the eco's routes. The bench of the last
commit passes 17 of 17 items (lockfix), and release 1.3's RTL fails `lock_frame`.
Release 1.3's database is therefore built by commit 5ede975, and `make` at a later
commit builds a database that no run has finished.

Release 1.2 was signed off by its release run, release-8, at commit b8ea112
(`runs/release12.rst`). Release 1.1 is built by commit 67e4784 (`runs/release11.rst`),
and release 1.0 by commit 8cd0894 (`runs/release10.rst`). ECO 1, the lock timeout in
metal on release 1.2's spares, missed setup by 1.335 ns and was not signed off. Its
patches, scripts and make targets run at commit 3b4df0c (`runs/eco1.rst`), and release
1.3 needs none of them.

## Changes in release 1.3

The RTL mends, each with the bench run that fails before it and passes after it
(Design review F1 to F7, `runs/release13.rst`):

- Window starts and bin-1 windows are reduced modulo `FRAME_SYMBOLS` before a block's
  reads, and so is the reader's base symbol, so the reads of a block start 16 cycles
  after its acceptance.
- Candidate timing is reduced modulo 60 for every sum the registers allow.
- `FSTEP`, `TSTEP`, `FRAME_SYMBOLS` and `BIN_SYMBOLS` are taken at each dwell start and
  reported by that dwell's walk.
- Message symbols are turned back by the quadrant of the detection's correlation.
- The message length is taken at each detection.
- The end of a dwell is decided at a block's acceptance, for both the swap and the clear.

The specification and interface state when each register write takes effect. The clock
tree gives the trunk rule to the lane trees' trunks too, and the clock check traces all
21 trunk nets from the `core_clk` pad and also runs on the final database with its
slow-corner extraction (Design review C1 and C2). The floorplan holds the die at the
specification's limit of 5,175,300 um2, since release 1.3's cells would have grown it to
5.30 mm2 at 53%.

| figure | release 1.2 (release-8) | release 1.3 (release-10) |
|---|---|---|
| synthesized cells | 44,161 | 47,667 |
| starting utilization, after scan replacement | 52.9% | 54.8% (floorplan), 54.9% (`make check-floorplan`) |
| routed setup before the eco, slow corner | -0.432 ns | +0.154 ns |
| setup, every mode and corner | +0.097 ns | +0.211 ns |
| hold, every mode and corner | +0.039 ns | +0.032 ns |
| delay cells (`make hold-cells`) | 677 (11,052 um2) | 708 (11,534 um2) |
| insertion delay and skew, tree stage | 2.871 ns, 0.558 ns | 2.841 ns, 0.516 ns |
| insertion delay and skew, final database | not measured | 3.050 ns, 0.821 ns |
| port skew in `scan` and `capture` | 0.617 ns | 0.624 ns |
| standard-cell area | 733,321 um2 | 793,597 um2 |
| peak-load power | 49.95 mW | 53.58 mW |
| IR drop | 0.296% (3.553 mV) | 0.271% (3.254 mV) |
| supply EM, worst | 25.3% (VSS Metal1 rails) | 22.6% (VDD Metal1 rails) |

The worst setup path runs from the scheduler's `take_entry[2]` into its bin-1 window
reducer for lane 2, one of the new paths. Hold ends 7 ps under release 1.2's, on the
lane 0's `last_pipe[4]` to `last_pipe[5]` at the fast corner, alike in every mode.
After the eco, a new stage gives an SRAM clock pin with a slow edge a buffer of its own
(lane 3's state SRAM, 0.667 ns against the 0.595 ns limit before it).

## Targets and results

Each figure names the run that gave it. The runs table (`runs/runs.rst`) gives each
run's commit.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (an estimate) | 37,619 at four lanes, buffers and ties aside | release-10 (`logic_cells`) |
| synthesized cells | at most 64,000 | 47,667, every cell counted | release-10 (`synth_cells`) |
| throughput | 256 hypotheses per block at four lanes | 256 | release-10, bench `workload` |
| block span | 20,480 cycles | 16,414 cycles | release-10, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.211 ns, hold +0.032 ns, over every mode and corner | release-10 |
| scan capture | 25 MHz, setup and hold met | setup +13.174 ns, hold +0.156 and +0.032 ns (slow, fast) | release-10 |
| die | aspect at most 1.2, at most 5,175,300 um2 | 1.085, 2,369.12 x 2,184.44 um, 5,175,200 um2 | release-10 |
| core utilization | 53% at the start, after scan replacement | 54.9% at the start (missed), 56.7% placed with the spares | release-10, `make check-floorplan` |
| insertion delay | under 3.5 ns | 3.050 ns on the final database, 2.841 ns at the tree stage | release-10, `make check-clock-final` and `make check-clock` |
| clock skew | under 0.6 ns, SRAM clock pins included | 0.821 ns on the final database (missed), 0.516 ns at the tree stage | release-10, `make check-clock-final` and `make check-clock` |
| trunk rule | double width and spacing to the branch buffers | 21 of 21 trunk nets, lane trunks included | release-10, both clock checks |
| port skew | at most 1.2 ns at the port registers in `scan` and `capture` | 0.624 ns | release-10 |
| delay cells | 1,000 budgeted (about 16,000 um2) | 708 (11,534 um2), the 40 spare delay cells aside | release-10, `make hold-cells` |
| scan chains | two, balanced | 2,838 and 2,837 flops with the 80 spare flops, shift passes on the final netlist | release-10, `make check-chains` and `make scan-shift-final` |
| peak-load power | from the workload run | 53.58 mW | release-10 |
| IR drop | 1.6% at the peak load | 0.271% (3.254 mV) | release-10 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 22.6% at worst (VDD Metal1 rails) | release-10, `make supply-em` |
| antennas, routing | none | none | release-10 |
| LVS | clean | 28 of 28 | release-10 |
| DRC | clean, main and density rules | no marker | release-10 |
| bench | every run passes | 17 of 17 items with the runs of release-10; with the six runs added since, 17 of 17 on the RTL of commit 5259373, and `lock_frame` failing on release 1.3's | release-10, lockfix, tbrun-6 |
| gate-level bench | passes on both netlists | 24 of 24 items | release-10 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release-10, bench `bist` |
| equivalence and RTL match | proved | pass | release-10 |
| clock-domain crossings | every one listed | 18 of 18 items | release-10 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | release-10 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.5% of branches | release-10 |
| spare cells | about 1.5% of the standard-cell area, every cell within 250 um of a cluster | 40 clusters, 12,410 um2 (1.56%); 379.9 um on the final database (missed), 222.1 um on the placed one | release-10 and place-6, `make spares` |
| reset check | no control output unknown | none, on the RTL and the final netlist | release-10 |

What stays open:

- Clock skew on the final database is 0.821 ns against the 0.6 ns limit (release-10,
  `make check-clock-final`): registers 2.479 to 3.050 ns, SRAM clock pins 2.229 to
  2.682 ns. The tree stage taps the SRAM clocks early and holds them within 0.55 ns of
  the latest register on placement estimates, and once routed and extracted the earliest
  is 0.82 ns ahead of it. A trial on release-10's eco database (skew-1, commit 4f01bf6's
  `make sram-skew-trial`) gave the early SRAM clock pins chains of `sg13g2_buf_8` and
  repaired the holds that this cost (23 buffers, 56 delay cells). On its final database
  (skew-2) the clock check read 2.966 ns and 0.476 ns, and the sign-off command's
  layout, electrical and timing checks passed with setup +0.307 ns and hold +0.057 ns;
  its function, power, DRC and LVS checks were not run. The trial is now the SRAM clock
  stage (commit 7c918e2), which wrote skew-1's database byte for byte (fold-1), but no
  release run has reached it.
- Release 1.3's database clears lane 0's states when a lower `FRAME_SYMBOLS` moves a
  kept lock's window start, and `lock_frame` fails on its RTL at block 15, address 1012
  (expected 0000004f, read 00000000). The RTL of commit 5259373 mends it and has no
  layout yet.
- release-12's detailed route left one marker, a TopMetal1 short between `net12803` and
  `clock_balance_210_net14886` over lane 3's state SRAM, and the eco's routes kept it,
  so the run was cut. Both nets join the same pins of lanes 2 and 3's back-to-back state
  SRAMs and cross lane 3's on the one TopMetal1 track beside the VDD strap over those
  pins. Routing the two nets again (mend-1) moved the short to another net over the same
  SRAM, routing one of them again off TopMetal1 in the global route (mend-2) left it in
  place, and the flow has no repair for it yet (`runs/release13.rst`).
- The starting utilization is 54.9% against the requirement's 53%, because the
  specification's die limit holds release 1.2's outline while release 1.3 has 7.6% more
  cell area. At 53% the die would have been 5,300,574 um2.
- One repair buffer of the eco (`wire15754`, on a BIST address net at the core's
  northeast corner, at 1,909 x 1,835 um) lies 379.9 um from the nearest spare cluster,
  so `make spares` fails on the final database. The clock root and first trunk buffer,
  397 and 330 um away, are reported apart from the reach as before.
- `CANDIDATE` words hold no window, so `candidate_window` and `lock_frame` read a
  candidate's window through `ACTIVE_CENTRE` once a lane or the lock takes it, and
  `window_modulo`'s lane 1 (start 38) gives the same metrics on the RTL before the mend.
- The bench runs take 97 s in all (lockfix), where the sign-off tool notes that over
  40 s slows the gate-level bench and the mutants.
- Mutants 2, 5, 31, 90 and 98 survive, each with its reason in `runs/mutants.rst`. For 2
  and 90 the reason is an argument from the RTL, without a trace comparison.
- record-2, run beside two layout runs, failed equivalence on the two `scan_out` stage
  registers, as whole-2 did for release 1.2 on a loaded machine, and was stopped. The
  cause was not found; release-10 passed it.
- The kit's extra DRC rules were not run: the sign-off tool leaves them out of a release
  run of over 10,000 cells, and no whole run was made on release 1.3's database.
- The slow and fast parasitics scale the kit's nominal extraction, and the fitted wire
  values rest on one routed database, so every slow and fast timing figure is an
  estimate (integration notes, Corners).

RTL freeze: the RTL of commit 88bfdaf is frozen, and later RTL changes need a reason
from a report, a review finding or a failing test. Four have been made since: the
front-end update toggle is cleared by `rst_n` alone (commit 71776c4, the `reset_core`
run), the lock timeout interrupt (commit 34fd412, the `lock_timeout` run), the seven
mends of release 1.3 (commit 7f8749e, Design review F1 to F7), and lane 0's exemption
from the window clear during a kept lock (commit 5259373, the `lock_frame` run).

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
