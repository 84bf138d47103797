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

Scan test uses ``test_mode`` 01. The chains are two, with 2,580 flip-flops each, from
``scan_in[0]`` to ``scan_out[0]`` and from ``scan_in[1]`` to ``scan_out[1]``. Shift
runs with ``scan_en`` at 1 and capture with ``scan_en`` at 0, both at 25 MHz on
``core_clk``, with inputs driven 16 ns after the rising edge and held at least 4 ns after
it, and outputs strobed 16 ns before the next one. ``adc_clk`` and ``spi_sck`` are replaced by ``core_clk`` inside the
chip and may stay idle. ``rst_n`` reaches every register's reset pin directly in this
mode, so it must be held high during shift and capture, and changed only while
``core_clk`` is stopped.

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

The README states the release, the verdict of its sign-off run and what stays open. The
open items, each with its figure, are the rows of ``signoff/pending``, and
``runs/runs.rst`` names the run that gave each figure.
