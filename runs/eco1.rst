ECO 1
=====

ECO 1 adds the lock timeout interrupt (``IRQ_STATUS`` and ``IRQ_MASK`` bit 5) and reads
``ID`` 0x52415202, as a metal-only change on release 1.2's spare cells. Its RTL, bench
and document changes are the patches in ``eco/``, which ``make eco1-source`` applies to a
copy in ``build/eco1/src``. The scripts below run on release 1.2's final database. The
ECO has not yet been routed in full, nor signed off.

Patch and bench
---------------

The scheduler registers its own expiry decision (a dwell start, the lock held, the expiry
condition true and no message complete) as ``lock_timeout_pulse`` on the core reset, and
the register file takes it as bit 5 of ``IRQ_STATUS``, with bit 5 of ``IRQ_MASK``. The
patched design has three flops and 13 gates more than release 1.2 in Yosys's count.

The sign-off bench allows twelve runs, so the patched bench runs ``lock`` and then
``lock_timeout`` in one simulation (``+test=lock +then=lock_timeout``), with a reset
between them. ``make eco1-bench`` runs the sign-off design and bench checks under the
ECO's own configuration, ``signoff/ingleton_rar_eco1.toml``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 51 s

The ``lock_timeout`` part checks at the ports an expiry (bit 5 alone, ``irq`` with the
mask set and not without it), locks ended by messages (bit 2 alone), a write 1 to clear
and a clear placed in the cycle in which a new expiry reaches ``IRQ_STATUS`` (the bit
stays set), a core reset during a lock with bit 5 pending (``IRQ_STATUS`` reads 0 and
``irq`` stays low), an SPI read after that reset, and ``ID``. On release 1.2's RTL the
run fails on ``ID``, the mask bit, the missing interrupt and the status bit.

Two cases are not reached exactly. A message can't complete on a dwell start, because
a dwell starts only while the sample reader is idle and slot 36 completes inside a
block, so the run checks a message still summed across the expiring dwell start
instead. For the same reason no run at the ports tells the patch from one without its
``~message_complete`` term. The SPI read after the core reset comes 133 cycles after
the reset ends, the first frame at 20 MHz. The mutants and coverage of the patched
design, run once, were 28 of 30 and 18 of 20 caught, 99.34% of lines and 98.84% of
branches.

Mapping
-------

``make eco1-synth`` synthesizes the patched copy with the project's synthesis, which
gives the reference netlist. ``make eco1-map`` (``scripts/eco1_map.py``) compares it
with release 1.2's final netlist at the registers, by simulating both netlists'
next-state logic on the same vectors. Three registers are new
(``lock_timeout_pulse``, ``irq_status[5]``, ``irq_mask[5]``) and four have a new next
state (``irq``, ``read_data[0]``, ``read_data[1]``, ``read_data[5]``). Each new cone is
cut at base nets with equal or complementary signatures, each changed register is
tried in forms such as the old D net ORed with a term, and the rest is mapped by ABC on
the spare types alone. On eco-12's database this gave 21 gates (6 ``inv``, 5 ``nand2``,
4 ``nor2``, 2 ``aoi21``, 2 ``oai21``, one ``mux2`` and one ``xor2``) and three flops.
The spliced netlist equalled the reference at every register, output and macro pin on
16,384 fresh vectors, and Yosys ``sat`` proved the seven patched next states. With one
gate inverted both the simulation and the proof failed (``make eco1-map-bad``).

``make eco1-patch`` (``flow/eco1_patch.tcl``) takes for each flop the nearest free spare
flop to the register it sits beside, renames it and its output net after the RTL
register, moves its data and reset off the ties (onto the nearest reset tree leaf of the
same root with fewer than eight loads), and then takes the nearest free spare gate to
each served register. On eco-12's database it used 24 spares (up to 240 um from their
registers) and touched 60 nets, 22 of them tie nets that the spares leave.

Metal-only route
----------------

``make eco1-route`` (``flow/eco1_route.tcl``) destroys the touched nets' wires, writes
a DEF, and routes them in a session of its own on Metal1 to Metal3, with every other
net turned into special wiring. The new wires are joined back into the database, and a
third session fails the stage unless every cell, every other net's wire encoding and
every shape on Via3 and above is unchanged, and the touched nets are connected, free of
the router's design-rule faults and of antenna faults. On 16 nets of release 1.1 it
routed with no marker in 2.9 minutes, and a removed neighbour wire, a cut touched net,
a Metal4 stub and a Metal2 short each failed it.

The stage refuses a touched net that is already wired on Via3 or above, since routing
it again would change those masks. 5,129 of the 45,657 signal nets of eco-12's database
are wired so (``eco1_map.py upper``). The first patch touched six of them: four cut
nets (``_18341_``, ``_22440_``, ``_22973_``, ``_24898_``), ``u_core.request_data[5]``
and ``net11034``, the old D net of ``irq``, a two-pin net on Metal4, Metal5 and
TopMetal1 that the D pin must leave. 12 of the 200 spare tie nets are also wired on
Metal4.

In the second attempt the mapper kept those nets out of its cuts (``--avoid``), which
took 31 gates (13 ``nand2``, 8 ``inv``, 4 ``oai21``, 3 ``aoi21``, 2 ``nor2``, one
``mux2``) in place of 21, and ``make eco1-patch`` passed over the spares whose tie
nets, scan link nets or reset leaves are wired on Metal4. On eco-12's database that
held back 66 spares, and the patch took 34 spares and touched 88 nets. Two nets can't be
avoided, and the mapper lists them as mask risks:

- ``u_core.request_data[5]``, which the new ``IRQ_STATUS`` and ``IRQ_MASK`` bits read.
  Every net that carries it or its complement is wired on Metal4, so the new loads need
  a branch added on Metal1 to Metal3 to a net whose upper wiring stays.
- ``net11034``, which ``irq``'s D pin leaves. Its single-load chain back to a ``nand4``
  allows the patch to be put on that gate's input instead, which leaves the net and the
  D pin as they are (proved for ``irq``), but ``flow/eco1_patch.tcl`` moves only
  register D pins so far.

The first route try on the second patch refused three nets, these two and the scan
link net of a spare flop that the patch had taken, and ``make eco1-patch`` now passes
over such flops.

Still open
----------

- The route of the patch, the hold repair with the spare delay cells, antenna repair
  with the spare diodes, metal fill on the changed layers and the ECO's sign-off run
  have not been run.
- A branch added on Metal1 to Metal3 to a net that keeps its upper wiring
  (``u_core.request_data[5]``), and a patch on a gate input rather than a register's D
  pin (``irq``), are not written.
- 12 of release 1.2's 200 spare tie nets are wired on Metal4. A later base release
  could keep the tie nets below Metal4.
