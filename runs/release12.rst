Release 1.2
===========

Release 1.2 is release 1.1 with spare cells in the base layers, so that a later change of
function costs metal masks alone. The RTL, the testbench and every limit are those of
release 1.1. The flow gained two stages after global placement, which is now a stage of
its own: the spare clusters, and then the reset trees and repairs of the old placement
stage. These runs led to the release, each from release 1.1's power grid database:

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
place-3    6c0d800 40 spare clusters after global placement
cts-10
route-9
eco-12
trial-1    6c0d800 sign-off without the decks on eco-12's database: grid and IR failed
place-4    2663d44 the spares' supply pins joined before they are kept
cts-11
route-10
eco-13
record-1   2663d44 sign-off with ``--record`` on eco-13's database
whole-2    2663d44 whole sign-off run with the kit's extra DRC rules on eco-13's database,
                   equivalence failed on the two scan_out stage registers
equiv-1    2663d44 the equivalence check alone on eco-13's database, passed
release-7  2663d44 the first release run, failed on the record alone
release-8  b8ea112 the release run, with the record of record-1: SIGNOFF PASS
========== ======= ======================================================================

Spare clusters
--------------

``flow/spares.tcl`` bins the globally placed standard cells by 20 um and spreads the
clusters by a k-means weighted by cell area. Three centres are first fitted to the
register file's 390 flip-flops and two to the scheduler's 1,057, and they stay fixed
while the rest move. 1.5% of the 650,858 um2 of placed cells gives 36 clusters of
274 um2 before ties, and clusters were then added at the furthest cell until every cell
lay within 240 um of one::

    standard cells 650858 um2, spare cluster 274.0 um2 before ties, 36 clusters for 1.5%
    regfile: 390 flops, clusters at {(1617 1044)} {(1244 897)} {(1687 702)}
    scheduler: 1057 flops, clusters at {(1269 1081)} {(1881 870)}
    36 clusters, furthest cell 285 um from its cluster
    40 clusters, furthest cell 229 um from its cluster

Each centre then moves to the nearest 20 um bin that is at least a third full of cells
and clear of SRAM halos and channel blockages, and the cluster's 17 cells and 5 tie cells
are laid out in rows about 26 um wide round it. Legalization moved them with the rest of
the placement, and the furthest cell lay 239.3 um from its cluster on place-3. The
placed clusters were drawn in ``spares.png`` for this release.

The density weighting leaves the sparse edges furthest from a cluster, so four of the 40
clusters (12.4k um2 in all, 1.69% of the final standard-cell area) are there for the
reach rather than for the logic density.

Supply pins of the kept spares
------------------------------

trial-1 failed two checks on eco-12's database::

    FAIL  grid         10 of 11 items passed, 298 s
            fail pins: 1600 supply pins are on no net of their kind (global_connect ties cells that
            were added late): spare_14_mux2/VDD, spare_14_mux2/VSS, ...
    ERROR ir           0 of 1 items passed, 495 s
            error run: the current of spare_14_mux2, spare_14_nand2_1, spare_13_tielo_3 and 797 more
            cannot be counted, since their supply pins are on no supply net

``global_connect`` passes over a dont_touch cell, so the 800 kept gates, diodes and ties
had no supply connection, while the free spare flops were joined at the placement
stage. The spares stage now runs ``global_connect`` before it marks the cells, and the
stage's own database had all 1,760 supply pins of the spares connected (0 before). Every
other check of trial-1 passed, among them equivalence, RTL match and the gate-level
bench, which take the spare flops and gates without any entry.

Checks that the spares needed
-----------------------------

``make spares`` on eco-12's final database found two faults in the check rather than in
the layout. A repair had upsized ``spare_21_flop_1`` to ``sg13g2_sdfrbpq_2``, which is
still a spare flop of the core's type, so the check now counts the family and lists the
resized flop. The clock root and the first trunk buffer lie at the core's northeast
corner, 399 and 328 um from the nearest cluster. The tree stage places them on its own
line, and every metal-only change holds the clock tree, so the check reports them apart
from the reach. ``make hold-cells`` counted the 40 spare delay cells as hold cells that
reach no sink, and now leaves out the kept spares.

Release runs
------------

release-7 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
2663d44 from an empty build folder, with the record of release 1.1 still committed.
Every check passed but the record::

    PASS  drc          3 of 3 items passed, 1330 s
    PASS  lvs          28 of 28 items passed, 1342 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 12258, recorded as 12310 (within 0.02)
    SIGNOFF FAIL ingleton_rar (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The spares change the timed and excepted endpoints, and the excepted count moved by 52.
record-1 had already run ``--record`` on eco-13's database, whose figures equal
release-7's line for line, and its record was committed (b8ea112) before release-8.
The project's checks passed on release-7's database: utilization 54.9% with the spares,
chains of 2,620 and 2,620 flip-flops, the clock tree, the spare clusters, the scan shift,
the reset check on the RTL and the final netlist, supply electromigration and the
hand-off reports.

Extra DRC rules
---------------

whole-2 ran every check, the kit's extra DRC rules among them, on eco-13's database.
Its DEF equals release-7's byte for byte, and KLayout's layout comparison finds the two
GDS files identical::

    PASS  drc          3 of 3 items passed, 6284 s
    PASS  lvs          28 of 28 items passed, 1425 s
    FAIL  equiv        5 of 6 items passed, 3554 s
            fail registers: 2 of 5171 registers' next states differ from the synthesised netlist:
            u_core.scan_out[0], u_core.scan_out[1]
    SIGNOFF FAIL ingleton_rar (not signed off): 30 passed; failed: equiv; not applicable: frozen, levels, faults

The two ``scan_out`` stage registers take the last chain flip-flop in the layout and not
in the synthesized netlist. record-1 and release-7 passed equivalence on the same
database and netlist, while whole-2 ran beside record-1 on a loaded machine and ended
its proof with a lower conflict limit (``&fraig -x -C 100`` against ``-C 1000``). A run
of the equivalence check alone on the same database afterwards (equiv-1) passed::

    PASS  equiv        6 of 6 items passed, 46 s

So the failure came with the load or the shorter proof, and its cause inside the check
was not found.

release-8 repeated the release run on a fresh clone of commit b8ea112, with the record
of record-1, from an empty build folder. Its DEF equals release-7's byte for byte, its
figures are release-7's, and ``make`` ended without an error::

    PASS  drc          3 of 3 items passed, 1087 s
    PASS  lvs          28 of 28 items passed, 1224 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Results
-------

======================================== ======================= =======================
figure                                   release 1.1 (release-6) release 1.2 (release-7)
======================================== ======================= =======================
routed setup before the eco, slow corner -0.296 ns               -0.432 ns
setup, every mode and corner             +0.109 ns               +0.097 ns
hold, every mode and corner              +0.040 ns               +0.039 ns
capture setup, slow                      +12.912 ns              +12.858 ns
capture hold, slow and fast              +0.190, +0.052 ns       +0.120, +0.046 ns
port skew in ``scan`` and ``capture``    0.768 ns                0.617 ns
delay cells                              692 (11,296 um2)        677 (11,052 um2)
lane state SRAM data delay cells         468                     437
insertion delay, skew                    2.861 ns, 0.564 ns      2.871 ns, 0.558 ns
standard-cell area                       721,955 um2             733,321 um2
peak-load power                          49.43 mW                49.95 mW
IR drop                                  0.294% (3.527 mV)       0.296% (3.553 mV)
supply EM, worst                         23.4%, VDD Metal1       25.3%, VSS Metal1
chains                                   2,580 and 2,580         2,620 and 2,620
======================================== ======================= =======================

The delay cell count is ``make hold-cells`` on eco-13's database, which leaves out the
40 spare delay cells. Setup lost 12 ps on the scheduler's swap enable, whose 136 loads
the timing-driven placer buffered as a chain of ten ``sg13g2_buf_1`` (3.9 ns of the
7.4 ns path), with the capturing register clocked 0.42 ns before the launching one.
Hold lost 1 ps on the BIST controller's ``element[0]`` to ``flush[0]`` at the fast corner
in ``bist``. The supply EM maximum sits on the VSS Metal1 rail beside
``clock_lane_1_buffer``, the ``sg13g2_buf_16`` of lane 1's gated clock, with a second
``sg13g2_buf_16`` 13 um away on the same rows. None of these was worked on in this
release.

Not checked
-----------

- The trunk buffers at the core's corner are outside the 250 um reach (399 and 328 um).
- 12 of the 200 spare tie nets are wired on Metal4, which a change in Metal1 to Metal3
  can't free.
- The spares' k-means follows the square root of the density more than the density
  itself, as k-means does in two dimensions, and no other spread was tried.
