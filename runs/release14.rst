Release 1.4
===========

Release 1.4 is release 1.3 with two mends of lane 0's clears during a kept lock, the
SRAM clock chains after the eco, a die sized at the 53% starting utilization, the global
route's TopMetal1 capacity and spare clusters placed by their reach, laid out anew from
synthesis.

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
tbrun-7    404eb37 the bench check with ``lock_regrid`` and the changed ``lock_step``, on
                   the RTL before the mend (commit 6eb9549)
tbrun-8    404eb37 the same bench check with the mend: 17 of 17
fn3        404eb37 mutants and coverage with the mend
grt-1      5259373 the first global route of release-12's clock tree database with
                   TopMetal1 at 0.3 and at 0.5
place-7    a0bc757 the die at 53% through placement, with the floorplan check
ci-7       6e7b1b3 ``.ci/run`` on a fresh clone: the spare clusters' reach failed on the
                   placed database
release-13 c7d369c the release run, cut in routing once ci-7 had failed
place-8    b15f5ef the spare clusters placed by their reach, through placement
ci-8       b15f5ef ``.ci/run`` on a fresh clone: passed
release-14 f73cae9 the release run, started at b15f5ef: cts-14, route-13, eco-16 and
                   the SRAM clock stages below
sram-1     b15f5ef the SRAM clock stage: hold missed on the extraction of its route
sram-2     c1dc1d5 the stage with a second hold repair: hold met
record-4   c1dc1d5 the record checks with ``--record`` on sram-2's database
check-1    5ced0eb the sign-off run on sram-2's database, stopped once electrical had
                   failed on one SRAM input
sram-3     881a14f slow SRAM inputs buffered on the eco's extraction: that pin was not
                   among them, stopped
sram-4     da16c83 slow SRAM inputs buffered on the eco's extraction and on the stage's
                   own: hold missed by 0.197 ns
sram-5     532a693 the SRAM clock stage of c1dc1d5 again, ``make build/flow/sram_clock.odb``
inputs-1   e49443d the SRAM input stage on sram-5's database, the trunk nets routed again:
                   hold missed by 0.047 ns, stopped
inputs-2   804997b the SRAM input stage routing only the nets that it changes: hold
                   missed by 0.014 ns, stopped
========== ======= ======================================================================

Lane 0 after a step change in a kept lock
-----------------------------------------

The scheduler masked the whole of lane 0 from both state clears while a lock was kept,
and a lane cleared all of its 64 words or none. A change of ``FSTEP`` or ``TSTEP`` moves
63 of lane 0's hypotheses, so for two dwells after it those slots reported metrics
summed partly on the old grid. The scheduler now sends a keep-centre flag with lane 0's
clear, and the lane zeroes the start word of every slot of a cleared block except slot
36's when it is set. A window change in a kept lock still clears nothing of lane 0.

``lock_regrid`` holds a lock from dwell 3 on a constant input, starts a 256-symbol
message at block 9 and sets lane 1's search centre to the lock's in block 12, so that
lanes 0 and 1 search the same 64 hypotheses. ``FSTEP`` changes at dwell 9 and ``TSTEP``
at dwell 12, and every odd block from 19 reads the lock and both lanes' rows in 16
slots that cover every step count and slot 36. The model's rows, lane 0 against lane 1:

============================ ============ ============ ==========================
dwell                        slot 0, now  slot 0,      other slots that differ,
                                          before       before
============================ ============ ============ ==========================
8, before the change         279 / 279    279 / 279    0
9, first after ``FSTEP``     0 / 0        162 / 0      63
10                           48 / 48      130 / 48     63
11                           236 / 236    236 / 236    0
12, first after ``TSTEP``    0 / 0        211 / 0      63
13                           53 / 53      237 / 53     63
============================ ============ ============ ==========================

Slot 36 keeps the lock's state under both rules (251 against 0 in dwell 9), the lock
word never changes and the message is still being summed at the end. ``lock_step``
checks the same clear in lanes 1 to 3, and its four reads of lane 0's slots 5 and 58
after a change now expect 0. tbrun-7 ran the bench check on the RTL before the mend::

    lock_regrid: block 21 address 1000: expected 00000000, read 000000a2
    lock_step:   block 15 address 100a: expected 00000000, read 00000049

and tbrun-8 passed 17 of 17 items in 81 s of wall time. fn3 caught 28 of 30 mutants
over all modules and 19 of 20 in control logic, with 98.9% of lines and 98.5% of
branches covered. The bench reads 16 of the 63 slots per lane in each dwell, and only
the model compares all of them. The message outlasts the run, so its buffer is not read.
No mutant of fn3's draw fell in the mended lines.

Die at 53%
----------

The floorplan had capped the die at 5,175,300 um2, release 1.2's outline, and release
1.3 therefore started at 54.9%. The cap is gone, and the core height is the 53% figure
rounded up to whole rows. The core's corner was also put on the site and row grid:
``initialize_floorplan`` snaps the corner up to it, and release-12's core came out 397
rows high against 398 asked. The stage now stops if the core differs from the one it
asked for. The floorplan check passes only when the start is at most 53% and a core one
row lower would exceed it, where it accepted 3 points either way, and
``make check-utilization-bad`` asks it for 52.7%::

    place-7  ok   utilization  52.90% at the start, 53.03% a row lower (target 53), 54.6% placed
    bad      MISS utilization  52.90% at the start, 53.03% a row lower (target 52.7), 54.6% placed

======================== =========================== ===========================
figure                   release 1.3 (release-10)    release 1.4 (release-14)
======================== =========================== ===========================
core                     1,688.64 x 1,500.66 um      1,689.12 x 1,553.58 um
rows                     397                         411
die                      2,369.12 x 2,184.44 um      2,369.76 x 2,233.98 um
starting utilization     54.9%                       52.90%
======================== =========================== ===========================

TopMetal1 capacity in the global route
--------------------------------------

release-12's detailed route left one short, two nets on one TopMetal1 track over lane 3's
state SRAM (``runs/release13.rst``). Over that SRAM the detailed route had used every
second track between x 700 and 840 um. A TopMetal1 wire of 1.64 um with 1.64 um
spacing takes two of the 2.28 um tracks, so half of them is the layer's capacity, while
the global route's adjustment of 0.3 let it plan two wires in a 7.2 um cell. The
adjustment is now 0.5. grt-1 routed release-12's clock tree database both ways:

=================================== ============ ============
figure                              0.3          0.5
=================================== ============ ============
overflow                            0            0
wire length                         4,161,384 um 4,159,663 um
nets on TopMetal1                   97           76
nets over lane 3's state SRAM       52           46
most wires in one cell there        2            1
=================================== ============ ============

Spare clusters
--------------

On place-7 CI's spares check failed: a cell at the core's south edge lay 267.3 um from
its cluster. The spares stage added clusters until every cell was within 240 um of a
cluster's centre, and then moved each centre to the nearest bin a third full of cells,
which put one site 42 um from its centre. The reach is now measured from the sites, and
a site needs a bin a sixth full, since the nearest bin a third full lay 242 um from that
edge cell. place-8 placed 39 clusters, every cell within 230 um of a site at the spares
stage and within 232.1 um on the placed database.

SRAM clock hold
---------------

release-14's SRAM clock stage put 60 ``sg13g2_buf_8`` in chains behind the func SRAM
clock pins, up to six and 0.66 ns a pin, aimed at 0.5 ns before the latest register of
its session, a BIST collar's at 3.471 ns. It repaired the holds that this cost with 283
delay cells on the estimate before routing, and met hold there (+0.051 ns). On the
extraction of its route hold missed by up to 0.093 ns at the fast corner, in every mode,
on lane 3's state SRAM inputs::

    sram_clock func fast: setup wns 3.813 ns, tns 0.000 ns, hold wns -0.093 ns, tns -0.257 ns

The stage now repairs hold once more on that extraction when it misses, routes the nets
that change and repairs their antennas in a session of its own (commit c1dc1d5). make
then rebuilt release-14 from this stage::

    sram clock routed fast: setup wns 3.813 ns, tns 0.000 ns, hold wns -0.093 ns
    [INFO RSZ-0032] Inserted 56 hold buffers.
    nets routed again for hold: 476
    router markers after the hold route: 0
    antenna nets: 0
    sram clock slow: setup wns 0.179 ns, tns 0.000 ns, hold wns 0.054 ns
    sram clock fast: setup wns 3.813 ns, tns 0.000 ns, hold wns 0.022 ns

SRAM input slew
---------------

check-1, the sign-off run on sram-2's database, failed one electrical item in every
mode and was stopped::

    FAIL  electrical   33 of 37 items passed, 674 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_metric_bank0.macro/A_BIST_ADDR[4] 0.6162 ns (at most 0.5952)

The pin's net runs from one ``sg13g2_buf_4`` at 1,800 x 1,493 um to both metric banks,
two ``sg13g2_buf_1`` and four diodes. The eco's extraction gave the pin 0.457 ns, and
the SRAM clock stage's route took it to 0.616 ns. sram-3 buffered the SRAM inputs slower
than 0.5 ns on the eco's extraction (15 pins, this one not among them). sram-4 also
buffered them on the extraction of the stage's own route, together with the second
hold repair, and that route left hold worse than it found it::

    sram clock routed fast: setup wns 3.813 ns, tns 0.000 ns, hold wns -0.092 ns
    sram input pin u_core.u_metric_bank0.macro/A_BIST_ADDR[4]: slew 0.641 ns
    sram input buffers: 3
    [INFO RSZ-0032] Inserted 72 hold buffers.
    sram clock slow: setup wns 0.195 ns, tns 0.000 ns, hold wns -0.197 ns
    sram input pins slower than 0.5 ns after: 3

The worst hold path ran from lane 0's ``state_wdata[30]`` through a delay cell into its
state SRAM, whose data hold time is 0.97 ns at the slow corner. The SRAM clock stage
went back to c1dc1d5's, and a stage of its own now buffers the slow inputs on the SRAM
clock stage's extraction. inputs-1 routed the changed nets and, as the eco does, the
trunk nets again, which moved lane 3's state SRAM clock 0.07 ns later::

    sram input buffers: 19
    nets routed again: 159
    sram inputs fast: setup wns 3.812 ns, tns 0.000 ns, hold wns -0.047 ns
    sram input pins slower than 0.5 ns after: 1

The worst hold path was lane 3's ``state_write`` into its state SRAM's ``A_WEN``.
inputs-2 routed only the nets that the buffers change, and the clocks moved again::

    sram input buffers: 19
    nets routed again: 138
    sram inputs slow: setup wns 0.466 ns, tns 0.000 ns, hold wns 0.110 ns
    sram inputs fast: setup wns 3.552 ns, tns 0.000 ns, hold wns -0.014 ns
    sram input pins slower than 0.5 ns after: 3

Setup moved from +0.179 to +0.466 ns although no clock net was to be routed again, which
points at the detailed route ripping up parts of the double-width trunk wires round the
new routes, as eco-5 once found; the database was not checked for opens. The stage was
taken out of the flow (commit f73cae9), so release 1.4 keeps the one SRAM input over its
limit, with hold met, rather than a hold miss. A mend that buffers the slow inputs
without moving the clock nets, for example in the SRAM clock stage's buffer session on
an estimate with margin, was not tried.

Release run
-----------

release-14 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
b15f5ef from an empty build folder. The route had no overflow and left no marker in 54
minutes, with setup +0.029 ns and hold +0.026 ns in every mode. The eco ended at setup
+0.228 ns and hold +0.054 ns. The first ``make`` was stopped once the SRAM clock stage
had missed hold (sram-1). With commit c1dc1d5 the clone ran ``make signoff`` again, with
``SIGNOFF_FLAGS="--release --record"`` since the die at 53% moves the recorded areas, and
make rebuilt from the SRAM clock stage (sram-2) and built the views. The sign-off
command refused that pair of flags ("CI and releases compare figures with the record;
write it in a run of your own"). record-4 then ran the record's checks with
``--record`` on sram-2's finished database, and with that record (commit 5ced0eb)
``make signoff SIGNOFF_FLAGS=--release`` rebuilt nothing and ran check-1. After it the
clone took commits 881a14f (sram-3) and da16c83 (sram-4), both stopped in the SRAM
clock stage. With commit 532a693 ``make build/flow/sram_clock.odb`` rebuilt that stage
as in c1dc1d5 (sram-5) while the input stage was written. With commits e49443d and
804997b ``make signoff SIGNOFF_FLAGS=--release`` ran the input stage (inputs-1 and
inputs-2), and was stopped both times once it had missed hold. With commit f73cae9 it
rebuilt the finish stage and the views from sram-5's database and ran the sign-off run,
which ends::

    SIGNOFF FAIL ingleton_rar (not signed off): 28 passed; failed: equiv, drc, electrical; not applicable: frozen, levels, faults

The three failures::

    FAIL  electrical   33 of 37 items passed, 945 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_metric_bank0.macro/A_BIST_ADDR[4] 0.6162 ns (at most 0.5952)
    FAIL  equiv        5 of 6 items passed, 2144 s
            fail registers: 2 of 5614 registers' next states differ from the synthesised netlist: u_core.scan_out[0], u_core.scan_out[1]
            note: compared only with scan_en = 0
    FAIL  drc          3 of 5 items passed, 2268 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in ingleton_rar
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in ingleton_rar

The electrical failure is the one of check-1 (the database is the same). The equivalence
failure is the one that record-2 and whole-2 met on loaded machines; release-14's sign-off
run had the machine to itself, and the cause was not found. The density window lies
over the middle of the taller die, where release 1.3's die passed, and the metal fill
was not changed. Every other check passed, among them LVS (28 of 28), the gate-level
bench (24 of 24), the RTL match, IR (0.260%, 3.122 mV), setup (+0.179 ns) and hold
(+0.032 ns) in every mode and corner, port skew (0.557 ns), mutants (28 of 30 and 19 of
20) and the record (19 of 19).

The record of record-4 comes from sram-2's database, which sram-5 repeats, and the
release's record check compares the final database, with the input buffers, with it.

The project checks::

    check-floorplan   ok   utilization   52.90% at the start, 53.03% a row lower (target 53), 54.9% placed
    check-chains      ok   chains_balanced   2841 and 2840
    check-clock       ok   skew   0.537 ns (under 0.6), earliest u_core.lanes[2].u_state.macro/A_CLK
    check-clock-final ok   insertion_delay   3.108 ns (under 3.5) at u_core.u_soft_combiner.held_i[6]$_DFFE_PN0P_/CLK
                      ok   skew   0.566 ns (under 0.6), earliest u_core.lanes[2].u_lane.rotator.sin_3[3]$_DFF_P_/CLK
                           register arrivals 2.542 to 3.108 ns, mean 2.790; sram arrivals 2.813 to 3.084 ns, mean 3.003
    spares            MISS reach   291.0 um (at most 250) from the cell at (1419 350) to its nearest cluster
    scan-shift-final  SCAN PASS
    reset-xcheck      XCHECK PASS, on the RTL and on the final netlist
    supply-em         PASS, worst 24.43% (VSS Metal1 rails) and 22.43% (VDD Metal1 rails) at 1.25 times the load

The cell at (1419, 350) is ``hold14990``, an ``sg13g2_dlygate4sd3_1`` of the post-route
repairs, in a strip of the core's south edge where the global placement put
no cell, so the spares stage had nothing there to reach.

Not checked
-----------

The kit's extra DRC rules were not run on release-14's database. The bench reads 16 of
the 63 offset slots of lanes 0 and 1 in ``lock_regrid``. The eco's capture hold and third
repair sessions timed 56 nets without their parasitics (STA-1651), because the scan hold
session's seven delay cells are missing from the antenna session's extraction that they
read. The global route's TopMetal1 setting was judged on one clock tree database
(grt-1) and one release run, and the flow still has no repair for a short that the
detailed route leaves.
