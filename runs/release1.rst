Clean rebuild (release-1)
=========================

release-1 is ``make signoff`` on a fresh clone of commit 1d19054 with an empty build
folder, on a machine that held no earlier result. It ran synthesis, every flow stage, the
eco, the GDS and the hand-off views, the whole sign-off run and the project's checks in
about 90 minutes (four threads to the clock tree, eight for routing and the eco).

Every stage gave the figures of the run that it repeats. The clock tree stage inserted
1,025 and 133 hold cells with setup +0.189 ns and hold +0.094 ns, as cts-4 did. The
route stage reported what route-4 did::

    route func slow: setup wns -5.004 ns, tns -141.532 ns, hold wns -0.360 ns, tns -2.442 ns

and the eco stage what eco-7 did::

    antenna nets after pass 1: 2
    antenna nets after pass 2: 0
    eco slow: setup wns 0.111 ns, tns 0.000 ns, hold wns 0.144 ns
    eco fast: setup wns 3.087 ns, tns 0.000 ns, hold wns 0.050 ns

The sign-off run (``build/signoff/full``) gave the verdict of eco-7's run, with its
figures equal to those in ``signoff.csv``, so the record check passed::

    PASS  slack        60 of 60 items passed, 87 s
    PASS  drc          3 of 3 items passed, 928 s
    PASS  lvs          28 of 28 items passed, 932 s
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ingleton_rar (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks that ``make signoff`` runs after it all passed: the floorplan
check, the chain check, the clock check (insertion 2.895 ns, skew 0.444 ns), the scan
shift simulation of the final netlist (2,580 flops in each chain, no mismatch), the
four-state reset simulation on the RTL and on the final netlist (23,679 cycles, no
control output unknown) and the supply electromigration check (23.86% on VDD and 27.68%
on VSS at worst, on Metal1 rails, against 42%).

Hold cells
----------

The final netlist holds 1,745 delay cells (1,609 ``sg13g2_dlygate4sd3_1`` and 136
``sg13g2_dlygate4sd1_1``, 28,248 um2), counted on release-1's final database. The clock
tree stage inserted 1,025 of them and its scan-mode session 133, and the eco rounds
inserted 483, 91, 10 and 3 after routing. The plan's budget is 1,000 cells and about
16,000 um2, so the count is 1.75 times the budget and stands as a miss against the
plan. Most of the excess came after routing. The route stage ended at -0.360 ns of hold,
and the eco's first round inserted 483 cells to repair it.

Extra DRC rules
---------------

The sign-off runs so far left out the kit's extra rules, which had run past 22 minutes
without a verdict in the first full run. ``signoff run --only drc`` with ``extra_rules =
true`` and a longer time-out ran them on release-1's GDS to a verdict in 3,601 s::

    FAIL  drc          3 of 4 items passed, 3601 s
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1460.25, 1877.43) in ingleton_rar, (596.25, 1877.43) in ingleton_rar, (898.25, 305.10) in ingleton_rar and 1 more

The four markers are the own straps of the VDD pads on the north and south rows, each
the widest stretch of the pad's pin that no VSS shape crosses, which there is 30.5 um.
TopMetal2 wider than 30 um needs slits. The grid stage now holds each strap to 30 um at
the middle of its stretch (commit 835302d), and the sign-off configuration runs the
extra rules in every whole run.

release-2
---------

release-2 is ``make signoff`` on commit 261b3a0, with the 30 um pad straps and the extra
rules in the whole run, on a copy of release-1's build, so that the stages from placement
on ran again. Placement, the clock tree, the route and the eco gave release-1's figures
line for line, since the straps lie outside the core on TopMetal2, which carries no
signal. The whole sign-off run (``build/signoff/full``) passed DRC with the extra rules,
and the bench's new interrupt latency check passed on both netlists in gatesim::

    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  lvs          28 of 28 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 4010 s
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ingleton_rar (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.111 ns, hold +0.041 ns (bist, fast), power 49.70 mW and IR drop 0.263% (3.151
mV) are release-1's. The project's checks passed as in release-1, and supply
electromigration is 23.86% on VDD and 27.68% on VSS at worst, on Metal1 rails.
