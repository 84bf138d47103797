Release 1.3
===========

Release 1.3 is release 1.2 with the lock timeout interrupt (``IRQ_STATUS`` and
``IRQ_MASK`` bit 5, ``ID`` 0x52415202), seven mends of the receiver's RTL and a clock
tree whose lane trunks carry the trunk rule, laid out anew from synthesis. The limits
are those of release 1.2. ECO 1, the metal-only form of the lock timeout on release
1.2's spares, was not signed off (``eco1.rst``), and its scripts run at commit 3b4df0c.

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
bench-1    0eedc8a the new bench runs on the RTL before the mends: 9 of 17 items
fn1        771895d the same runs on the mended RTL, with mutants and coverage
fn2        0dd68aa ``reset_states`` added after ``spi``
synth-7    4c12a2c the mended RTL through release 1.2's flow, to eco-14: the die over
                   its limit
record-2   0dd68aa sign-off on eco-14 beside two layout runs, stopped
synth-8    1aea372 the die held at its limit, through place-6, cts-13, route-12, eco-15
record-3   1aea372 the timing, power, size and bench checks with ``--record`` on eco-15:
                   lane 3's SRAM clock over the slew limit
release-9  5ede975 the release run, with the SRAM clock stage after the eco: cut when the
                   machine restarted, during synthesis
release-10 5ede975 the release run again, from an empty build folder
skew-1     61d8e61 a trial on release-10's eco database: the SRAM clock pins held within
                   0.5 ns of the latest register
skew-2     78a96ff skew-1's database finished, and sign-off's layout timing checks on it
fold-1     7c918e2 the SRAM clock stage with skew-1's chains, on release-10's eco database
tbrun-1    38e9e51 (to tbrun-6) the six runs added below, alone and in the bench check,
                   on the RTL before the mends, on copies with a rule broken and on the
                   RTL of 7c918e2
lockfix    5259373 the bench check with lane 0 exempt from the window clear in a lock
release-11 7c918e2 the release run, cut in routing once ``lock_frame`` had failed
release-12 5259373 the release run again, cut in the eco for a short that routing left
mend-1     5259373 the two nets of that short routed again on release-12's routed database
mend-2     5259373 ``net12803`` alone routed again, its global route below TopMetal1
========== ======= ======================================================================

RTL mends
---------

Each mend has a bench run that fails on the RTL before it (bench-1, the testbench of
commit 771895d on the RTL of commit 0eedc8a) and passes after it (fn1 and fn2). The new
runs are chained after existing ones, so the bench keeps twelve runs.

====================================== ========================================================
run                                    bench-1, before the mend
====================================== ========================================================
``reset_capture``, ``window_modulo``   block 5 address 0033: expected 00000001, read 00000026
``fullscale``, ``frame_lowered``       block 9 address 101a: expected 00000000, read 00000020
``centre``, ``timing_sum``             block 8 address 0041: expected bc003544, read bc3c3544
``ordering``, ``grid_write``           block 5 address 0041: expected 8933b3c7, read 892bb3c7
``overrun``, ``quarter_offset``        block 33 address 2000: expected ef18eb13, read 14edef18
``writeback``, ``message_length``      block 18 address 0013: expected 002f0001, read 00330000
``reset_core``, ``dwell_write``        block 10 address 1000: expected 0000006e, read 00000045
====================================== ========================================================

The ``message`` run also fails in bench-1, on the unique-word interrupt latency
(9,329 cycles against 9,345), because the mended reader starts a block's reads 16
cycles after its acceptance, once the base symbol and window starts are reduced. The
block span grows by the same 16 cycles, from 16,398 to 16,414 (fn2, ``workload``).

- Window starts and bin-1 windows are reduced modulo ``FRAME_SYMBOLS`` by a 13-step
  restoring remainder (``rar_modulo``), one for each lane and for the reader's base
  symbol, in the 16 cycles before a block's reads.
- Candidate timing is reduced modulo 60 for every sum the registers allow.
- ``FSTEP``, ``TSTEP``, ``FRAME_SYMBOLS`` and ``BIN_SYMBOLS`` are taken at each dwell
  start, the walk reports the walked dwell's grid, and a change of either step clears the
  lane states.
- The correlator gives the quadrant of its correlation, and the soft combiner turns each
  message symbol back by the detection's quadrant.
- The message length is taken at each detection.
- The dwell end is decided once at a block's acceptance, and both the swap and the clear
  of the finished bank follow it.

fn2 passed lock 3 of 3, design 14 of 14, bench 17 of 17 (86 s of runs), coverage with
98.9% of lines and 98.5% of branches, and mutants with 27 of 30 and 18 of 20
(``mutants.rst``).

Kept lock, message length, UW and candidate window runs
-------------------------------------------------------

Six more model runs check rules that the runs above leave out. They are chained after
existing runs, because the bench allows no more than twelve, and ``+then`` now takes
several names separated by commas. A failed run ends its chain, so ``lock_frame`` is the
last of its own. tbrun-1 ran each case alone on the RTL before the mends (commit
0eedc8a), and tbrun-2 on the RTL of commit 7c918e2.

==================== ====================================== ========================================================
run                  rule                                   tbrun-1, before the mends
==================== ====================================== ========================================================
``lock_step``        an ``FSTEP`` or ``TSTEP`` change in a  block 15 address 1074: expected 00000038, read 0000003b
                     kept lock clears lanes 1 to 3 alone
``lock_frame``       ``FRAME_SYMBOLS`` lowered below a kept block 13 address 0040: expected 00000063, read 00000060
                     lock's window start leaves lane 0's
                     states and reduces its window
``message_zero``     ``MSG_SYMBOLS`` 0 gives 256 symbols    passes
``message_over``     ``MSG_SYMBOLS`` 257 gives 256 symbols  passes
``uw_write``         a ``UW`` write in mid-block acts from  passes
                     the next correlation result
``candidate_window`` an entry's window is formed on the     block 8 address 0040: expected 00000038, read 00000033
                     walked dwell's grid
==================== ====================================== ========================================================

The three runs that pass before the mends fail on copies of the RTL with their rule
broken (tbrun-3). ``message_zero`` and ``message_over`` read ``MESSAGE`` as 01040000 and
01010001 against 01000001 when a message ends on an equal count alone, and ``uw_write``
fails at block 7 address 1040 when the lanes take ``UW`` as a block is accepted.

On the RTL of commit 7c918e2 every new run passes but ``lock_frame``, which fails at block
15 address 1012 (expected 0000004f, read 00000000, tbrun-2). The scheduler cleared lane 0
when the reduction changed its window start, even while the lock was kept, so lane 0's
rows of the first dwell on the lower frame read 0. The specification kept lane 0's centre
and states unchanged during a lock, and also cleared a lane whose reduced window start
changed, with no exception for lane 0. It now states that neither the centre clear nor
the step clear applies to lane 0 while a lock is kept, since a cleared lane 0 would lose
the locked slot's symbol history in the middle of a message. The scheduler exempts lane 0
from both, and the bench check passed 17 of 17 with 97 s of runs (lockfix, ``signoff run
--only lock,design,bench``).

The bench check took 93 s of runs before these runs (tbrun-4) and 129 s and 114 s with
them (tbrun-5 and tbrun-6), on a machine shared with other work. Its longest run,
``writeback`` with ``message_length`` and ``message_over``, took 29 s and 18 s of its
40 s.

Die limit
---------

synth-7 to eco-14 laid out the mended RTL with release 1.2's flow. Synthesis gave
47,701 cells, and the floorplan, which sizes the core at 53% utilization after scan
replacement, found 594,526 um2 of cells against release 1.2's 552,625::

    srams 716179 um2, cells 594526 um2, scan flops 81213 um2, core 1689.1 x 1557.4 um, die 2369.1 x 2237.4 um, aspect 1.059

The die of 5,300,574 um2 is over the specification's limit of 5,175,300 um2. The
floorplan now caps the core height at the limit
(``DIE_AREA_LIMIT``), so synth-8 onwards keep release 1.2's outline of 2,369.12 x
2,184.44 um, and the utilization starts above its target instead::

    srams 716179 um2, cells 594526 um2, scan flops 81213 um2, core 1689.1 x 1504.4 um, die 2369.1 x 2184.4 um, aspect 1.085
    utilization 51.6% before scan, 54.8% after

The floorplan check held the placed utilization, spares, ties and repair buffers
included, to 53 +- 3% and read 56.7% on place-6. It now holds the starting utilization
of the floorplan after scan replacement, which is the requirement's figure, and reports
the placed one beside it::

    ok   utilization              54.9% at the start (53 +- 3), 56.7% placed, scan flops 360400 um2, still to replace 0 um2

The placement at 57% routed with no overflow and no fault. The second antenna round of
route-12 took 39 iterations to clear 13 faults, and eco-15's first repair round rerouted
390 nets in 19 minutes and left setup at -0.805 ns (TNS -25.5 ns), which its second round
repaired.

========================================= =================== ===================
figure                                    eco-14 (die 5.30)   eco-15 (die 5.18)
========================================= =================== ===================
routed setup before the eco, slow corner  -0.046 ns           +0.154 ns
setup after the eco, slow                 +0.120 ns           +0.204 ns
hold after the eco, fast                  +0.055 ns           +0.054 ns
design area after the eco                 1,507,332 um2, 57%  1,509,709 um2, 60%
========================================= =================== ===================

Clock tree on the final database
--------------------------------

The tree stage's check (``make check-clock``) measures the tree on placement estimates,
and ``make check-clock-final`` measures the final database on its slow-corner SPEF. On
cts-13 and eco-15::

    cts-13  ok   insertion_delay          2.841 ns (under 3.5) at u_core.u_soft_combiner.message_quadrant[0]$_DFFE_PN0P_/CLK
            ok   skew                     0.516 ns (under 0.6), earliest u_core.lanes[1].u_state.macro/A_CLK
    eco-15  ok   insertion_delay          3.050 ns (under 3.5) at u_core.lanes[0].u_state.rdata[1]$_DFF_P_/CLK
            MISS skew                     0.832 ns (under 0.6), earliest u_core.u_metric_bank1.macro/A_CLK
                 register arrivals 2.489 to 3.050 ns, mean 2.790; sram arrivals 2.219 to 2.612 ns, mean 2.381

The registers alone span 0.561 ns. The miss comes from the SRAM clock pins, which the
tree stage taps early and holds within 0.55 ns of the latest register on placement
estimates: extracted, the earliest SRAM pin is 0.83 ns ahead of the latest register.
The lane trunks now carry the wide rule, whose lower resistance the estimates don't
see, and the post-route eco adds a buffer to the core_clk leaf nets whose register pins
are slow (11 in eco-15). The tree itself was not changed; skew-1, below, tried a mend
after the eco. The trunk rule holds on all 21 trunk nets
from the ``core_clk`` pad to the 16 H-tree branch buffers and the lanes' 24 zone
buffers, on both databases.

The final check first failed on its own parasitic test: 618 drivers of eco-14 had no
annotation. They are ports and pad pins joined by abutment and open outputs of spares
and SRAM ports, none on a wired net, and the check now fails only on a driver of a
wired net (``make check-clock-spef-bad`` drops one core_clk leaf net from the SPEF).

SRAM clock slew
---------------

record-3 failed one check, on one pin in every mode and corner::

    FAIL  electrical   25 of 37 items passed, 242 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.lanes[3].u_state.macro/A_CLK 0.6667 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.lanes[3].u_state.macro/A_CLK 0.5109 ns (at most 0.476)

The tree stage's early tap ``clock_early_2_buffer``, an ``sg13g2_buf_8``, drives the
clocks of lane 2's and lane 3's state SRAMs and of sample buffer 1 over 0.39 pF of
wire, and lane 3's pin lies 280 um from it. The eco's buffering of slow clock pins
leaves SRAM pins alone, so that they keep their early tap. A new stage after the eco,
``flow/sram_clock.tcl``, gives every SRAM clock pin slower than 0.5 ns at the slow
corner a ``sg13g2_buf_8`` beside it, routes the two nets on the eco's database and
repairs the antennas of that route in a session of its own. On eco-15's database it
buffered one pin::

    start slow: setup wns 0.204 ns, tns 0.000 ns, hold wns 0.121 ns
    start fast: setup wns 3.694 ns, tns 0.000 ns, hold wns 0.054 ns
    sram clock pins given a buffer: 1
    sram clock slow: setup wns 0.305 ns, tns 0.000 ns, hold wns 0.160 ns
    sram clock fast: setup wns 3.432 ns, tns 0.000 ns, hold wns 0.044 ns
    sram clock pin u_core.lanes\[3\].u_state.macro/A_CLK after: 0.046 ns

That trial run left four nets over the antenna rule, which the committed stage repairs
in its second session. The record was renewed by record-3 on eco-15, before the stage,
and the release run compares its figures with it.

SRAM clock lead after the eco
-----------------------------

skew-1 was a trial outside the build (``make sram-skew-trial`` and
``flow/sram_skew_trial.tcl`` of commit 4f01bf6) on a copy of release-10's eco database,
whose figures equal eco-15's. It was the SRAM clock stage with one more rule: every func
SRAM clock pin more than 0.5 ns ahead of the latest ``core_clk`` register gets
``sg13g2_buf_8`` beside it, one behind the other, until the chain's delay brings it
within 0.5 ns, and the holds that this costs are repaired before the
incremental route. The session times func and bist together, so its latest register is a
BIST collar's (3.107 ns), and the BIST clock pins are left alone::

    latest core_clk register 3.107 ns at u_core.u_message_buffer0.collar.fail$_DFF_PN0_/CLK, sram clock target 2.607 ns
    sram clock pin u_core.u_metric_bank0.macro/A_CLK: 4 buffers, 0.417 ns of chain, arrival about 2.636 ns
    sram clock buffers: 23
    [INFO RSZ-0032] Inserted 56 hold buffers.
    nets routed again: 444
    router markers: 0
    antenna nets: 0
    sram clock slow: setup wns 0.307 ns, tns 0.000 ns, hold wns 0.107 ns
    sram clock fast: setup wns 3.690 ns, tns 0.000 ns, hold wns 0.035 ns

The chains came out about 0.07 ns shorter once routed than the session's estimate, which
times the new nets on wire-load models. The clock check on the result's own slow-corner
extraction, in func::

    ok   insertion_delay          2.966 ns (under 3.5) at u_core.lanes[0].u_state.rdata[1]$_DFF_P_/CLK
    ok   skew                     0.476 ns (under 0.6), earliest u_core.lanes[2].u_state.macro/A_CLK
         register arrivals 2.552 to 2.966 ns, mean 2.770; sram arrivals 2.490 to 2.706 ns, mean 2.580

The release database, timed the same way on its SRAM clock stage's extraction, reads
3.050 ns and 0.821 ns. The registers also came 0.08 ns earlier in the trial: the session
routes the trunk nets again whole, and ``clock_trunk_6``'s net came out 0.05 pF lighter
and the H-tree buffer behind it 0.07 ns faster (0.34 against 0.41 ns) on the path to the
latest register. Every mode met setup and hold at both corners in the stage's reports (scan and capture
setup +13.244 ns, hold +0.107 and +0.035 ns). The worst hold paths run from the soft
combiner's address and data registers into the message buffers at the fast corner
(+0.04 ns). The design area grew from 1,509,709 to 1,511,210 um2.

skew-2 ran the finish stage on skew-1's database (``FLOW_BUILD=build/skew``), then the
sign-off command's layout and timing checks on it with ``-D layout=build/skew`` and the
clock check on the sign-off run's own slow-corner extraction, the last steps of
``make sram-skew-trial``::

    PASS  electrical   37 of 37 items passed, 399 s
    PASS  slack        78 of 78 items passed, 400 s
    PASS  corners      18 of 18 items passed, 401 s
    PASS  constrained  33 of 33 items passed, 521 s
    PASS  clocks       32 of 32 items passed, 521 s
    figures: die_area_um2=5.1752e+06 core_area_um2=2.5341e+06 cell_area_um2=7.9503e+05 wire_length_um=3.2638e+06 period_ns=8.333 setup_slack_ns=0.30653 hold_slack_ns=0.056641 timed_endpoints=57317
    SIGNOFF PARTIAL ingleton_rar (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, power, ir, drc, lvs, sdc, exceptions, rebuilt, levels, goals, faults, record
    ok   insertion_delay          2.966 ns (under 3.5) at u_core.lanes[0].u_state.rdata[1]$_DFF_P_/CLK
    ok   skew                     0.476 ns (under 0.6), earliest u_core.lanes[2].u_state.macro/A_CLK

Placement, parasitics, routing and antenna passed too. Against release-10, setup is
+0.307 ns for +0.211 ns and hold +0.057 ns for +0.032 ns, with 1,433 um2 more cells.
The function, equivalence, power, IR, DRC and LVS checks were not run on it.

Commit 7c918e2 made the trial the SRAM clock stage of the build. fold-1 ran that stage
on the same eco database, and its ``sram_clock.odb`` equals skew-1's byte for byte.

First release run
-----------------

release-10 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
5ede975 beside the locked limits, from an empty build folder, with no stage run by hand.
Its stages repeated eco-15's figures (route +0.154 ns, eco +0.204 ns and +0.054 ns), and
the SRAM clock stage buffered lane 3's state SRAM clock as in its trial. The sign-off
run::

    PASS  electrical   37 of 37 items passed, 628 s
    PASS  slack        78 of 78 items passed, 637 s
    PASS  bench        17 of 17 items passed, 680 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 1607 s
    PASS  gatesim      24 of 24 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2291 s
    PASS  drc          3 of 3 items passed, 2541 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

The record, made by record-3 on eco-15 before the SRAM clock stage, held: setup moved
from +0.204 to +0.211 ns and hold from +0.044 to +0.032 ns, within 2% of the period.
The worst hold path is lane 0's ``last_pipe[4]`` to ``last_pipe[5]`` at the fast
corner, alike in every mode. Then the project's checks::

    ok   utilization              54.9% at the start (53 +- 3), 56.7% placed, scan flops 360400 um2, still to replace 0 um2
    ok   chains_balanced          2838 and 2837
    ok   skew                     0.516 ns (under 0.6), earliest u_core.lanes[1].u_state.macro/A_CLK
    ok   insertion_delay          3.050 ns (under 3.5) at u_core.lanes[0].u_state.rdata[1]$_DFF_P_/CLK
    MISS skew                     0.821 ns (under 0.6), earliest u_core.u_metric_bank1.macro/A_CLK
         register arrivals 2.479 to 3.050 ns, mean 2.796; sram arrivals 2.229 to 2.682 ns, mean 2.387
    MISS reach                    379.9 um (at most 250) from the cell at (1909 1835) to its nearest cluster
    SCAN PASS
    XCHECK PASS
    XCHECK PASS
    supply em: PASS
    BIST register 0x80000000 of the fault-free march, as read back by the bench, after 5127 core_clk cycles
    BIST register 0x80000152 with the planted faults, as read back by the bench, after 5127 core_clk cycles

The first ``skew`` line is the tree stage's check, the second the final database's.
Supply electromigration reads 22.6% of the LEF limit at worst, on the VDD Metal1 rails,
and ``make hold-cells`` 708 delay cells (11,534 um2), as on eco-15. ``make`` ended with
an error for the two misses. The equivalence check, which failed in record-2 beside two
layout runs, passed here, with the skew-1 trial and a CI run sharing the machine at a
lower priority for parts of the run.

``route.png`` is release-10's final database, drawn by ``flow/picture.tcl`` with
``PICTURE_DB`` set to it, and ``place.png`` and ``spares.png`` are place-6's placement
(``make picture``), which release-10 repeated.

Release runs after the trial
----------------------------

release-11 ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
7c918e2, and was cut during routing once ``lock_frame`` had failed on its RTL, whose
database would have carried the fault. release-12 ran the same on commit 5259373 from an
empty build folder. Its detailed route ended with no overflow, setup +0.244 ns and hold
+0.073 ns at the slow corner and +0.013 ns at the fast one in func, and one marker::

    violation type: Short
        srcs: net:net12803 net:clock_balance_210_net14886
        bbox = (773.5600, 1592.6600) - (775.2000, 1643.0200) on Layer TopMetal1
    router markers: 1

The two nets cross lane 3's state SRAM (380.6 to 1,165.1 um by 1,591.4 to 1,655.7 um)
from south to north. Lanes 2 and 3's state SRAMs stand back to back, lane 2's with its
pins on its south edge and lane 3's, mirrored, on its north edge, and both nets join the
same pin of the two (``A_CLK`` at x = 767.1 um and ``A_BIST_REN`` at 772.2 um):
``net12803`` is the BIST read enable of both lanes, and ``clock_balance_210_net14886``
their clock with sample buffer 1's. Metal1 to Metal4 are blocked over the SRAM and
Metal5 runs east to west between the grid's straps, so the crossing takes TopMetal1,
and both nets were given the track beside the VDD strap at 767.5 to 771.9 um, which
lies over the pins. The global route reported no overflow there. The eco's
first round routed its touched nets again and kept the short, and round 2's router was
again iterating on it when the run was cut, 3 h 10 min in, since the stages and the
sign-off run still to come would not have ended within the session.

mend-1 tried the plainest repair on a copy of release-12's routed database: both nets'
wires were removed and the nets routed again by an incremental global and detailed
route. The router ended its iterations with one marker over the same SRAM, now a short
between ``net12530`` and a VDD strap on Metal5::

    violation type: Short
        srcs: net:net12530 net:VDD
        bbox = (785.6800, 1629.3800) - (785.8800, 1631.3800) on Layer Metal5

mend-2 routed ``net12803`` alone again, with the global route of that net held to
Metal1 to Metal5 and the layer range restored for the detailed route. The detailed
router put the net back on the same TopMetal1 track and ended with the same short
(1,592.24 to 1,643.02 um). The short is therefore not a leftover of the router's
iterations. The nets that join
the same pins of lanes 2 and 3's state SRAMs must all cross lane 3's near x = 770 um,
where TopMetal1 has fewer free tracks beside the strap than the global route counts.
release-10's route found room for them, and release-12's placement of the mended RTL
did not. The route stage has no step for it yet.

Not checked
-----------

- The clock skew on the final database misses its limit (0.821 ns in release-10). The
  mend tried in skew-1 had only the layout timing checks of skew-2. It is now the SRAM
  clock stage, which no release run has reached.
- Release 1.3's database clears lane 0 in a kept lock when a lower ``FRAME_SYMBOLS``
  moves its window start (``lock_frame``), and the RTL that mends it has no layout.
- release-12's TopMetal1 short over lane 3's state SRAM has no repair in the flow.
- Mutants 2 and 90 are argued unobservable from the RTL, and no trace comparison was
  made for them.
- No ``CANDIDATE`` word holds a window, so ``candidate_window`` and ``lock_frame`` read
  windows through ``ACTIVE_CENTRE``.
- Two of the spares' 200 tie nets are wired on Metal4 on release 1.3's database
  (``spare_13_tielo_net_2`` and ``spare_07_tielo_net_1``, ``make spares`` on release-10).
- The kit's extra DRC rules were not run on release 1.3's database.
