Release 1.4, second release run
===============================

release-15 lays out release 1.4's RTL again with five changes of the flow, each a mend
of a failure of release-14: SRAM input buffers in the eco, SRAM clock chains aimed at
the latest functional register, SRAM clock sessions that never write or route after an
extraction, spare clusters that reach the empty strips of the rows, and a gap fill on
Metal2 to Metal5. The trials ran on copies of release-14's databases in build folders of
their own, with the working tree of the commit named.

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
equiv-2    08f5987 the equivalence check alone on release-14's final database
equiv-3    08f5987 the same with ``scan_in*`` listed as rewired ports, not kept
spares-1   08f5987 the spares stage on release-14's global placement, with the rows'
                   points in the reach and 1.5% to start with
spares-2   a3a0f4a the same with 1.25% to start with
eco-17     60976cd the eco on release-14's routed database with the SRAM input buffers
sram-6     0bc0b99 the SRAM clock stage on release-14's eco database, aimed at func's
                   latest register
sram-7     c25f4fc a third hold round on sram-6's hold database, stopped by DRT-1010
fill-1     594117b the metal fill with the gap fill on release-14's filled GDS
ci-11      594117b ``.ci/run`` on a fresh clone: passed
release-15 fc1229c the release run, started at 60976cd: the SRAM clock stage twice, and
                   the record and sign-off runs below
record-5   594117b the record checks with ``--record`` on release-15's first SRAM clock
                   database: routing failed, the record not kept
sta-1      594117b one extraction of that database in a session of its own
sram-8     7ccc0bc the fillers and last extraction in a session of their own, on
                   release-15's first hold database
routing-1  7ccc0bc the routing check alone on sram-8's database
record-6   7ccc0bc the record checks with ``--record`` on release-15's final database
========== ======= ======================================================================

Equivalence
-----------

release-14's sign-off run reported the two ``scan_out`` stage registers as different
from the synthesized netlist. equiv-2 ran the equivalence check alone on the same files,
and it passed in 60 s::

    equiv-2     registers  5992 of 5992 registers' next states proved equal to the synthesised netlist
    release-14  registers  2 of 5614 registers' next states differ from the synthesised netlist: u_core.scan_out[0], u_core.scan_out[1]

The final netlists that the two runs read are the same file, byte for byte. The check's
ABC command ran with a conflict limit of 1,000 in equiv-2 and of 100 in release-14's
run, where the check took 2,144 s among the others, and the two miters differ in size
(10,597 and 9,090 bytes). equiv-3 listed ``scan_in*`` with the rewired ports as well and
also passed, so the configuration was left as it was. The design is unchanged here.

SRAM input slew
---------------

release-14 failed electrical on metric bank 0's ``A_BIST_ADDR[4]``, 0.457 ns on the
eco's extraction and 0.616 ns against 0.595 ns once the SRAM clock stage had routed the
net again. Buffers added after that stage broke hold (inputs-1 and inputs-2 in
``runs/release14.rst``). The eco now gives every SRAM input pin slower than 0.4 ns at
the slow corner an ``sg13g2_buf_4`` beside the pin, ahead of its own and the SRAM clock
stage's hold repairs:

============================ ========================= =========================
figure                       eco-17 (release-14 route)  release-15
============================ ========================= =========================
pins buffered, rounds 1 to 3 86, 16 and 11              77, 21 and 16
eco setup, slow              +0.450 ns (+0.228 before)  +0.294 ns
eco hold, fast               +0.062 ns (+0.054 before)  +0.055 ns
============================ ========================= =========================

SRAM clock chains
-----------------

The stage aimed the chains at 0.5 ns before the latest register of its session, which
times func and BIST together, and that register was a BIST collar's, behind the BIST
clock mux: 3.471 ns on release-14, where func's latest was 3.108 ns on the final
database. The chains now aim at 0.4 ns before the latest register timed with
``test_mode[1]`` at 0. On release-14's eco database (sram-6) the target fell from 2.971
to 2.677 ns, the chains from 60 to 36 buffers and the first hold repair from 283 to 39
delay cells. The second repair on the route's extraction added 5 more, and the last
extraction still read hold at -0.002 ns at the slow corner, on lane 2's state SRAM
``A_DIN[10]``. The stage now checks hold again after each hold route, up to three
rounds. sram-7 ran a third round from sram-6's hold database, and its detailed route
stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(412.8, 551.46) end=(412.945, 552.01), layer Metal2 on net net790

release-15's first SRAM clock stage met hold in its second round, wrote its database
after that round's extraction and extracted once more for its last report::

    sram clock routed slow: setup wns 0.248 ns, tns 0.000 ns, hold wns 0.242 ns
    sram clock slow: setup wns -0.503 ns, tns -2.035 ns, hold wns 0.218 ns

sta-1 extracted that database in a session of its own and read setup +0.248 ns and hold
+0.242 and +0.044 ns, and record-5's routing check on it failed::

    fail rules/Metal_Spacing/Metal2: 10
    fail rules/Min_Area/Metal2: 8884
    fail rules/Min_Area/Metal3: 552
    fail rules/Min_Area/Metal4: 221

``extract_parasitics`` rewrites the wires it reads, and a database written after it, or
a detailed route started after it, reads those wires. Since commit 7ccc0bc no session of
the stage writes or routes after an extraction: the antenna session writes its database
first, and the hold repair and the fillers with the last extraction each run in a
session of their own that reads it. sram-8 ran the last session on release-15's first
hold database, and routing-1 found no routing marker on its database. It failed only
the top layer item, on the port pins over the bond pads on TopMetal2, which the finish
stage moves down to TopMetal1. The eco and the route stage
already wrote their databases before extracting.

Release-15 then rebuilt the stage:

================================ ==================== ====================
figure                           release-14           release-15
================================ ==================== ====================
target                           2.971 ns             2.723 ns
chain buffers                    60                   29
hold cells, first repair         283                  48
hold cells, second repair        56                   29
hold rounds                      1                    1, then met
setup and hold at the end, slow  +0.179, +0.054 ns    +0.248, +0.155 ns
hold at the end, fast            +0.022 ns            +0.041 ns
================================ ==================== ====================

Spare reach
-----------

A delay cell of release-14's post-route repairs stood in an empty strip at the core's
south edge, 291.0 um from its cluster, where the global placement had put no cell for
the spares stage to reach. The reach now covers a point every 20 um over the rows,
clear of the SRAM keep-outs, as well as every cell. A centre added for such a point
stays where it is put and takes the nearest row site when no bin a sixth full lies
within 40 um. spares-1 started at 1.5% of the cell area and ended with 47 clusters,
eight of them for strips along the core's north, east and south edges. spares-2 starts
at 1.25% (32 clusters) and ends with 40, every cell and row point within 239 um of a
site. release-15's placed database has every cell within 216.0 um of a cluster.

Metal fill
----------

release-14 failed M2Fil.h and M4Fil.h in the window from 800 to 1,600 um (24.26% and
24.57% coverage). The kit's fill puts its 1 um squares on one grid, and in routed logic
it used little of the space: in a box of logic in that window Metal2 held 12.2% wire
and 5.9% fill, where 34% of the area could take a 1 um square. The fill now places bars
of 1 x 4 and 4 x 1 um and 1 um squares in the gaps, each gap with its own origin, in
every 800 um window still under 30% after the kit's macros. fill-1 on release-14's
filled GDS:

======== ================= ================= ==========
layer    lowest window     lowest window     global
         before            after             after
======== ================= ================= ==========
Metal1   29.81%            29.81%            41.7%
Metal2   24.26%            29.70%            50.1%
Metal3   27.38%            33.12%            55.7%
Metal4   24.57%            39.78%            53.6%
Metal5   26.61%            46.63%            55.8%
======== ================= ================= ==========

The kit's density deck found no marker on fill-1's GDS, and a check of the new shapes
against the filler rules (width, space to filler and to metal, TRANS and the no-fill
layers) found none either. The step takes about 6 minutes.

Release run
-----------

release-15 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
60976cd from an empty build folder. The route had no overflow and left no marker in 55
minutes, with setup +0.186 ns and hold -0.061 ns at the fast corner, which the eco
repaired. The clone took commits c25f4fc and 594117b before make reached the SRAM clock
stage. A watcher stopped make when the sign-off run started, and record-5 then ran the
record's checks on the first SRAM clock database and failed routing (above). With
commit 7ccc0bc make rebuilt the SRAM clock stage (sram-10), the finish stage, the GDS
and the views, and was stopped again at the sign-off run. record-6 renewed the record on
that database (commit fc1229c), and ``make signoff SIGNOFF_FLAGS=--release`` then
rebuilt nothing and ran the sign-off run, with the machine otherwise idle::

    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

Among the checks: setup +0.248 ns and hold +0.037 ns in every mode and corner, capture
setup +13.360 ns, port skew 0.586 ns, electrical 37 of 37, LVS 28 of 28, the DRC deck
with no marker, the equivalence check and the RTL match proved, the gate-level bench 24
of 24, IR 0.263% (3.161 mV), 53.89 mW, mutants 28 of 30 and 19 of 20, coverage 98.9% and
98.5%, and the record 19 of 19. The project checks::

    check-floorplan   ok   utilization   52.90% at the start, 53.03% a row lower (target 53), 54.9% placed
    check-chains      ok   chains_balanced   2842 and 2841
    check-clock       ok   insertion_delay   2.926 ns (under 3.5) at u_core.lanes[2].u_lane.frequency_offset[1]$_DFF_P_/CLK
                      ok   skew   0.582 ns (under 0.6), earliest u_core.lanes[1].u_state.macro/A_CLK
    check-clock-final ok   insertion_delay   3.090 ns (under 3.5) at spare_05_flop_1/CLK
                      ok   skew   0.533 ns (under 0.6), earliest u_core.lanes[1].u_lane.rotator.i_1[2]$_DFF_P_/CLK
                           register arrivals 2.557 to 3.090 ns, mean 2.855; sram arrivals 2.707 to 2.856 ns, mean 2.779
    spares            ok   reach   237.9 um (at most 250) from the cell at (1767 1854) to its nearest cluster
                      ok   area    12412 um2, 1.56% of 793466 um2 of standard cells (1 to 2.5)
    scan-shift-final  SCAN PASS
    reset-xcheck      XCHECK PASS, on the RTL and on the final netlist
    supply-em         PASS, worst 22.80% (VDD Metal1) and 20.30% (VSS Metal1) at 1.25 times the load

``make hold-cells`` counts 843 delay cells (13,751 um2): 498 from the clock tree stage,
216 from the route stage, 13 from the eco and 116 from the SRAM clock stage, against
1,071 on release-14.

Not checked
-----------

The kit's extra DRC rules were not run on release-15's database. The third hold round of
the SRAM clock stage has not run since the sessions were split. Equivalence passed in
this run, and equiv-2 shows that its verdict on release-14's files depended on the run.
The fill's coupling is not in the extraction that the timing and IR figures use.
