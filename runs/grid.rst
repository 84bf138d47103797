Supply grid, pad connections and electromigration
=================================================

The core ring on TopMetal1 and TopMetal2 is fed by six VDD and six VSS pads. The
first sign-off power and IR run on a routed database (75.7 mW over the peak-load
window) failed static drop with 2.89% on VDD and 2.81% on VSS, against 1.6%, and
fed each net at one bond pad only.

Cause
-----

Two faults were found.

The sign-off command feeds a net at its block pins that lie on a pad. The routing
stage keeps only the largest pin of each port (``flow/route.tcl``, port pins), so
VDD and VSS reach routing with six bond-pad pins each and leave it with one. This
is outside the power grid script and is not fixed here.

The grid itself joined fewer pads than it appeared to. ``add_pdn_ring
-connect_to_pads`` draws a TopMetal2 strap from every pad in the rows. On the
east and west rows these straps cross the ring sides on TopMetal1 and are joined
by vias. On the north and south rows the ring sides are TopMetal2 as well, and
pdngen stops every pad strap 2 um short of the ring, so none of the north or
south pads reached it. The VDD pad cells got no VDD strap at all, because their
``vdd`` pin on TopMetal2 ends short of the core side of the cell. The current of
the north and south pads therefore flowed along the pad ring to the east and west
rows. With one feed point on the south row the placed analysis below gives 7.4%.

Fix
---

``flow/pdn.tcl`` now adds, after pdngen:

* a TopMetal2 patch closing the 2 um gap between each north and south pad strap
  and the outer (VDD) ring side,
* a 5 um TopMetal1 jumper under the outer ring from the pad's ``vss`` rail to the
  inner (VSS) ring side, with a 5 x 5 um TopVia2 array, beside every north and
  south VSS pad strap that is clear of the VDD straps (53 jumpers),
* a TopMetal2 strap from the ``vdd`` pin of each of the six VDD pads to the VDD
  ring, on the part of the pin left free by the pad's VSS strap, landed on the
  TopMetal1 ring sides on the east and west rows with via arrays,
* removal of the via stacks that join the full-length Metal1 rails to the east and
  west ring sides. Through them the ring fed the mesh along the 0.44 um rails,
  which carried up to 1 mA. Rails cut short by a macro keep their stacks, which are
  their only feed.

The TopMetal1 and TopMetal2 straps are widened from 2.2 to 4.4 um at the same
75.6 um pitch. The two nets together then take 11.6% of TopMetal1, and the tracks
between the straps stay free for signals.

Analysis
--------

The drop was computed with ``analyze_power_grid`` on placed databases built in a
separate build folder, with the layer resistances of the sign-off run. The
instance power is that of the workload's peak window as used by the sign-off run
(58.9 mW matched by instance name). The remaining 16.8 mW, mostly the clock tree
that is not built at placement, is spread over the cells by area. The nets are fed
at all six bond pads. The electromigration figures come from
``scripts/supply_em.py`` on the currents of the same runs.

============================================ ======== ======== ============ ============
grid                                         VDD drop VSS drop EM, grid     EM misses
============================================ ======== ======== ============ ============
before, fed at one south pad                 7.38%    7.14%   
before, fed at six pads                      1.95%    1.82%    231% (M1)    12,103
pad connections only                         1.25%    1.33%    135% (M1)    4,983
pad connections, rail stacks removed         1.62%    1.42%    68% (M1)     252
final (also 4.4 um straps)                   1.07%    0.90%    67% (M1)     112
============================================ ======== ======== ============ ============

The final row is from ``flow/pdn.tcl`` as committed, run through floorplan, scan,
macros, pdn and place, where ``check_power_grid`` passes on both nets.

Electromigration check
----------------------

``scripts/supply_em.py`` runs inside OpenROAD (``openroad -python``) on the
``VDD.current.csv`` and ``VSS.current.csv`` of an IR run and the database that run
judged. It scales each current by 1.25 and compares it with 42% of the
``DCCURRENTDENSITY AVERAGE`` of the technology LEF, in mA per um of width for
metals and mA per cut for vias. A segment's width is that of the supply wire or via
enclosure that holds it, across its direction. The solver also meshes the supply
pins of cells, SRAMs and pads, and segments that lie only in such pins are listed
apart and not judged. A via's cut count is that of the nearest via on its cut
layer within 5 um. A missing file, layer limit, wire or via makes the check fail.

``make supply-em`` runs it on the full sign-off run, and ``make supply-em-bad``
shows it refusing ``tests/cases/em_overload``, rows of the first routed run with
the current of one ring via stack raised a hundredfold::

    Via1        179.22     8.603   12.00 cuts  0.40 mA/cut  (324.06, 343.98)-(324.06, 343.98) via
    MISS VDD Via1 179.22% 8.603 mA over 12.00 cuts at (324.06, 343.98)-(324.06, 343.98) via

On the first routed sign-off run (one feed pad, grid before the fix) it fails on
Metal1 alone:

========== ========= ========= ==========================================
layer      VDD use   VSS use   worst place
========== ========= ========= ==========================================
Metal1     82.95%    67.76%    rail ends between the ring and the core
Via1-Via4  5.67%     5.06%     strap stacks
TopVia1    14.21%    9.52%
TopMetal1  15.24%    16.07%
TopVia2    14.70%    12.29%    pad straps on the west ring side
TopMetal2  8.35%     6.98%
========== ========= ========= ==========================================

Open points
-----------

* Electromigration still fails on 112 Metal1 rail segments, at most 67% (VSS rails
  at x 333 to 341 um, where short rails keep their ring stacks, and VDD rails beside
  the first strap stacks). Removing the remaining stacks leaves those rails
  unconnected, and rails stopped at the core edge make pdngen fail to repair the
  channels (PDN-0179).
* Segments inside standard-cell pins reach 110% and are not judged. The pad ring's
  own TopMetal1 reaches 54%.
* The sign-off run will keep feeding each net at one pad until the routing stage
  keeps every bond-pad pin of VDD and VSS.
* The figures above are from placed databases with a clock tree power spread by
  area. No routed database with the new grid has been built or signed off, and DRC
  of the jumpers over the pad cells' TopMetal1 obstruction is unchecked.

Analysis load and ring stacks
-----------------------------

Most of the 112 Metal1 misses come from the load of the placed analysis, not from the grid.
``analyze_power_grid`` adds the power that OpenSTA computes for every cell with a Liberty model to the
instance power that is set for it. The placed analysis read the typical standard-cell Liberty, so every
cell carried both its workload power and the OpenSTA estimate. The solver reported 75.7 mW, but 160.5 mA
entered each net at the bond pads instead of 63.1 mA. With the instance power set to 0.1 mW it still
gave 0.75% drop on VDD and 0.181 mA in the worst VDD rail (0.217 mA at full load). Without the Liberty
it gives 5 uV at 0.1 mW and exactly 63.1 mA at the workload power. The grid passes with the load counted
once.

The worst VSS rails (x 333 to 341 um, y 1,040 to 1,300 um) lie beside the west VSS pad. They stop at
x 360 um at the sample buffer keep-out, so they kept their ring stacks as short rails, but they also
cross the first VSS strap (x 353.9 um) and its stack. Each of them joined the ring to that strap, and
at 1.25 times the load it carried up to 0.30 mA between the two stacks (67.4%), or 0.11 mA (25.8%)
with the load counted once.
``flow/pdn.tcl`` now removes the ring stack from every rail that also has a strap stack of its net,
and keeps it only where the rail has no other feed (3,165 via boxes removed instead of 2,340).
``check_power_grid`` passes on both nets, and placement is unchanged.

====== ======= ======== ======== ====== ======== ======== ====== ======= ========= ======= ========= ======
grid   load    VDD drop VSS drop Metal1 Via1-4   Metal2-4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 misses
====== ======= ======== ======== ====== ======== ======== ====== ======= ========= ======= ========= ======
before once    0.33%    0.36%    25.8%  1.3%     1.4%     3.6%   3.5%    8.2%      6.2%    4.4%      0
after  once    0.33%    0.38%    18.8%  1.2%     1.4%     3.6%   3.4%    8.7%      6.2%    4.4%      0
before twice   1.07%    0.90%    67.4%  4.6%     2.9%     8.8%   7.9%    21.9%     14.2%   11.8%     112
after  twice   1.07%    0.95%    61.7%  4.6%     2.9%     8.8%   8.0%    23.1%     14.3%   11.8%     45
====== ======= ======== ======== ====== ======== ======== ====== ======= ========= ======= ========= ======

The EM figures are the worst use on the grid over both nets, against 42% of the LEF limit. With the
load counted twice, 35 VDD misses remain beside the first VDD strap stacks (x 376 to 389 um, rows of
the lane rotators) and 10 VSS misses beside interior strap stacks, at most 61.7%. Every row of the
Analysis table above carries the same double load. Whether the sign-off power and IR run also adds
OpenSTA power to the workload power has not been checked.
