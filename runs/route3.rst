Route-3: global-route derating, clock leaves and the eco stage
==============================================================

route-3 is the first build of every stage from a clean checkout of commit 93059b1 (the
eco stage of the commit after it), with the RTL change to the front-end update toggle,
the grid of ``runs/grid.rst``, the clock leaves balanced between the SRAM strips and the
new eco stage. Routing and the eco ran on eight threads.

Detours round the SRAM strips
-----------------------------

route-2 read +0.025 ns after repair at global routing and -4.350 ns after detailed
routing. The nets on its worst paths were routed at up to five times their bounding box
(``_07012_``: 2,004 um routed, 290 um bounding box, 1,397 um already in the global
route). Of 3,213 two- and three-pin nets over 50 um, 157 ran more than twice their
bounding box. They cross a lane's SRAM pair, where only TopMetal1 runs north and south,
or go round its east end through the 40 um channel.

The same clock tree database was routed globally with several layer adjustments. The
figure is setup at the slow corner on global-route parasitics, before any repair:

======================================================== ============ =====================
Metal2, Metal3, Metal4 and Metal5, TopMetal1             setup        detailed route
======================================================== ============ =====================
0.65, 0.5, 0.15, 0.15 (route-2)                          -5.498 ns    -
0.5, 0.35, 0.1, 0.15                                     -5.581 ns    not run
0.5, 0.35, 0.1, 0                                        -0.344 ns    stalled at 1,413 markers
0.5, 0.35, 0.15, 0.3 (route-3)                           -7.306 ns    0 markers
======================================================== ============ =====================

Only TopMetal1 capacity removes the detours. Its tracks lie 2.28 um apart, under its
1.64 um width plus 1.64 um spacing, so two neighbouring tracks can't both carry a wire.
At no derating the detailed router was left with 338 TopMetal1 spacing faults, 176
TopMetal1 shorts and 574 Metal4 shorts after seven iterations, and the run was
stopped. The route stage keeps 0.3 on TopMetal1, which is the pitch the rules allow, and
the lower derating on Metal2 and Metal3, and repairs at global routing as before.

Holding a lane in its band
--------------------------

A third of lane 0 and lane 3 was placed beyond their SRAM pairs. Three ways of keeping
each outer lane in its band were tried on placed databases and none was taken:

* the placer's own regions stop with GPL-0305, because it counts every macro of the
  core against a region's area (region utilization -12%);
* drawing the stray cells into the band after global placement raised the legalized
  wire length by 22%, and placement setup fell from +0.317 to -5.587 ns;
* a second global placement from the drawn-in state kept 76% of each lane in its band,
  but global routing read -21.2 ns at the route-2 derating and -13.7 ns at route-3's.

Clock tree
----------

``repair_clock_nets`` with a 250 um limit buffered 115 clock nets, lane trees among
them, and took insertion to 3.934 ns and skew to 1.474 ns, so it was replaced. The
stage now splits only the adc_clk, spi_sck and bist leaf wires longer than 250 um (50
groups). The lane trees spread from 2.134 to 2.854 ns, because the tree builder clusters
sinks by distance and a leaf buffer drove sinks on the far side of an SRAM. Every tap
and lane gate now drives one buffer for each group of registers between the same SRAMs,
and early groups get a delay buffer for each 0.1 ns:

=========================== ============== ==============
``make check-clock``        before         route-3
=========================== ============== ==============
insertion delay             2.854 ns       2.895 ns
skew                        0.720 ns       0.399 ns
SRAM pins ahead of the mean 0.327 ns       0.296 ns
hold cells, func and scan   944 and 351    1,037 and 265
=========================== ============== ==============

Routing and eco
---------------

The route stage of route-3::

    global route slow: setup wns -7.210 ns, tns -198.385 ns, hold wns -0.505 ns
    repair design slow: setup wns -5.609 ns, tns -163.225 ns, hold wns -0.505 ns
    repair cells: 485
    repair timing slow: setup wns -1.028 ns, tns -17.129 ns, hold wns -0.124 ns
    router markers: 0
    antenna nets: 1
    route func slow: setup wns -2.854 ns, tns -94.207 ns, hold wns -0.112 ns, tns -0.203 ns
    route scan fast: setup wns 19.236 ns, tns 0.000 ns, hold wns -0.156 ns, tns -0.993 ns

The detailed route took 21.6 minutes and the stage 32.1 minutes. The worst path is the
scheduler's ``take_entry`` into ``lane_clear``, through an ``a21oi_1`` driving 350 fF.

The eco stage reads the routed database with its own extraction. In a first version its
``repair_timing`` resized 86 drivers and inserted no buffer (RSZ-0075), ending at
-1.557 ns on its estimates, and its antenna repair after the route stopped with
GRT-0232. The stage now gives each driver of more than 80 fF on a failing setup path a
``buf_8`` beside it (74 drivers, -0.830 ns on the estimates). Diodes placed before the
eco's route broke the existing wires (138,000 markers in its first iteration), so the
stage only counts the antenna nets that its route leaves.

The eco of route-3 added 232 cells and routed 1,687 nets again, in 22.9 minutes::

    eco func slow: setup wns -0.292 ns, tns -2.478 ns, hold wns 0.166 ns, tns 0.000 ns
    eco scan fast: setup wns 19.490 ns, tns 0.000 ns, hold wns -0.006 ns, tns -0.006 ns
    eco bist fast: setup wns 3.085 ns, tns 0.000 ns, hold wns -0.043 ns, tns -0.043 ns
    router markers: 0
    antenna nets: 19

================================= ============== ==============
figure, own extraction            route-3 routed after the eco
================================= ============== ==============
setup WNS, slow                   -2.854 ns      -0.292 ns
setup TNS, slow                   -94.2 ns       -2.478 ns
hold WNS, every mode and corner   -0.156 ns      -0.043 ns
router markers                    0              0
antenna nets                      1              19
cell area                         1,439,878 um2  1,444,356 um2
================================= ============== ==============

The worst path after the eco still runs through a long wire: the new ``buf_8`` drives
220 fF into a ``buf_1`` that drives 320 fF (1.36 ns). A second round of the same repair
on the eco's own extraction is the next step, and the antenna nets need a repair that
global routing does not refuse.

Sign-off on eco-3
-----------------

eco-3 was judged by ``signoff run --only`` with every check but the bench, mutants and
coverage (which ``make ci`` runs on the same RTL), and by a second run of drc, lvs and
routing on its GDS::

    figures: ... power_mw=49.147 period_ns=8.333 setup_slack_ns=-0.2916 hold_slack_ns=-0.074773
    PASS  power        5 of 5 items passed, 487 s
    FAIL  routing      3 of 8 items passed, 299 s
            fail opens: 8 of 46346 signal nets open: clock_htree_1 (clock_htree_1_buffer/X ...
            fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 326.320 1034.200 um
    OPEN  drc          3 of 6 items passed, 1063 s
    FAIL  lvs          26 of 28 items passed, 1046 s

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
design      PASS     14 of 14
size        PASS     2 of 2
structure   PASS     6 of 6
crossings   PASS     15 of 15
placement   PASS     3 of 3
corners     PASS     15 of 15
grid        PASS     11 of 11
exceptions  PASS     3 of 3
constrained PASS     26 of 26
sdc         PASS     31 of 31
macros      PASS     19 of 19
equiv       PASS     6 of 6
rtl         PASS     6 of 6
gatesim     PASS     24 of 24
power       PASS     49.147 mW over the workload's peak window
ir          PASS     0.247% (2.96 mV) against 1.6%
slack       OPEN     setup -0.292 ns (12 endpoints), hold -0.075 ns (one endpoint)
clocks      OPEN     26 of 27; clock pin slew 162.69 ps against 150 in bist, one pin
electrical  OPEN     4 of 28; 42 slew and 38 capacitance pins, 8 clock buffers over fanout 8
goals       OPEN     256 hypotheses per block against 384
antenna     FAIL     19 nets, worst ratio 388.62 against 200
parasitics  FAIL     8 nets, the open clock trunk and h-tree nets
routing     FAIL     8 open clock nets, 28 minimum-area markers on them, one VDD to VSS short
drc         OPEN     23 TopMetal1 and TopVia2 markers at the pad connections
lvs         FAIL     the same 8 opens and the supply short
=========== ======== ===================================================================

``make supply-em`` on the currents of that IR run passes, at 28.34% on VSS Metal1 rails
and 17.24% on VDD, against 42%.

The eight open nets are the double-width clock trunk and h-tree nets. route-3 had them
whole (1,820 um of ``clock_htree_0``), and after the eco 1,621 um remained: the router
ripped up parts of them around the new routes and did not finish them. The short sits
where the west VSS pad's strap on TopMetal2 meets the VDD pad strap that the grid stage
adds. The DRC markers are on the TopMetal1 jumpers and TopVia2 patches of the same pad
connections. None of these could be rebuilt before this record.

``route.png`` then showed eco-3 as routed. It was drawn by ``flow/picture.tcl`` with
``PICTURE_DB`` set to the eco database and ``PICTURE=runs/route.png``. The TopMetal1 wires
(light blue) are the north-south crossings of the SRAM strips.

eco-4
-----

The eco stage now destroys and routes the double-width clock trunk and h-tree nets whole
with the nets it touches. eco-4 ran it on the same routed database::

    eco slow: setup wns -0.320 ns, tns -3.142 ns, hold wns 0.041 ns
    router markers: 0
    antenna nets: 19

``signoff run --only routing,parasitics,slack,antenna,clocks,electrical`` on eco-4:

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
routing     FAIL     5 of 6; no open, the VDD to VSS short on TopMetal2 remains
parasitics  PASS     3 of 3
slack       FAIL     setup -0.320 ns (12 endpoints); hold -0.196 ns in scan at fast
clocks      FAIL     25 of 27; scan port skew 1.306 ns against 1.2, bist clock slew 162.69 ps
electrical  OPEN     4 of 28, as eco-3
antenna     FAIL     19 nets, as eco-3
=========== ======== ===================================================================

The port skew appears now that the trunk is whole: in scan, ``fe_ctrl[6]`` is clocked at
3.894 ns against a port-register mean of 2.588 ns. A second run of drc and lvs on eco-4's GDS gave the same 23 DRC markers, and LVS 27 of
28 with only the supply short. The other checks were not run again on eco-4; their
figures above are eco-3's, whose cells are the same.

Whole sign-off run on eco-4
---------------------------

Every check then ran once on eco-4 and its GDS, in the modes ``func``, ``scan`` and
``bist``, from a clean clone of commit e7fb66d::

    signoff run signoff/ingleton_rar.toml --out build/signoff/full_eco4 --record

The verdict was ``SIGNOFF OPEN``: 20 checks passed, and every check that failed is on the
pending list. The run took 19 minutes and wrote its 17 figures to ``runs/signoff.csv``.

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
design      PASS     14 of 14
size        PASS     2 of 2
structure   PASS     6 of 6
bench       PASS     17 of 17
coverage    PASS     3 of 3
mutants     PASS     2 of 2, with 6 survivors
placement   PASS     3 of 3
crossings   PASS     15 of 15
parasitics  PASS     3 of 3
grid        PASS     11 of 11
corners     PASS     15 of 15
constrained PASS     26 of 26
sdc         PASS     31 of 31
exceptions  PASS     3 of 3
macros      PASS     19 of 19
gatesim     PASS     24 of 24
power       PASS     49.339 mW
equiv       PASS     6 of 6
rtl         PASS     6 of 6
ir          PASS     2 of 2
antenna     OPEN     19 nets
electrical  OPEN     4 of 28
slack       OPEN     53 of 60; setup -0.320 ns, hold -0.196 ns in scan
clocks      OPEN     25 of 27
routing     OPEN     5 of 6; the supply short
drc         OPEN     3 of 6; the 23 markers
lvs         OPEN     27 of 28
goals       OPEN     256 hypotheses a block against 384
=========== ======== ===================================================================

The lock, levels, faults, frozen and rebuilt checks had nothing to judge in this clone.
