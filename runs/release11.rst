Release 1.1
===========

Release 1.1 recovers the delay cells and the routing correlation of release 1.0 with the
function, the testbench and every limit unchanged. Its release run, release-6, gave
SIGNOFF PASS (Release 1.1 release run). The first two release runs failed, on fanout and
on port skew in the test modes (Release runs). These flow runs led to it, each on a clean
build of its commit from the synthesized netlist on, except cts-9 to eco-11, which
started from release-5's stitched database:

========== ======= ======================================================================
run        commit  change
========== ======= ======================================================================
cts-6      01c312e reset trees, chains walked one clock net at a time, SRAM lead against
route-6            the registers that write the SRAMs (0.3 ns), a repair on the route that
eco-9              the detailed router follows, ``sg13g2_buf_1`` barred after routing,
                   capacitance scaled per corner in the estimates
cts-7      7682566 SRAM lead 0.5 ns, stopped after the clock tree (skew 0.634 ns)
cts-8      6ed255d wire values fitted to the extraction, SRAM lead held within the skew
route-7            limit, ADC capture branch, tester inputs held 4 ns
eco-10
cts-9      e5aa436 one ``sg13g2_buf_16`` at the ``adc_clk`` test clock mux for the ADC
route-8            branch
eco-11
========== ======= ======================================================================

Routing correlation
-------------------

Release 1.0 read -1.325 ns of ``func`` setup at the slow corner after the route stage's
repairs, and -5.004 ns (TNS -141.5 ns) after detailed routing. ``make route-correlation``
(``scripts/route_correlation.tcl``) follows the nets of the 50 worst routed setup endpoints
from the placed database to the guides and the wires. On route-6 none of the 388 nets had
been stretched by placement, and none had been detoured by the detailed router beyond its
guides. 88 had guides more than 1.5 times their half-perimeter, almost all on Metal4 and
Metal5 round the SRAM strips::

    slack    placed  routed  global  detailed fanout  driver           net and layers
    endpoint u_core.lanes[3].u_lane.rotator.qd_4[11]$_DFF_P_, slack -1.37 ns
                344     345    1476    1286       5 sg13g2_buf_1     net12359 (Metal2 25, Metal3 16, Metal5 943, Metal4 302)
                348     350    1253    1108       1 sg13g2_xnor2_1   _00844_ (Metal3 21, Metal4 281, Metal5 807)

The route stage had repaired these nets on the global route, which it timed at -0.005 ns.
The repair read the wire with the platform's layer values, and ``make layer-rc``
(``scripts/layer_rc.tcl`` and ``scripts/layer_rc.py``) fitted the layer values to the
slow-corner extraction of route-6 instead (19,305 nets, median error 11.3%), in kilohm and
pF per um:

========== ========== ============ ============ ============ ============
layer      wire (um)  platform R   fitted R     platform C   fitted C
========== ========== ============ ============ ============ ============
Metal1     36,524     8.546e-03    8.006e-04    (none)       1.095e-04
Metal2     642,264    2.535e-03    1.422e-03    1.691e-04    1.533e-04
Metal3     1,103,489  1.543e-03    8.610e-04    1.828e-04    1.705e-04
Metal4     506,119    6.314e-04    7.209e-04    1.665e-04    1.712e-04
Metal5     508,758    6.841e-04    6.240e-04    8.574e-05    1.864e-04
TopMetal1  49,812     (LEF)        3.264e-04    (LEF)        1.126e-04
========== ========== ============ ============ ============ ============

Metal5 carries twice the capacitance that the repairs had allowed for, and the long
detoured nets run on it. The routed clock nets lie half on Metal3 and 29% on Metal2,
which gives 0.985 ohm per um against the platform's clock estimate of 2.486, so the tree
stage had timed the long gate and lane nets too slow, and the lane registers came out
early after routing. ``flow/common.tcl`` now sets the fitted layer values, the clock and
signal values of the routed mix, and the sign-off factor of 1.12 (slow) and 0.88 (fast)
on the capacitance.

======================================== ============ ============ ============
route stage, ``func`` at the slow corner release 1.0  route-6      route-7
======================================== ============ ============ ============
first global route, before repair        (not kept)   -4.820       -6.432
fresh global route after the repairs     -1.325       -1.846       -1.594
after the repair on that route           (none)       -0.005       +0.001
detailed route, WNS                      -5.004       -1.372       -0.094
detailed route, TNS                      -141.5       -12.8        -0.110
detailed route, hold at the fast corner  -0.360       -0.062       -0.067
route stage repair cells                 (n/a)        499          494
======================================== ============ ============ ============

The route stage of release-5 gave -0.107 ns (TNS -0.207 ns) with the ADC capture branch
split over two buffers, and the eco brought it to +0.290 ns. On route-7 the worst
endpoint is ``u_regfile.read_data[6]`` at -0.094 ns, and the same analysis still finds 69
detoured nets, now timed with their load before the detailed route (90, and one
stretched by placement, on release-5). ``make layer-rc`` on release-5's extraction gives
Metal5 1.861e-04 pF per um and the clock mix 1.038e-03 kilohm per um, within 6% of the
values in use. No corridor for north-south nets beside the SRAM strips was tried, because the
routed database came within 0.1 ns of the period without one.

Delay cells
-----------

``make hold-cells`` counts the delay cells by class and inserting stage
(``runs/hold_cells.rst``). Release 1.0 held 1,745.

SRAM inputs
~~~~~~~~~~~

The lane state SRAMs hold their data pins for 1.0 ns after the clock at the slow corner,
against 0.32 to 0.47 ns of clock-to-output in the registers that write them. On cts-6 the
lead over those registers was 0.3 ns, and 437 cells sat on lane state data pins. A lead
of 0.5 ns (cts-7) left 258 cells on all SRAM data pins, but its SRAM clock pins came
0.634 ns ahead of the latest register, over the skew limit of 0.6 ns, which counts the
SRAM clock pins too::

    MISS skew                     0.634 ns (under 0.6), earliest u_core.lanes[2].u_state.macro/A_CLK

The lead is therefore 0.5 ns from the launching registers or 0.55 ns from the latest
register, whichever is later. On cts-8 the skew is 0.565 ns. About one cell on each lane
state data pin is what the skew limit leaves.

Scan shift
~~~~~~~~~~

With the chains walking the core flops one clock net at a time (six groups a chain), the
scan data pins took 51 cells on eco-9, against 591 in release 1.0. A lock-up latch at each
step between groups was not inserted: the steps are ten, a latch with its tie cell is
larger than the one or two delay cells that such a step takes, and it would add a latch
to the structure and equivalence checks.

ADC inputs
~~~~~~~~~~

The 161 cells on the ADC inputs of eco-9 were set by ``scan`` at the fast corner, not by
``func``. In the test modes the capture registers are clocked by ``core_clk`` through the
trunk, the H-tree and the test clock mux (1.40 ns at the fast corner), and the tester's
inputs were budgeted with a 0 ns minimum from the ``core_clk`` pad. The tester drives its
inputs at 16 ns, so the budget now holds them at least 4 ns after the edge (Ingleton-RAR
interface, Ports). In ``func`` the capture registers and the sample buffers' write clocks
now hang on ``sg13g2_buf_8`` cells of their own straight after the ``adc_clk`` test clock
mux, which took their clock from 0.94 ns to 0.82 ns at the fast corner. The ADC data pins carry 51
cells on cts-8.

Reset distribution
~~~~~~~~~~~~~~~~~~

The five reset nets with more than 32 reset pins (2,077, 389, 67, 56 and 54 pins) get a
tree of 460 buffers after global placement, in place of 439 to 467 small placer buffers,
and later repairs leave them alone. ``sg13g2_buf_1`` is barred from the electrical repairs
of the route stage and the eco. No recovery or removal check failed in the eco of eco-9.

Not checked
-----------

The layer fit rests on one routed database of this design and on the kit's nominal
extraction rules scaled by 1.12 and 0.88, so the slow and fast figures stay estimates.
cts-7 was stopped before routing, so its SRAM lead was never measured after routing.

Release runs
------------

The first release run, release-4, was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 6ed255d with an empty build folder. Every stage gave the figures of
cts-8, route-7 and eco-10 line for line, and the sign-off run failed two checks::

    FAIL  electrical   25 of 37 items passed, 359 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_adc_capture_buffer/X 16 (at most 8)
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 12254, recorded as 12244 (within 0.02)
            fail wire_length_um: 3.0547e+06, recorded as 2.9386e+06 (within 5.88e+04)
    SIGNOFF FAIL ingleton_rar (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, levels, faults

The ADC capture branch drove all sixteen registers from one ``sg13g2_buf_8``, over the
kit's fanout limit of 8, and commit 82627ce splits them over two buffers. The record
still held release 1.0's figures. ``signoff run --only timing,routing,power --record`` on
release-4's database renewed them (commit d76e676), with setup +0.239 ns and hold
+0.042 ns over every mode and corner, 52,903 timed endpoints and 3.05 m of signal wire.
Its project checks were stopped after the clock check, which passed with 2.861 ns of
insertion delay and 0.565 ns of skew.

release-5 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit d76e676
with an empty build folder. The fanout check now passes, and the sign-off run failed two
other checks::

    FAIL  clocks       30 of 32 items passed, 429 s
            fail port_skew/scan/slow_1p08V_125C/core_clk: 1.3034 ns (at most 1.2), u_core.u_fe_ctrl.fe_ctrl[2]$_DFFE_PN0P_/CLK at 3.932, mean 2.628; 3 of 36 port registers over
            fail port_skew/capture/slow_1p08V_125C/core_clk: 1.3034 ns (at most 1.2), u_core.u_fe_ctrl.fe_ctrl[2]$_DFFE_PN0P_/CLK at 3.932, mean 2.628; 3 of 36 port registers over
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL ingleton_rar (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, levels, faults

The three ADC branch buffers load the ``adc_clk`` test clock mux's output with 0.22 pF
against 0.15 pF in release-4, and its edge at the slow corner grew from 0.47 to 0.71 ns.
The eco's rule for slow clock edges then put a buffer in front of the ``fe_ctrl``
registers, whose clock in ``scan`` arrives 0.35 ns later than in release-4 (4.156 ns
against 3.803 ns with the eco parasitics). The fix, one buffer after the mux that feeds
the branches and the tree's root, was not run in this session, so release 1.1 is not
signed off and the item stands in ``signoff/pending``. The record failed on the excepted
endpoints (12,318 against 12,254), and ``signoff run --only timing,routing,power,placement
--record`` renewed it from release-5's database after the run.

release-5's other figures:

=================================== ==================================================
figure                              release-5
=================================== ==================================================
setup, every mode and corner        +0.290 ns (``func`` and ``bist``, slow)
hold, every mode and corner         +0.049 ns (``bist``, fast)
``capture``, setup and hold         +12.520 ns, +0.109 ns (slow) and +0.067 ns (fast)
route stage before the eco          -0.107 ns, TNS -0.207 ns
delay cells (``make hold-cells``)   669, 10,890 um2
insertion delay and skew            2.861 ns, 0.565 ns (``make check-clock``)
power and IR drop                   49.32 mW, 0.292% (3.498 mV)
cells                               34,925 logic cells, 44,161 synthesized cells
LVS, DRC, gatesim, crossings        28 of 28, no marker, 24 of 24, 18 of 18
mutants and coverage                28 of 30 and 18 of 20, 99.3% and 98.8%
=================================== ==================================================

The project checks of ``make signoff`` passed on release-5's database: the floorplan and
chain checks, the clock check (2.861 ns, 0.565 ns), the scan shift on the final netlist,
the reset check on the RTL and the final netlist (23,679 cycles, no unknown control
output) and supply electromigration (24.9% of the LEF limit at worst, on the VSS Metal1
rails, at 1.25 times the peak load). The hand-off reports were built, and the BIST log
gives 0x80000000 and 0x80000152 after 5,127 cycles. ``make`` exited with 2, because of the
sign-off verdict.

The kit's extra DRC rules were not run on release-5. A whole run with them takes over an
hour on this die, and it would not have ended before the session's work had to land.

ADC branch buffer
-----------------

Commit e5aa436 hangs the three ADC branch buffers on one ``sg13g2_buf_16`` placed at the
test clock mux, so the mux drives that buffer and the root of the ``adc_clk`` tree over a
short wire, and the 600 to 800 um of branch wire to the west edge is on the buf_16. cts-9,
route-8 and eco-11 ran on that commit from release-5's stitched database, which the change
does not reach. The clock arrival in ``scan`` at the slow corner, with the flow's own
parasitics at each stage:

================================== =========== =========== =========== ===========
registers                          release-5   cts-9       route-8     eco-11
================================== =========== =========== =========== ===========
``fe_ctrl[2]``                     4.156       3.394       3.468       3.596
sample capture (``write_data``)    3.077       2.754       2.729       2.716
================================== =========== =========== =========== ===========

release-5's column is its eco database, and cts-9's figures use placement parasitics. The
capture registers moved earlier as well, because the buf_16 drives the branch wire with a
faster edge than the mux did. That eases the hold on the ADC inputs in ``func``, which
took 38 delay cells in release-6 against 44, and costs as much setup margin, of which
there are hundreds of nanoseconds. The eco's slow-edge rule
still puts one buffer in front of ``fe_ctrl[2:0]`` (0.13 ns). On release-6's database
with sign-off's parasitics the ADC inputs keep 393.92 ns of setup margin at the slow
corner, so a sample must be valid from 2.75 ns before the edge, and 0.16 ns of hold at the
fast corner, against 0.19 ns in release-5 (``report_checks`` from the ``adc_i`` and
``adc_q`` ports in ``func``).

``signoff run --only timing,routing,power,placement --record`` on eco-11's final database
gave::

    port_skew/scan/slow_1p08V_125C/core_clk 0.76816 ns (at most 1.2), u_core.u_fe_ctrl.fe_ctrl[2]$_DFFE_PN0P_/CLK at 3.397, mean 2.629; 0 of 36 port registers over
    fail pending/port_skew/*: nothing fails under the pending row ingleton_rar:clocks:port_skew/*: remove the row

The pending row was removed, and the record was renewed from this run: setup +0.109 ns
(``func`` and ``bist``, slow), hold +0.040 ns (``bist``, fast), 52,931 timed and 12,310
excepted endpoints, 3.067 m of signal wire and 49.43 mW. Setup is 0.18 ns less than in
release-5. The worst path runs from the register file's ``tstep[1]`` to lane 1's
``timing_sum[8]``, where the register drives 0.29 pF at a 1.79 ns edge and an
``sg13g2_inv_1`` after it 0.17 pF at 1.23 ns, both left so by the eco's repairs.

Release 1.1 release run
-----------------------

release-6 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 67e4784
with an empty build folder, beside the locked limits, with no stage run by hand. Every
stage gave the figures of cts-9, route-8 and eco-11 line for line, and the sign-off run
ended::

    PASS  drc          3 of 3 items passed, 932 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ingleton_rar: 31 passed; not applicable: frozen, levels, faults

``make`` ended without an error. The project checks passed on its database: the
floorplan and chain checks (54.4% utilization, chains of 2,580 and 2,580 flops), the
clock check (2.861 ns of insertion delay, 0.564 ns of skew), the scan shift on the final
netlist (0 mismatches in each chain), the reset check on the RTL and the final netlist
(23,679 cycles, no unknown control output) and supply electromigration at 1.25 times the
peak load (23.4% of the LEF limit at worst, on the VDD Metal1 rails). The BIST log gives
0x80000000 and 0x80000152 after 5,127 cycles.

=================================== ================================ ====================================
figure                              release-5                        release-6
=================================== ================================ ====================================
setup, every mode and corner        +0.290 ns                        +0.109 ns (``func``, ``bist``, slow)
hold, every mode and corner         +0.049 ns                        +0.040 ns (``bist``, fast)
``capture``, setup                  +12.520 ns                       +12.912 ns
``capture``, hold (slow, fast)      +0.109 ns, +0.067 ns             +0.190 ns, +0.052 ns
port skew, ``scan`` and ``capture`` 1.303 ns                         0.768 ns
route stage before the eco          -0.107 ns, TNS -0.207 ns         -0.296 ns, TNS -0.296 ns
delay cells (``make hold-cells``)   669, 10,890 um2                  692, 11,296 um2
insertion delay and skew            2.861 ns, 0.565 ns               2.861 ns, 0.564 ns
power and IR drop                   49.32 mW, 0.292%                 49.43 mW, 0.294% (3.527 mV)
supply EM, worst                    24.9% (VSS Metal1)               23.4% (VDD Metal1)
LVS, DRC, gatesim, crossings        28/28, no marker, 24/24, 18/18   28/28, no marker, 24/24, 18/18
mutants and coverage                28/30, 18/20, 99.3%, 98.8%       28/30, 18/20, 99.3%, 98.8%
=================================== ================================ ====================================

The kit's extra DRC rules ran in whole-1, a whole ``signoff run`` without ``--release``
on eco-11's final database, whose DEF equals release-6's byte for byte and whose GDS
KLayout's layout comparison finds identical to release-6's::

    PASS  drc          3 of 3 items passed, 4290 s
            deck ran 863 KLayout rules, density

whole-1 ran on a clone of commit e5aa436, whose pending list still held the port skew row,
so its verdict was SIGNOFF FAIL on that row alone ("nothing fails under the pending row"),
with every other check passed, the record included.
