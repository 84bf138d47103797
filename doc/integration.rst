Ingleton-RAR integration notes
==============================

Ingleton-RAR is delivered as one flat level, ``ingleton_rar``, that contains its own
64-pad ring, seal ring and fill. The chip is taken as a whole die, and the views below
describe that die. Its ports and registers are given in the Ingleton-RAR interface, and
its clocks, modes and floorplan in the Ingleton-RAR specification.

Views
-----

``make`` builds every view from the committed files into ``build/flow``:

======================================= ===================================================
file                                    contents
======================================= ===================================================
``6_final.gds``                         the die with seal ring, front-end fill and metal fill
``6_final.v``                           the final netlist, with scan chains, clock tree,
                                        SRAMs and pads
``views/ingleton_rar.lef``              the abstract of the die
``views/ingleton_rar_CORNER.lib``       timing model per corner (``slow``, ``typ``, ``fast``)
``views/ingleton_rar_CORNER.spef``      extracted parasitics per corner
``views/ingleton_rar_MODE.sdc``         constraints per mode (``func``, ``scan``, ``bist``)
======================================= ===================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).
The slow and fast parasitics scale the kit's nominal extraction by 1.12 and 0.88.

Pads and supplies
-----------------

The pinout is the one of the Ingleton-RAR interface, with the pads on the sides given
there. Core VDD and VSS each have six pads (two north, two south, one east and one west),
and the I/O supplies twelve. Every core supply pad must be bonded, because the IR-drop
and electromigration figures assume all twelve. The figures are for the core alone,
with the pads' own current left out.

Timing at the board
-------------------

The port budgets of the SDC are the specification's: 270 ns of input delay on the ADC bus
and 300 ns of output delay on the front-end outputs against ``adc_clk``, and 20 ns of
input and 25 ns of output delay on SPI against ``spi_sck``. The output pads are timed
into their delay tables' range of load, and their Liberty slew limit is not held at the
board side.

Status
------

The database is not signed off. The open items, each with its figure, are the rows of
``signoff/pending``, and ``runs/runs.rst`` names the run that gave each figure.
