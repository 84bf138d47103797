Release 1.0
===========

Release 1.0 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone with
an empty build folder. The clone started at commit aaa37f0 and ran synthesis, every flow
stage and the eco. The eco's capture hold session repaired to a 0.05 ns margin there, and
its one delay cell on the ``spi_mosi`` path took ``func`` setup to -0.079 ns::

    capture hold fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.051 ns
    eco func slow: setup wns -0.079 ns, tns -0.079 ns, hold wns 0.144 ns, tns 0.000 ns

This run, release-3, was stopped before its sign-off run. Commit f157c37 repairs only negative slack in
that session, because it cannot time the half-cycle ``func`` path that its cells lengthen.
The clone was brought to commit 77368ff, and ``make signoff`` repeated the stages whose
inputs had changed, from the eco on. Every stage before it is content-stamped and was
built from the same files. The flow gave release-2's figures at every stage::

    route func slow: setup wns -5.004 ns, tns -141.532 ns, hold wns -0.360 ns, tns -2.442 ns
    capturehold start fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.045 ns
    capture hold fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.045 ns
    eco func slow: setup wns 0.111 ns, tns 0.000 ns, hold wns 0.144 ns, tns 0.000 ns
    eco capture fast: setup wns 19.431 ns, tns 0.000 ns, hold wns 0.050 ns, tns 0.000 ns

Scan capture
------------

The mode ``capture`` times the scan capture cycle at 40 ns with the functional D paths
between the former clock domains as ordinary paths. Its figures before and after repair:

============================== ============ ============ ============ ============
database                       setup, slow  setup, fast  hold, slow   hold, fast
============================== ============ ============ ============ ============
release-2, whole sign-off      +13.183      +19.356      +0.144       +0.043
cts, session start (estimate)  +12.769      +18.983      +0.100       +0.100
cts, after (0 cells)           +12.769      +18.983      +0.100       +0.100
eco, session start             +13.184      +19.431      +0.144       +0.045
eco, after (0 cells)           +13.184      +19.431      +0.144       +0.045
release 1.0, whole sign-off    +13.183      +19.356      +0.144       +0.043
============================== ============ ============ ============ ============

On release-2 the path from ``fe_ctrl_core[5]`` into ``u_fe_ctrl.fe_ctrl[5]`` held
+0.10 ns at the fast corner in ``capture``. Its capture clock passes the ``adc_clk`` test
clock mux and arrives 0.35 ns after the launch clock, which the data path of one mux
covers. No capture path missed hold, so neither session inserted a cell.

Sign-off
--------

``signoff run signoff/ingleton_rar.toml -j 8 --out build/signoff/full --release`` judged
the database in all four modes and three corners. A release run leaves the kit's extra DRC
rules out at this size, and they last ran, with no marker, in release-2 on the same pad
straps. The record check compares the figures with ``signoff.csv``. A run with both
``--release`` and ``--record`` is refused (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so the timing figures that the capture
mode adds (52,813 timed endpoints, 24 exceptions) were recorded first by ``signoff run
--only timing --record`` on the same database, at commit 77368ff::

    PASS  slack        78 of 78 items passed, 230 s
    PASS  crossings    18 of 18 items passed, 100 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1152 s
    PASS  lvs          28 of 28 items passed, 1369 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ingleton_rar: 30 passed; not applicable: lock, frozen, levels, faults

============================== ===============================================
figure                         release 1.0
============================== ===============================================
setup, hold (worst mode)       +0.111 ns, +0.041 ns (``bist``, fast)
capture setup, hold            +13.183 ns (slow), +0.043 ns (fast)
logic cells                    34,925
die                            5,175,200 um2 (limit 5,175,300)
throughput                     256 hypotheses per block (limit 256)
power, IR drop                 49.70 mW, 0.263% (3.151 mV)
clock slew, port skew          90.31 ps, 0.824 ns
mutants                        28 of 30, 18 of 20
coverage                       99.3% of lines, 98.8% of branches
============================== ===============================================

``lock`` is not applicable in a clone that stands alone. The DRC run counts no marker and
leaves 821 markers where a bond pad meets its I/O cell inside the kit's cells, which it
does not judge.

Project checks
--------------

``make signoff`` then ran the project's checks on the release database. The floorplan,
chain and clock checks passed (insertion 2.895 ns, skew 0.444 ns, 11 trunk nets with the
wide rule), the scan shift passed through both chains of the final netlist (``SCAN
PASS``), the four-state reset check passed on the RTL and the final netlist (``XCHECK
PASS``), and supply electromigration passed at 1.25 times the peak load (``supply em:
PASS``). The IR and electromigration reports were written::

    ir report: 3.151 mV (0.263%) on VDD at 49.7 mW, written to build/flow/views/ingleton_rar_ir.rpt

The BIST log summary failed (``bist log: FAIL, ... holds more than one BIST result``),
because the script took the bist run's two printed results, the fault-free march and the
one with planted faults, for a duplicate. The script now accepts one of each. Run by hand
on the release database after the fix (commit after 77368ff), it wrote::

    BIST register 0x80000000 of the fault-free march, as read back by the bench, after 5127 core_clk cycles
    BIST register 0x80000152 with the planted faults, as read back by the bench, after 5127 core_clk cycles

So ``make signoff`` at commit 77368ff ended with an error in the hand-off step, after the
sign-off run and every project check had passed.

Hold cells
----------

``make hold-cells`` on the release database counts 1,745 delay cells (28,248 um2), as in
release-2, because neither capture session inserted a cell. The classes and the trial that
cut them are in ``hold_cells.rst``::

    total    1158/18668   483/7887   91/1486   10/163   0/0   3/44   0/0   0/0   0/0   1745   28248
    PASS 1745 delay cells classified
