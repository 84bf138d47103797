Hand-off reports (release-2)
============================

Besides the GDS, LEF, Liberty, SPEF, netlist and SDC, the hand-off views hold the pinout
table, the IR drop and supply electromigration reports at the peak load and the BIST log
of the final netlist. ``make pinout`` writes the table from the final database alone.
``make handoff-reports`` writes the other three from the whole sign-off run
(``build/signoff/full``) and repeats no analysis. The excerpts below come from release-2
(commit 261b3a0), from its final database and its whole sign-off run, and will be renewed
by the release run. Release 1.0 rebuilt the same database, and its reports give the
same IR drop (3.151 mV, 0.263%) and the same worst electromigration share (56.80% of the
derated limit on VDD Metal1); its BIST log holds the fault-free and the planted-fault
results (``release10.rst``).

Pinout
------

The pinout check passed on release-2's database, and ``doc/pinout.rst`` is the table it
wrote::

    pinout check: PASS, 64 pads, 40 signal, 12 I/O supply

============ ===== ==== ===== ==== =====
cell         north east south west total
============ ===== ==== ===== ==== =====
input        2     0    8     17   27
4 mA output  0     9    1     0    10
16 mA output 0     0    3     0    3
core VDD     2     1    2     1    6
core VSS     2     1    2     1    6
I/O VDD      2     2    2     0    6
I/O VSS      2     2    2     0    6
all          10    15   20    19   64
============ ===== ==== ===== ==== =====

``make pinout-bad`` moves the ``irq`` pad to the north row in memory, and the check
refuses it::

    MISS irq is on the north side, expected south
    pinout check: FAIL, 1 miss

IR drop
-------

``ingleton_rar_ir.rpt`` takes the drop at the power of the bench's peak-load window. The
limit of 1.6% at this power is the specification's 2% at 1.25 times the power::

    power window    4633946 to 5145947 ns of the bench, 512001 ns
    power           49.701 mW
    static IR drop  3.151 mV, 0.263% of the supply on VDD, limit 1.6% at this power
    VDD   default      1.20      49.7     3.151    0.263       1.91  clock_trunk_6_buffer/VDD Metal1 (1179.12, 1092.93), and 3 more pins at the same voltage
    VSS   default      0.00      49.7     2.853    0.238       1.80  FILLER_227_1000/VSS Metal1 (820.80, 1202.04), and 16 more pins at the same voltage

The worst pins are those of the voltage files, which hold only cell supply pins. Their
drops agree with the worst drops of the IR logs. ``make ir-report-bad`` removes
``ir_drop_mv`` from a copy of ``report.json``, and the report refuses it::

    ir report: FAIL, build/ir_report_bad/report.json lacks ir_drop_mv

Supply electromigration
-----------------------

``ingleton_rar_em.rpt`` gives the worst segment of each rail, layer and via class at 1.25
times the peak-load power, with the share of 42% of the LEF DC limit that it uses. The
Metal1 rails are the worst on both rails, and the via classes (one per cut layer) stay
under 10% of the limit::

    rail  layer      kind        mA        size  limit mA  share %  worst segment
    VDD   Metal1     wire     0.105   0.44 um       0.185    56.80  (1149.78, 1092.42)-(1152.02, 1092.42) special wire
    VDD   TopVia2    via      1.514   4.00 cuts    16.800     9.01  (2042.96, 845.20)-(2042.82, 845.20) via
    VSS   Metal1     wire     0.122   0.44 um       0.185    65.90  (1169.24, 1345.68)-(1169.50, 1345.68) special wire
    VSS   TopMetal1  wire     2.971   4.40 um      27.720    10.72  (1487.92, 318.00)-(1487.92, 333.20) special wire

A share of 56.80% is the 23.86% of the full LEF limit that ``make supply-em`` prints.

BIST
----

``ingleton_rar_bist.log`` is the seed-1 bist run of the final netlist, and
``ingleton_rar_bist.txt`` its summary::

    BIST register not printed in this log, and the bist test passes only when it reads 0x80000000
    BIST length 5379 core_clk cycles from time zero to done at 44824 ns, 8.333 ns a cycle

release-2's bench prints ``BIST done at 44824 ns`` and neither the register nor the
reset release, so the length counts from time zero and includes the start-up before
``rst_n`` rises. The summary takes the register and the cycle count from the bench's
``BIST result`` line once the bench prints it. ``make bist-log-bad`` removes the
``BENCH PASS`` line from a copy of the log, and the summary refuses it::

    bist log: FAIL, build/bist_log_bad/gatesim/run.test=bist.seed1.log lacks BENCH PASS

Not checked
-----------

``make supply-em-bad`` failed on release-2's run for the wrong reason. Its case rows came
from the first routed run, and release-2's grid has no Via1 near (324.07, 343.98), so the
check stopped with ``no Via1 via near (324.065, 343.98)`` before it reached the overloaded
stack. The case is now cut from the run's own currents by ``tests/cases/em_overload.py``,
which raises the VDD Via1 stack of the most current a hundredfold. On release-2 the check
then refuses it with ``MISS VDD Via1 94.57% 4.161 mA over 11.00 cuts at (694.35,
1787.94)``, as intended. The pinout check judges the sides of every port and the core supply pads,
but not the order of the pads along a side.
