Hold cells
==========

Release 1.1
-----------

``make hold-cells`` on the final database of release 1.1 (release-6) counts 692 delay
cells with 11,296 um2, against 1,745 (28,248 um2) in release 1.0 and the budget of 1,000.
eco-9 and eco-10 were counted on their eco databases, and release-5 is the candidate
before the ADC branch buffer. Cells by class, with the SRAM mask inputs merged into the
data inputs and the cells behind logic gates merged into their class:

======================================  ===========  ======  ======  =========  ===========
Class                                   release 1.0  eco-9   eco-10  release-5  release 1.1
======================================  ===========  ======  ======  =========  ===========
SRAM 1P_64x64 (lane state), data        697          730     483     426        468
SRAM 1P_64x64, address                  41           53      29      24         25
SRAM 1P_64x64, enables                  8            14      4       1          3
SRAM 1P_64x64, BIST pins                0            0       0       0          1
SRAM 1P_512x64 (metric bank), data      33           33      27      27         27
SRAM 1P_512x64, BIST pins               20           25      15      23         23
SRAM 1P_256x32 (message buffer), all    46           45      40      40         40
SRAM 2P_256x16 (sample buffer), all     20           28      31      32         35
Scan shift, scan data (``SCD``)         591          51      21      24         22
Capture, behind a test clock mux        14           42      21      21         5
Port, ``adc_i`` and ``adc_q`` inputs    170          161     44      44         38
Port, ``spi_mosi`` input                9            7       0       0          0
Other, ``core_clk`` registers           96           91      7       7          5
Total                                   1,745        1,280   722     669        692
======================================  ===========  ======  ======  =========  ===========

By stage, release 1.1 took 466 cells in the clock tree stage (6 of them in the scan
session), 224 in the route stage and 2 in the eco's first round. release-5 took 485 (23 in
the scan session), 171 and 13, eco-10 took 484, 225, 10 in the eco's repair rounds and 3
in its scan hold session, and eco-9 took 797, 377, 80 and 26. The causes and fixes of each
class are in ``runs/release11.rst``. The lane state data pins keep about one cell each,
because their 1.0 ns hold time at the slow corner needs more SRAM clock lead than the skew
limit allows. Against release-5 the route stage put 187 cells on them instead of 147, on a
route that the ADC branch buffer changed, and the capture cells fell from 21 to 5 with the faster
edge at the test clock mux.

Release-2
---------

The release-2 final database holds 1,745 delay cells with 28,248 um2 in all. 1,609 are
``sg13g2_dlygate4sd3_1`` and 136 are ``sg13g2_dlygate4sd1_1``. Every instance of an
``sg13g2_dlygate*`` master is named ``hold<n>`` and every ``hold<n>`` instance has such a
master, so the master rule and the name rule give the same 1,745 cells. ``make hold-cells``
(``scripts/hold_cells.tcl``) follows each cell's output through any further delay cells to
its sinks. It classes the cell by the highest-ranked sink in this order: SRAM input pin,
scan shift (``SCD``, ``SCE`` or ``scan_out``), capture into a register behind a test clock
mux or on ``adc_clk`` or ``spi_sck``, port, and other. A chain that starts at an input pad
counts as a port path unless it ends at an SRAM or a scan pin. A cell whose sinks are all
logic gates takes the class of the registers up to eight gates behind them. The inserting
stage is the first of ``cts.odb``, ``route.odb``, ``eco_round1.odb``, ``eco_round2.odb``,
``eco_antennas.odb``, ``eco_scanhold.odb`` and ``eco.odb`` that holds the cell's name.

Cells by class and stage
~~~~~~~~~~~~~~~~~~~~~~~~

The table merges the SRAM mask inputs into the data inputs. No cell was inserted in
``eco_antennas`` or the last eco round, and none in the finish stage.

======================================  =====  =====  ======  ======  ========  =====  ======
Class                                   cts    route  eco 1   eco 2   scanhold  cells  um2
======================================  =====  =====  ======  ======  ========  =====  ======
SRAM 1P_64x64 (lane state), data        469    163    61      3       1         697    11,376
SRAM 1P_64x64, address                  20     18     3       0       0         41     670
SRAM 1P_64x64, enables                  0      8      0       0       0         8      131
SRAM 1P_512x64 (metric bank), data      29     0      4       0       0         33     539
SRAM 1P_512x64, BIST pins               14     2      4       0       0         20     327
SRAM 1P_256x32 (message buffer), all    45     0      1       0       0         46     752
SRAM 2P_256x16 (sample buffer), all     20     0      0       0       0         20     327
Scan shift, scan data (``SCD``)         353    214    17      7       0         591    9,649
Capture, behind a test clock mux        14     0      0       0       0         14     205
Port, ``adc_i`` and ``adc_q`` inputs    170    0      0       0       0         170    2,578
Port, ``spi_mosi`` input                7      0      0       0       2         9      131
Other, ``core_clk`` registers           17     78     1       0       0         96     1,566
Total                                   1,158  483    91      10      3         1,745  28,248
======================================  =====  =====  ======  ======  ========  =====  ======

The cts column holds both sessions of the stage. All 133 ``sg13g2_dlygate4sd1_1`` cells
there come from the scan-mode session, which bars the two longer cells. The 1,025
``sg13g2_dlygate4sd3_1`` cells come from the flow-mode session. SRAM inputs take 865 cells
(14,122 um2), against about 650 SRAM input nets in the Design review (Findings). The scan shift paths take
591 cells (9,649 um2), and the ADC input chains take 170 (about ten cells a bit).

Hold from the tree to the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_compare.tcl`` timed mode ``flow`` on ``cts.odb`` with placement parasitics,
on ``cts.odb`` with global-route parasitics (the route stage's own global route, which gives
its -0.524 ns and -0.480 ns again), and on ``route.odb`` with the route SPEF.
``scripts/hold_compare.py`` compares the 50 worst hold endpoints of ``route.odb`` for each
corner. Means over these endpoints, in ns:

=================  ===========  ===========  ==========  ===========  ===========  ==========
Figure             slow, cts    slow, GR     slow, DR    fast, cts    fast, GR     fast, DR
=================  ===========  ===========  ==========  ===========  ===========  ==========
Hold slack         +0.360       +0.349       -0.045      +0.181       +0.190       -0.077
Launch clock       2.473        2.863        2.252       1.204        1.450        0.976
Capture clock      2.677        3.087        2.841       1.266        1.509        1.264
Data path          0.804        0.826        0.800       0.330        0.339        0.313
Hold requirement   0.311        0.325        0.323       0.093        0.096        0.103
=================  ===========  ===========  ==========  ===========  ===========  ==========

The data paths and the hold requirements stay within 0.03 ns. No setup buffer or resized
cell from the route stage lies on any of the 72 failing routed paths that were timed, so the
setup repair at global routing (28 buffers, 83 cells resized) neither lengthened nor
shortened them. The loss is clock skew. Hold slack falls by 0.405 ns at the slow corner and
by 0.258 ns at the fast one, and skew grows by 0.386 ns and 0.226 ns. The launching
registers sit on the lane trees behind the clock gates. Their clock is 0.22 ns earlier after
detailed routing, because the long gate and lane nets are faster routed than estimated::

    clock_trunk_0_buffer/X -> clock_gates_buffer/A        cts 0.159  GR 0.142  DR 0.066
    clock_lane_3_buffer/X  -> clock_lane_3_3_buffer/A     cts 0.113  GR 0.380  DR 0.045

The SRAM clock pins and the tap-tree registers arrive 0.09 to 0.11 ns later, through the
slower h-tree wire into ``clock_htree_2``. None of the 50 endpoints fails on global-route
parasitics (worst +0.144 ns slow, +0.077 ns fast), so no repair before detailed routing can
see them. On the metric banks' BIST inputs the capture clock is 0.67 ns later after routing, 0.40 ns
of it on the wire from ``clock_split_9`` to ``A_BIST_CLK`` (0.026 ns estimated).

The early SRAM tap does not lead the registers that feed the SRAMs. On ``cts.odb`` the SRAM
clock pins are 0.40 ns ahead of the mean of all registers at the slow corner, as the leaf
balance sets them. On the timed SRAM data endpoints they are only 0.07 ns ahead of the
launching lane registers, because those registers run ahead of the mean themselves. After
routing, the lead over the mean drops to 0.23 ns, and the SRAM clock trails its launching
register by 0.07 ns on average and by up to 0.45 ns.

Scan shift hops cross clock groups. Of the scan data hops that carry delay cells, 388 run
between a lane gate's tree and the tap trees, and 160 more between lane-gated registers.
Only 4 stay within one tap tree. Timed with the ``eco`` SPEF, 227 cells have more hold
slack at their output than their own slow-corner delay. 179 of these lie on the ADC input
chains, which were timed in mode ``flow`` only.

Trial fixes, cts-5 and route-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 4589508 took the two causes that the table makes plain. The scan chains walked the
core flops one clock net at a time (six groups a chain), so that only the step from one
group into the next crossed trees, and the leaf balance set the SRAM clock lead against
the 323 registers that launch into the SRAMs instead of the mean of all registers. Both
stages that insert hold cells before the eco then needed far fewer:

=================================== =========== ===========
stage                               release-2   trial
=================================== =========== ===========
cts, flow-mode session              1,025       667
cts, scan session                   133         132
cts, capture session                (none)      0
route, repair at global route       483         169
hold after detailed route, slow     -0.360 ns   -0.232 ns
setup after detailed route, slow    -5.004 ns   -3.668 ns
=================================== =========== ===========

The eco's first round then broke the lane reset tree. Its ``repair_design`` split one
branch of the receiver reset into a chain of four ``sg13g2_buf_1`` (``fanout15471`` to
``fanout15474``), which the round timed without wires. Routed, they drove up to 0.28 pF
at 1.3 ns a stage::

    round1 start slow: setup wns -3.668 ns, tns -237.184 ns, hold wns -0.232 ns
    round 1 slow: setup wns -2.154 ns, tns -327.683 ns, hold wns 0.110 ns

379 of the 405 failing endpoints after the round were recovery checks from
``u_core_reset_sync.stage2``, and the detailed route of the round took 30 minutes against
8.4 in release-2. The second round was still routing when the release had to start,
so the release keeps the scan order and SRAM lead of release-2, and its hold cells are
those of the table above with the capture session's. The next pass should keep the two
fixes and bar ``sg13g2_buf_1`` from the eco's ``repair_design``, or give the reset tree
its own buffers at the clock tree stage.

Not checked
~~~~~~~~~~~

Apart from the trial, no change was run through the flow, so every effect above is a
measurement of release-2 and not of a fix. The comparison covers the 50 worst routed endpoints of each corner, in mode
``flow`` only. The global-route endpoints that the 483 route-stage cells repaired were not
compared. The capture class uses the sink's clock alone and does not check the launching
domain. Cells behind logic gates are followed eight gates deep at most. The surplus count
takes the worst slack over both corners at a cell's output and does not share it along a
chain, so it is an upper bound.

``make hold-cells-bad`` runs the count on a final database without its stage databases and
on one whose first delay cell has lost its output net. Both runs fail. The second names two
cells, because the open cell also cuts off the cell ahead of it in its chain.
