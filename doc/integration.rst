Ingleton-RAR integration notes
==============================

Ingleton-RAR is delivered as one flat level, ``ingleton_rar``, that contains its own
64-pad ring, seal ring and fill. The chip is taken as a whole die, and the views below
describe that die. Its ports and registers are given in the Ingleton-RAR interface, and
its clocks, modes and floorplan in the Ingleton-RAR specification.

Hand-off
--------

``make`` builds every item from the committed files into ``build/flow``. The reports
and the BIST log are taken from the whole sign-off run in ``build/signoff/full``, which
``make`` starts when it is missing.

============================================ ==============================================
file                                         contents
============================================ ==============================================
``6_final.gds``                              the die with seal ring, front-end fill and
                                             metal fill
``6_final.v``                                the final netlist, with scan chains, clock
                                             tree, SRAMs and pads
``views/pinout.rst``                         the Ingleton-RAR pinout table, also committed
                                             as ``doc/pinout.rst``
``views/ingleton_rar.lef``                   the abstract of the die
``views/ingleton_rar_CORNER.lib``            timing model per corner (``slow``, ``typ``,
                                             ``fast``)
``views/ingleton_rar_CORNER.spef``           extracted parasitics per corner
``views/ingleton_rar_MODE.sdc``              constraints per mode (``func``, ``scan``,
                                             ``capture``, ``bist``)
``views/ingleton_rar_ir.rpt``                static IR drop per rail at the peak load
``views/ingleton_rar_em.rpt``                supply current density per layer and via
                                             class at 1.25 times the peak load
``views/ingleton_rar_bist.log``              the memory BIST simulation on the final
                                             netlist, with its result
============================================ ==============================================

Corners
-------

================= ======= ====== =====================================================
corner            supply  temp.  parasitics
================= ======= ====== =====================================================
slow              1.08 V  125 C  kit's nominal extraction, capacitance scaled by 1.12
typical           1.20 V  25 C   kit's nominal extraction
fast              1.32 V  -40 C  kit's nominal extraction, capacitance scaled by 0.88
================= ======= ====== =====================================================

The kit provides one nominal set of extraction rules, so the slow and fast parasitics are
an estimate made by scaling, not an extraction at those corners. Every timing figure at
the slow and fast corners rests on that estimate. The SRAMs are timed from the kit's
Liberty views at each corner.

Pads and supplies
-----------------

The Ingleton-RAR pinout table lists every pad in order around the ring with its cell,
net and position. Core VDD and VSS each have six pads (two north, two south, one east
and one west), and the I/O supplies twelve. All twelve core supply pads must be bonded,
because the IR-drop and electromigration figures assume current through every one of
them. The figures are for the core alone, with the pads' own current left out.

Board load and pad drives
-------------------------

Every output is timed into 5 pF and every input as driven by a ``sg13g2_buf_4``. The
Ingleton-RAR interface (Ports) gives the origin of the load and the pad drive of each
output: 16 mA for ``spi_miso`` and ``scan_out``, 4 mA for ``fe_ctrl``, ``fe_status``
and ``irq``. A board that places more than 5 pF on an output must be timed again with
the Liberty view, whose output pads are characterized into 10 pF (4 mA) and 15 pF
(16 mA).

Reset and modes
---------------

``test_mode`` selects the mode and may change only while ``rst_n`` is asserted. The
receiver starts in ``func`` (``test_mode`` 00, ``scan_en`` 0) when ``rst_n`` is
released with ``core_clk`` and ``adc_clk`` running. ``rst_n`` clears every register as
soon as it is asserted, and its release reaches each clock domain through a two-stage
synchronizer. The core then clears its SRAMs in 512 cycles before the first block is
accepted.

Memory BIST runs as follows:

#. Assert ``rst_n``, set ``test_mode`` to 10 and keep ``core_clk`` running.
#. Release ``rst_n``. The BIST controller starts March C- on all ten SRAMs in
   parallel at the ``core_clk`` rate.
#. Wait for ``irq`` to rise, 5,127 ``core_clk`` cycles later in the bench's ``bist``
   run, one cycle after the BIST is done.
#. Read ``BIST`` (address 0x0014) over SPI. Bit 31 is done, and bits 9:0 hold one fail
   bit per SRAM in the order that the interface gives. 0x80000000 is a pass.

Registers other than ``METRIC`` and ``MESSAGE_BUFFER`` stay readable during the BIST.

Scan test uses ``test_mode`` 01. The chains are two, with 2,842 and 2,841 flip-flops
(the 80 spare flip-flops among them), from
``scan_in[0]`` to ``scan_out[0]`` and from ``scan_in[1]`` to ``scan_out[1]``. Shift
runs with ``scan_en`` at 1 and capture with ``scan_en`` at 0, both at 25 MHz on
``core_clk``, with inputs driven 16 ns after the rising edge and held at least 4 ns after
it, and outputs strobed 16 ns before the next one. ``adc_clk`` and ``spi_sck`` are replaced by ``core_clk`` inside the
chip and may stay idle. ``rst_n`` reaches every register's reset pin directly in this
mode, so it must be held high during shift and capture, and changed only while
``core_clk`` is stopped.

Spare cells
-----------

The base layers hold 40 spare clusters for changes made in metal alone.
Each cluster holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``,
two scan flip-flops and two ``sg13g2_antennanp``, with four ``sg13g2_tielo`` and one
``sg13g2_tiehi``. The instances are named ``spare_NN_ROLE``, with the roles ``inv_0``,
``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi21``, ``oai21``,
``xor2``, ``xnor2``, ``mux2``, ``buf_4``, ``delay``, ``flop_0``, ``flop_1``,
``diode_0``, ``diode_1`` and ``tielo_N`` or ``tiehi_0``. Their tie nets are
``spare_NN_tielo_net_N`` and ``spare_NN_tiehi_net_0``.

A spare gate is kept from every repair, with its inputs on the cluster's ``tielo`` nets
and its output open, so it is free while it carries dont_touch. A spare flip-flop is a
``sg13g2_sdfrbpq_1`` on the nearest ungated ``core_clk`` leaf, with D tied low and
RESET_B tied high. The post-route repairs resized one of them,
``spare_37_flop_1``, to ``sg13g2_sdfrbpq_2`` on release-15's database. A spare flip-flop
sits on a scan chain, so a change that takes it must keep its SCD, SCE and Q links. A tie net wired on Metal4 or above can't be freed by a change in Metal1
to Metal3 alone. ``make spares`` lists these nets, two of 200 on release-15's
database (``spare_01_tielo_net_3`` and ``spare_01_tielo_net_2``), and it checks the
clusters on the final database and prints this list. The sites below are the clusters'
mean cell positions on release-15's database, and "beside" means within 60 um of one of the unit's flip-flops.

========== ======== ======== ========== ===========================
cluster    x (um)   y (um)   region     beside
========== ======== ======== ========== ===========================
spare_00   1727.0   731.3    southeast  register file and scheduler
spare_01   1152.8   761.3    southwest  register file and scheduler
spare_02   1585.3   1009.8   southeast  register file
spare_03   1605.9   1452.9   northeast  scheduler
spare_04   1664.0   868.5    southeast  register file and scheduler
spare_05   1508.3   1872.6   northeast
spare_06   2003.9   1872.0   northeast
spare_07   1567.8   364.4    southeast
spare_08   2003.7   363.7    southeast
spare_09   2004.2   1595.3   northeast
spare_10   356.8    523.2    southwest
spare_11   2003.7   1316.3   northeast  scheduler
spare_12   1250.1   1872.6   northeast
spare_13   485.0    1757.5   northwest
spare_14   540.4    450.3    southwest
spare_15   1005.3   1769.9   northwest
spare_16   541.3    1124.0   northwest
spare_17   1082.3   1206.5   northwest
spare_18   923.7    452.6    southwest
spare_19   845.1    1391.2   northwest
spare_20   680.2    833.7    southwest
spare_21   426.2    1410.3   northwest
spare_22   1887.3   990.4    southeast  scheduler
spare_23   1244.5   1447.2   northeast
spare_24   1084.9   991.7    southwest  register file and scheduler
spare_25   444.0    832.5    southwest
spare_26   1143.3   450.2    southwest  register file
spare_27   1824.4   1372.0   northeast  scheduler
spare_28   1886.3   591.2    southeast  scheduler
spare_29   1326.7   1008.7   southeast  register file and scheduler
spare_30   1420.0   709.8    southeast  register file
spare_31   743.8    1751.9   northwest
spare_32   1045.6   1387.8   northwest
spare_33   1764.4   1530.4   northeast  scheduler
spare_34   1424.4   1451.5   northeast  scheduler
spare_35   883.9    1131.1   northwest
spare_36   623.7    1408.9   northwest
spare_37   745.4    430.2    southwest
spare_38   1923.5   790.2    southeast  scheduler
spare_39   901.5    867.7    southwest
========== ======== ======== ========== ===========================

Peak load
---------

The peak load is the sustained search of the bench's ``workload`` run, with every lane
busy and both combiners writing, over the window that the run marks. The whole sign-off
run takes the power over that window from the final netlist and its parasitics, and the
IR and electromigration reports follow from it. The IR report names the window and the
power. The electromigration report scales the currents to 1.25 times that power, as the
Ingleton-RAR specification asks.

Status
------

The README states the release, the verdict of its sign-off run and what stays open, each
item with its figure, and ``runs/runs.rst`` names the run that gave each figure.
``signoff/pending`` lists the sign-off checks left open, and is empty for release 1.4,
whose sign-off runs pass (release-15 and release-16).
