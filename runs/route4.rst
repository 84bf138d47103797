Clean grid, clock tree and eco rounds (cts-4, route-4, eco-5 to eco-7)
======================================================================

eco-5 is the first database with a clean grid and setup met in every mode. It was built
from the grid stage up on commit c979de5, with the grid, clock tree and eco changes
below, and judged by a whole sign-off run. eco-6 reran the eco on the same routed
database with the changes of commit 6cbdf7d and meets setup and hold in every mode and
corner, with LVS and routing clean. eco-7 (commit 4634514) also clears the last antenna
nets and electrical pins, and only the throughput goal is left open.

Grid
----

eco-4 had a VDD to VSS short on TopMetal2 at (326.32, 1034.20) and 23 DRC markers.
The short was the west VDD pad strap, drawn by the grid stage over the whole free part
of the pad's pin, crossing a VSS core strap that pdngen runs out over the VDD ring
(y 1032.0 to 1036.4). The east VDD pad strap had the same overlap at y 805.2. The 5
TM1.b markers were notches between a VSS jumper and the VSS strap beside it on the north
and south rows, and the 8 TV2.a and 10 TV2.b markers were the jumpers' via cuts stacked
on the cuts of those straps.

Each VDD pad strap now takes the widest stretch of its pin that no VSS shape on
TopMetal2 crosses between the pad and the ring. A VSS strap that lies over a VSS pad
strap on the north or south row is carried on into the pad row on TopMetal1, and every
other jumper moves along the row, up to 20 um, until it is 2 um clear of every
TopMetal1 shape::

    pad joins: 35 vdd gaps closed, 60 vss jumpers or carried straps, 0 vss pad straps left unjoined, 6 vdd pad straps

Before, 53 jumpers were placed and 7 pad straps were left unjoined. On eco-5 the DRC
check passes the main and density rules with no marker, and LVS finds no short.

Clock tree
----------

================================== ================== ==================
item                               cts-3 / eco-4      cts-4 / eco-5
================================== ================== ==================
insertion delay (``check-clock``)  2.895 ns           2.895 ns
skew (``check-clock``)             0.399 ns           0.444 ns
scan port skew, slow               1.306 ns (fail)    0.625 ns
clock buffers over fanout 8        8 (up to 32)       0
bist clock-pin slew, typical       162.69 ps          156.23 ps (fail)
hold cells                         1,037 and 265      1,025 and 133
================================== ================== ==================

In scan, the ``adc_clk`` test clock mux took ``core_clk`` from a branch buffer 970 um
away, so its tree's port registers (``fe_ctrl[6]``) were clocked 1.3 ns after the port
registers' mean. The muxes now take the nearest of the last trunk net and the quadrant
nets (443 and 537 um away). The tree builder had left eight small trees with one level,
whose buffer drove 16 or 32 sinks; their sinks are now halved by location until each
part has eight, with a buffer at its centre (20 buffers). The buffers split off the
``adc_clk``, ``spi_sck`` and ``bist`` leaf nets go halfway to their group instead of to
its centre. Two ``bist`` pins remain over the slew limit, 380 um from their buffer.

Routing
-------

route-4 ran the unchanged route stage on the new placement::

    global route slow: setup wns -6.911 ns, tns -195.983 ns, hold wns -0.524 ns
    repair timing slow: setup wns -1.325 ns, tns -25.575 ns, hold wns -0.340 ns
    antenna nets after detailed route: 142, repair round 2
    antenna nets after detailed route: 9, repair round 3
    detailed route, flow slow: setup wns -5.004 ns, tns -141.532 ns, hold wns -0.360 ns
    antenna nets: 1

The detailed routes are again much longer than the global ones round the SRAM strips:
the worst paths have an ``a21oi_1`` or ``nor2_1`` driving 0.2 to 0.43 pF.

Eco
---

The eco stage now runs in sessions: two repair rounds, each on the extraction of the
route before it, and then antenna repair in a session of its own, because
``repair_antennas`` in the repair session was refused with GRT-0232::

    failing-path drivers over 80 fF given a buffer: 81
    nets routed again: 1724
    round 1 slow: setup wns -0.289 ns, tns -2.815 ns, hold wns 0.048 ns
    failing-path drivers over 80 fF given a buffer: 3
    nets routed again: 126
    antenna nets after the route: 14
    router markers after the antenna repair: 0
    antenna nets: 1
    eco slow: setup wns 0.213 ns, tns 0.000 ns, hold wns -0.150 ns

Each round took 9 to 10 minutes at eight threads, and the antenna session 7.4. The
remaining paths of round 1 all ran from the scheduler's ``block_count[0]`` through a
chain of 13 ``buf_1`` cells that the timing-driven placer built for a 256-load enable.
Rebuilding such chains as balanced trees of ``buf_8`` cells was tried on the round 1
database and not taken: the chain's near loads, such as the ``dwell_count`` logic, moved
three levels down, and the worst slack after the route was -0.570 ns instead of +0.213.

Sign-off on eco-5
-----------------

``signoff run signoff/ingleton_rar.toml --out build/signoff/full_eco5 --record`` on
eco-5 and its GDS, with figures in ``runs/signoff.csv``:

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
design      PASS     14 of 14
size        PASS     2 of 2
structure   PASS     6 of 6
bench       PASS     17 of 17
coverage    PASS     99.3% of lines, 98.8% of branches
mutants     PASS     26 of 30 and 18 of 20
placement   PASS     3 of 3
crossings   PASS     15 of 15
grid        PASS     11 of 11
corners     PASS     15 of 15
constrained PASS     26 of 26
sdc         PASS     31 of 31
exceptions  PASS     3 of 3
macros      PASS     19 of 19
gatesim     PASS     24 of 24
power       PASS     49.380 mW
equiv       PASS     6 of 6
rtl         PASS     6 of 6
ir          PASS     0.243% (2.915 mV)
drc         PASS     no marker in the main and density rules
slack       OPEN     setup +0.213 ns; hold met in func and scan, -0.150 ns in bist
clocks      OPEN     26 of 28; scan port skew passes, two bist pins at 156.23 ps
electrical  OPEN     19 of 28; fanout passes, 17 slew and 12 capacitance pins at slow
antenna     OPEN     one net, ratio 217.52
parasitics  FAIL     10 clock trunk and h-tree nets partly routed
routing     FAIL     no short; the same 10 nets open, 31 minimum-area markers on them
lvs         OPEN     27 of 28; the same 10 nets in pieces
goals       OPEN     256 hypotheses a block against 384
=========== ======== ===================================================================

The 10 open nets are the double-width clock trunk and h-tree nets. The repair rounds
route them whole, but the antenna session's detailed route ripped up parts of them and
did not finish them. The bist hold misses are on scan inputs of lane 0's state SRAM
collar, whose clock the antenna session's routes delayed after the last hold repair.
The checks failed here were not on the pending list of the run's commit and are added
to it now.

``make supply-em`` on this run's IR currents passes: 22.81% on VDD and 27.60% on VSS at
worst, both on Metal1 rails, against 42%. On eco-5's final netlist the scan shift
simulation passes through both chains (2,580 flops each, no mismatch), and the four-state
reset simulation finds no control output unknown in 23,679 cycles.

eco-6
-----

eco-5 left three faults that came from the eco's sessions, and commit 6cbdf7d answers
each of them:

- The antenna session's route left the double-width trunk nets open. That session now
  destroys and routes them whole after placing its diodes, as the repair rounds do.
- The bist hold misses were on flops whose clock ran through those half-routed trunk
  nets, so the hold repair had judged them on partial parasitics. With the trunk whole
  they pass after the antenna session (+0.045 ns at fast).
- Scan-mode hold is not seen in the flow SDC, and the input paths into the test clock
  muxes' trees fell to -0.100 ns at fast. A scan-mode session now repairs them, with the
  delay cells that the clock tree stage's scan session allows, and the last round routes
  the nets that it changed.

The rounds also buffer clock nets whose register clock pins are slower than 0.17 ns at
the slow corner (one net in round 1), and nets that repair_design leaves over a slew or
capacitance limit (39 in round 1 and 5 in round 2). The last round repairs hold alone. A
first version of it also repaired setup, and the buffers that it added were timed
without their wires: it left a reset net on a ``buf_1`` at 410 fF and -1.366 ns after
its route. That version was not kept::

    round 1 slow: setup wns -0.347 ns, tns -4.167 ns, hold wns -0.299 ns
    antenna nets: 2
    antennas slow: setup wns 0.111 ns, tns 0.000 ns, hold wns 0.144 ns
    scanhold start fast: setup wns 19.431 ns, tns 0.000 ns, hold wns -0.100 ns
    scan hold fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.052 ns
    eco func slow: setup wns 0.111 ns, tns 0.000 ns, hold wns 0.144 ns, tns 0.000 ns
    eco scan fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.052 ns, tns 0.000 ns
    eco bist fast: setup wns 3.087 ns, tns 0.000 ns, hold wns 0.052 ns, tns 0.000 ns

The sessions ran in order from route-4, but those from the antenna repair on were
started by hand on round 2's database while their code was settled, and rounds 1 and 2
ran an earlier text of the stage whose steps for those rounds are the same as commit
6cbdf7d's. A whole rebuild of the stage from that commit has not been run.

``signoff run signoff/ingleton_rar.toml --out build/signoff/full_eco6 --record`` on
eco-6, with figures in ``runs/signoff.csv``:

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
slack       PASS     setup +0.111 ns; hold +0.041 ns at worst (bist, fast)
clocks      PASS     clock-pin slew 90.31 ps, port skew 0.824 ns
parasitics  PASS     every loaded net
routing     PASS     no open, no short, no rule marker
lvs         PASS     28 of 28
drc         PASS     no marker in the main and density rules
power       PASS     49.699 mW
ir          PASS     0.262% (3.149 mV)
electrical  OPEN     16 of 28; one slew pin (0.832 ns against 0.595) and one capacitance pin
antenna     OPEN     two nets, ratios 259.00 and 234.15
goals       OPEN     256 hypotheses a block against 384
=========== ======== ===================================================================

Every other check passed as on eco-5. The checks named FAIL in the run's verdict (routing,
lvs, parasitics, slack and clocks) failed only because their pending rows had nothing
left under them, and the rows are removed. ``make supply-em`` on this run's IR
currents passes at 23.83% on VDD and 27.69% on VSS at worst, on Metal1 rails. The scan
shift simulation passes through both chains on eco-6's final netlist, and the four-state
reset simulation finds no control output unknown in 23,679 cycles.

eco-7
-----

eco-6 left two antenna nets, which a second pass of the antenna session would have
repaired, and two nets over a slew or capacitance limit that the last round's routes had
made. The antenna session now repairs in up to three passes, and the last round buffers
the electrical leftovers as the other rounds do. The sessions from the antenna repair on
ran again on eco-6's round 2 database::

    antenna nets after pass 1: 2
    antenna nets after pass 2: 0
    nets over a slew or capacitance limit given a buffer: 2
    eco slow: setup wns 0.111 ns, tns 0.000 ns, hold wns 0.144 ns
    eco fast: setup wns 3.087 ns, tns 0.000 ns, hold wns 0.050 ns

``make eco`` from commit 4634514 on a copy of route-4's build ran every session in order
and wrote an eco database identical byte for byte to eco-7's, with the same report
lines.

``signoff run signoff/ingleton_rar.toml --out build/signoff/full_eco7 --record`` on
eco-7 passed 26 checks. antenna and electrical failed only on their pending rows, which
had nothing left under them and are removed, and goals stays open:

=========== ======== ===================================================================
check       result   figure
=========== ======== ===================================================================
slack       PASS     setup +0.111 ns; hold +0.041 ns at worst (bist, fast)
clocks      PASS     clock-pin slew 90.31 ps, port skew 0.824 ns
electrical  PASS     28 items
antenna     PASS     no net over the ratio
parasitics  PASS     every loaded net
routing     PASS     no open, no short, no rule marker
lvs         PASS     28 of 28
drc         PASS     no marker in the main and density rules
power       PASS     49.701 mW
ir          PASS     0.262% (3.150 mV)
goals       OPEN     256 hypotheses a block against 384
=========== ======== ===================================================================

``make supply-em`` on this run's IR currents passes at 23.86% on VDD and 27.68% on VSS
at worst, on Metal1 rails. The scan shift simulation passes through both chains on
eco-7's final netlist, and the four-state reset simulation finds no control output
unknown in 23,679 cycles.
