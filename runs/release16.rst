Release 1.4, write-back assertion
=================================

The metric combiner's write-back latency assertion stopped an RTL simulation on a result
queued behind its own lane's earlier one. The assertion counted a result as loaded alone
when no other lane had a result or a queue entry, which also held when the result's own
lane still had one in its queue head. It then expected the write four cycles later,
where the earlier result is written. The assertion now counts a result only when every
queue is empty. The probe registers feed only the assertion, so the synthesized netlist
is unchanged and release-16 lays out the same database as release-15.

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
bench-2    d520496 the bench with ``queued_result`` at 24 blocks and timing 13, with the
                   RTL of c6ff574
bench-3    d520496 the same with the mended assertion
bench-4    d520496 ``queued_result`` at 12 blocks and timing 3, alone, on bench-2's build
function-1 d520496 lock, design, bench, mutants and coverage
ci-13      1f432a1 ``.ci/run`` on a fresh clone: passed
ci-14      7066573 the same after the run record and README: passed
release-16 1f432a1 the release run from an empty build folder
========== ======= ======================================================================

Bench runs
----------

``queued_result`` sets ``TSTEP`` to 45, so a lane's slot can end a symbol on sample 255
and the next slot on sample 0, and puts lane 1 three timing units after lane 0, so lane
0's result comes three cycles ahead and its write takes the bank port on lane 1's
second result. With lane 1's centre at timing 6 this falls in block 5. The run reads
every ``METRIC`` row of lanes 0 and 1, an eighth of them in each block from block 3,
and compares them with the reference model. It is chained after ``ordering`` and
``grid_write``, since the bench has its twelve runs. Before the mend, bench-4 stopped
on the assertion::

    test queued_result, core_clk period 8.333 ns
    [1035712000] %Error: rar_metric_combiner.v:203: Assertion failed in rar_tb.dut.u_core.u_metric_combiner: 'assert' failed.

bench-2, at 24 blocks with lane 1's centre at timing 16, stopped in block 15. After the
mend the run passes with every row read back (bench-3 and function-1).

======================== ================== =========================
figure                   release-15         function-1 and release-16
======================== ================== =========================
bench                    17 of 17           17 of 17
bench runs, all together 111 s              126 s and 137 s
mutants                  28 of 30, 19 of 20 28 of 30, 19 of 20
survivors                5, 30 and 97       5, 30 and 97
coverage, lines          98.9%              99.3% (release-16)
coverage, branches       98.5%              99.1% (release-16)
======================== ================== =========================

Release run
-----------

release-16 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
1f432a1 from an empty build folder. A watcher stopped make when the sign-off run
started, so that the database could be compared with release-15's before the record was
judged. The synthesized netlist differs from release-15's only in the source paths of
its attributes, the logs of the placement, clock tree, route, eco, SRAM clock and finish
stages match apart from their run times, the final netlist is the same file, and the GDS
has the same records apart from the library and cell dates. ``make signoff
SIGNOFF_FLAGS=--release`` then rebuilt nothing and ran the sign-off run, with the
machine otherwise idle::

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Every timing, layout and power figure of the sign-off run and the project's checks is
release-15's: setup +0.248 ns and hold +0.037 ns in every mode and corner, capture setup
+13.360 ns, electrical 37 of 37, LVS 28 of 28, the DRC deck with no marker, the gate-
level bench 24 of 24, IR 0.263% (3.161 mV), 53.89 mW and the record 19 of 19. The
equivalence check proved 5,992 of 5,992 registers' next states in the whole run, where
release-14's had failed on two. The project checks::

    check-floorplan   ok   utilization   52.90% at the start, 53.03% a row lower (target 53)
    check-chains      ok   chains_balanced   2842 and 2841
    check-clock       ok   skew   0.582 ns (under 0.6), insertion delay 2.926 ns
    check-clock-final ok   skew   0.533 ns (under 0.6), insertion delay 3.090 ns
    spares            ok   reach  237.9 um (at most 250), area 12412 um2, 1.56%
    scan-shift-final  SCAN PASS
    reset-xcheck      XCHECK PASS, on the RTL and on the final netlist
    supply-em         PASS, worst 22.80% (VDD Metal1)

``make hold-cells`` on release-16's final database counts 843 delay cells (13,751 um2).

Not checked
-----------

The kit's extra DRC rules were not run on release-16's database. The SRAM clock stage
met hold before its third round, as in release-15, so that round has still not run.
