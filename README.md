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
clusters placed by their reach, laid out anew from synthesis. Its first release run,
release-14, failed three sign-off checks (`runs/release14.rst`). The flow was mended
for two of them, an SRAM input's slew and the metal fill, and for the spare reach and
the delay cells. The third, the equivalence check, passed when it ran alone on the same
files (equiv-2). The second release run, release-15,
was `make signoff SIGNOFF_FLAGS=--release` on a fresh clone beside the locked limits,
from an empty build folder. The clone started at commit 60976cd and was moved on while
it ran, each time before make reached the step that reads the change: to the SRAM clock
stage's hold rounds and the gap fill, to the SRAM clock stage's own sessions after a
record run had found the first stage's database damaged (make rebuilt that stage and
everything after it), and to the record renewed on the final database (record-6)
(`runs/release15.rst`). The sign-off run ended:

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Release 1.4's RTL then took a mend of the metric combiner's write-back assertion, which
feeds no logic. The third release run, release-16, was `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of commit 1f432a1 from an empty build folder
(`runs/release16.rst`). It gave the same synthesized netlist, final netlist and GDS as
release-15, dates and source paths aside, and its sign-off run ends:

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Commit 1f432a1 builds release 1.4's database.

The project's own checks pass too: floorplan, chains, clock tree at its stage and on the
final database, spare clusters, scan shift, reset and supply electromigration.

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
- The metric combiner's write-back latency assertion skips a result queued behind an
  earlier one of its own lane (`queued_result`). Synthesis drops the assertion and its
  probe registers, so the netlist is unchanged.

The flow changes:

- After the eco, every func SRAM clock pin more than 0.4 ns ahead of the latest func
  `core_clk` register gets a chain of `sg13g2_buf_8` beside it. The stage repairs hold
  before its route and then on the extraction of each route, up to three rounds, and
  none of its sessions writes or routes after an extraction.
- The eco gives every SRAM input pin slower than 0.4 ns at the slow corner an
  `sg13g2_buf_4` beside it.
- The die is sized at 53% from the netlist, rounded up to whole rows, with the core's
  corner on the site and row grid. The floorplan check fails when the start is above
  53% or a core one row lower would still be under it.
- The global route counts half of TopMetal1's tracks, which is what a wire and its
  spacing take.
- The spare clusters reach every cell and every point of the rows from their sites,
  starting from 1.25% of the cell area.
- The metal fill also fills the gaps that the kit's grid leaves on Metal2 to Metal5, in
  every 800 um window still under 30% after the kit's fill.

| figure | release 1.3 (release-10) | release 1.4 (release-15 and release-16) |
|---|---|---|
| synthesized cells | 47,667 | 46,766 |
| die | 2,369.12 x 2,184.44 um | 2,369.76 x 2,233.98 um |
| starting utilization, after scan replacement | 54.9% | 52.90% |
| routed setup before the eco, slow corner | +0.154 ns | +0.186 ns |
| setup, every mode and corner | +0.211 ns | +0.248 ns |
| hold, every mode and corner | +0.032 ns | +0.037 ns |
| delay cells (`make hold-cells`) | 708 (11,534 um2) | 843 (13,751 um2) |
| SRAM clock buffers after the eco | 1 | 29 |
| SRAM input buffers of the eco | 0 | 114 |
| insertion delay and skew, tree stage | 2.841 ns, 0.516 ns | 2.926 ns, 0.582 ns |
| insertion delay and skew, final database | 3.050 ns, 0.821 ns | 3.090 ns, 0.533 ns |
| port skew in `scan` and `capture` | 0.624 ns | 0.586 ns |
| standard-cell area | 793,597 um2 | 793,466 um2 |
| routed wire | 3,267,180 um | 3,148,062 um |
| peak-load power | 53.58 mW | 53.89 mW |
| IR drop | 0.271% (3.254 mV) | 0.263% (3.161 mV) |
| supply EM, worst | 22.6% (VDD Metal1 rails) | 22.8% (VDD Metal1) |

The worst setup path runs from metric bank 0's read register (`rdata[0]`) into the
metric combiner's `write_sum[6]`, and the worst hold path from lane 1's state read
register `rdata[12]` into the scan input of lane 0's `rdata[10]` at the fast corner,
alike in every mode. The SRAM clock chains cost 116 of the delay cells, which the SRAM
inputs' hold needs once their clocks come up to 0.45 ns later.

## Targets and results

Each figure names the run that gave it. The runs table (`runs/runs.rst`) gives each
run's commit.

| target | limit | measured | run |
|---|---|---|---|
| logic cells | about 32,000 (an estimate) | 37,084 at four lanes, buffers and ties aside | release-16 (`logic_cells`) |
| synthesized cells | at most 64,000 | 46,766, every cell counted | release-16 (`synth_cells`) |
| throughput | 256 hypotheses per block at four lanes | 256 | release-16, bench `workload` |
| block span | 20,480 cycles | 16,414 cycles | release-16, bench `workload` |
| core clock | 120 MHz at the slow corner | setup +0.248 ns, hold +0.037 ns, over every mode and corner | release-16 |
| electrical | slews and loads within the cells' and SRAMs' tables | 37 of 37 items | release-16 |
| scan capture | 25 MHz, setup and hold met | setup +13.360 ns, hold +0.155 and +0.037 ns (slow, fast) | release-16 |
| die | aspect at most 1.2 | 1.061, 2,369.76 x 2,233.98 um, 5,293,996 um2 | release-16 |
| core utilization | 53% at the start, after scan replacement | 52.90% at the start (53.03% a row lower), 57.5% on the final database | release-16, `make check-floorplan` |
| insertion delay | under 3.5 ns | 3.090 ns on the final database, 2.926 ns at the tree stage | release-16, `make check-clock-final` and `make check-clock` |
| clock skew | under 0.6 ns, SRAM clock pins included | 0.533 ns on the final database, 0.582 ns at the tree stage | release-16, `make check-clock-final` and `make check-clock` |
| trunk rule | double width and spacing to the branch buffers | 21 of 21 trunk nets, lane trunks included | release-16, both clock checks |
| port skew | at most 1.2 ns at the port registers in `scan` and `capture` | 0.586 ns | release-16 |
| delay cells | 1,000 budgeted (about 16,000 um2) | 843 (13,751 um2), the 40 spare delay cells aside | release-16, `make hold-cells` |
| scan chains | two, balanced | 2,842 and 2,841 flops with the 80 spare flops, shift passes on the final netlist | release-16, `make check-chains` and `make scan-shift-final` |
| peak-load power | from the workload run | 53.89 mW | release-16 |
| IR drop | 1.6% at the peak load | 0.263% (3.161 mV) | release-16 |
| electromigration | 42% of the LEF DC limit at 1.25 times the load | 22.8% at worst (VDD Metal1) | release-16, `make supply-em` |
| antennas, routing | none | none | release-16 |
| LVS | clean | 28 of 28 | release-16 |
| DRC | clean, main and density rules | no marker | release-16 |
| bench | every run passes | 17 of 17 items, with `lock_regrid` and `queued_result` | release-16 |
| gate-level bench | passes on both netlists | 24 of 24 items | release-16 |
| memory BIST | passes on the final netlist, finds planted faults | 0x80000000 after 5,127 cycles, 0x80000152 with four stuck cells | release-16, bench `bist` |
| equivalence and RTL match | proved | both proved | release-16 |
| clock-domain crossings | every one listed | 18 of 18 items | release-16 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | release-16 |
| coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | release-16 |
| spare cells | about 1.5% of the standard-cell area, every cell within 250 um of a cluster | 40 clusters, 12,412 um2 (1.56%); 237.9 um on the final database, 216.0 um on the placed one | release-16 and place-9, `make spares` |
| reset check | no control output unknown | none, on the RTL and the final netlist | release-16 |

What stays open:

- The equivalence check passed in release-15's and release-16's sign-off runs, but it
  failed in release-14's on the two `scan_out` stage registers, and equiv-2 proved the
  same files equal when the check ran alone. The check's ABC step ran with a conflict
  limit of 100 in release-14's whole run and of 1,000 alone, and its miters differed, so
  the verdict has depended on the run (`runs/release15.rst`).
- The SRAM clock stage's third hold round, a hold session started with no antenna to
  route, has not run since the sessions were split (commit 7ccc0bc). Before the split
  such a session stopped with DRT-1010 (sram-7). release-15 and release-16 met hold in
  their second round.
- Clock skew at the tree stage is 0.582 ns, 18 ps under the limit, on placement
  estimates. On the final database it is 0.533 ns.
- The gap fill takes the lowest 800 um windows of Metal4 and Metal5 to 40% and 47%
  (fill-1), more than the rules ask, and the timing and IR figures come from the
  routed wires without the fill.
- The eco buffers the SRAM inputs slower than 0.4 ns on its own extraction. The SRAM
  clock stage routes some of those nets again, and only the sign-off run's electrical
  check judges them after it (37 of 37 items on release-15 and release-16).
- The repeated net loop of the SRAM clock stage's two routes (13 lines) stays, since
  a change would rebuild release 1.4's database.
- The eco's capture hold and third repair sessions read the antenna session's
  extraction, which lacks the delay cells of the scan hold session. In release-14 that
  left 56 nets timed without their parasitics there (STA-1651). In release-15 the scan
  hold session added no cell, and no net went without them. The final timing comes
  from the sign-off run's own extraction.
- The detailed route has no repair for a short that it leaves. release-12 left one over
  lane 3's state SRAM, and release-14 and release-15, with the global route counting
  half of TopMetal1's tracks, left none.
- `ID` reads 0x52415202 in both releases 1.3 and 1.4, so a host can't tell them apart.
- `CANDIDATE` words hold no window, so `candidate_window` and `lock_frame` read a
  candidate's window through `ACTIVE_CENTRE` once a lane or the lock takes it, and
  `window_modulo`'s lane 1 (start 38) gives the same metrics on the RTL before the mend.
- `lock_regrid` reads 16 of the 63 offset slots of lanes 0 and 1 in each dwell, and the
  model alone compares all of them. Its message outlasts the run, so the message buffer
  is not read there.
- The bench runs take 137 s in all (release-16), where the sign-off tool notes that
  over 40 s slows the gate-level bench and the mutants.
- Mutants 5, 30 and 97 survive, each with its reason in `runs/mutants.rst`.
- The kit's extra DRC rules were not run: the sign-off tool leaves them out of a release
  run of over 10,000 cells, and no whole run was made on release 1.4's database.
- The spare flop `spare_37_flop_1` was resized to `sg13g2_sdfrbpq_2` by the post-route
  repairs, which the spare check reports and allows.
- The slow and fast parasitics scale the kit's nominal extraction, and the fitted wire
  values rest on one routed database, so every slow and fast timing figure is an
  estimate (integration notes, Corners).

RTL freeze: the RTL of commit 88bfdaf is frozen, and later RTL changes need a reason
from a report, a review finding or a failing test. Six have been made since: the
front-end update toggle is cleared by `rst_n` alone (commit 71776c4, the `reset_core`
run), the lock timeout interrupt (commit 34fd412, the `lock_timeout` run), the seven
mends of release 1.3 (commit 7f8749e, Design review F1 to F7), lane 0's exemption from
the window clear during a kept lock (commit 5259373, the `lock_frame` run), lane 0's
step clear of its offset slots during a kept lock (commit 885e370, the `lock_regrid`
run) and the write-back assertion's own-lane queue (commit d520496, the
`queued_result` run).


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
