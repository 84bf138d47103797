ECO 1
=====

ECO 1 adds the lock timeout interrupt (``IRQ_STATUS`` and ``IRQ_MASK`` bit 5) and reads
``ID`` 0x52415202, as a metal-only change on release 1.2's spare cells. Its RTL, bench
and document changes are the patches in ``eco/``, which ``make eco1-source`` applies to a
copy in ``build/eco1/src``. The scripts below run on release 1.2's final database. The
patch now routes in Metal1 to Metal3 with Via3 and every layer above it unchanged, and
``[frozen]`` passes, but setup misses by 1.335 ns at best (eco1-e), so the ECO is not
signed off (Attempts, below).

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
the spare types alone.

Nets wired on Via3 or above (5,121 of release 1.2's signal nets, ``eco1_map.py upper``)
are kept out of the cuts, since a metal-only change can't route them again. Two can't be
avoided:

- ``net11034``, the old D net of ``irq``, a two-pin net on Metal4, Metal5 and
  TopMetal1. The mapper reads it in the form ``irq_d = old | (mask5 & status5)``
  (``nand2(nand2(mask5, status5), inv(old))``), and then moves the change to the input
  of the gate that drives that net alone: pin A of the ``nand4`` ``_58792_`` leaves
  ``_20867_`` for ``inv(nand2(nand2(mask5, status5), _20867_))``, the same three gates.
  ``net11034``, its buffer and the D pin of ``irq`` keep their wiring, and Yosys ``sat``
  proves ``irq``'s next state equal to the reference (the rehoming step of the mapper).
- ``u_core.request_data[5]``, which the new ``IRQ_STATUS`` and ``IRQ_MASK`` bits read.
  It is the SPI slave's register, and every net that carries it or its complement is
  wired on Metal4, so the route adds a branch to it on Metal1 to Metal3 (below).

The cuts also keep out of the nets whose driver has under 1.5 ns of setup slack in
release 1.2 (``scripts/eco1_slow_nets.tcl``: func at the slow corner, on the extraction
of its eco stage; 6,869 nets), since a patch gate in a spare cluster 100 to 300 um
away adds that much to every path through such a net. eco1-a to eco1-d had no such
list, and eco1-e took only the nets of the sign-off reports' worst paths.

With the Via3 nets alone avoided, the patch on release 1.2's database was 24 gates (8 ``inv``, 7 ``nand2``, 4 ``nor2``,
3 ``oai21``, one ``aoi21`` and one ``mux2``) and three flops, against 21 gates with
nothing avoided. The spliced netlist equals the reference at every register, output and macro pin
on 16,384 fresh vectors, and the seven patched next states are proved. With one gate
inverted both the simulation and the proof fail (``make eco1-map-bad``).

Spares
------

``make eco1-route`` runs ``scripts/eco1_patch_route.sh``, which takes the spares
(``flow/eco1_patch.tcl``) and routes the patch (``flow/eco1_route.tcl``), in up to
three attempts. The patch stage passes over:

- spares whose tie nets or scan link nets are wired on Metal4 or above (67 on release
  1.2's database);
- spare gates whose open output pin has no place for a Via1 whose Metal2 landing keeps
  the spacing to a net wired on Via3 or above (37). Release 1.2 was routed with those
  pins open, so such nets run over them. The first routes of the patch failed on two
  such pins (``spare_02_nand2_1`` and ``spare_31_oai21``), which the rule now finds;
- spares at the faults of an earlier attempt, which the route stage names.

Each spare flop is the free one nearest the register it sits beside, renamed after the
RTL register, with its reset on the nearest reset tree leaf of the same root. The gates
are placed on paper first, each on the free spare nearest the mean place of its input
drivers, then in three passes each on the one nearest the mean place of every pin it
connects to, and only then rewired. Where the patch reads a base net of the smallest
drive from far away, the free ``buf_4`` nearest that driver takes the patch's loads, if
it lies within 150 um and a third of the way.

Metal-only route
----------------

``flow/eco1_route.tcl`` destroys the touched nets' wires, writes a DEF, and routes them
in a session of its own on Metal1 to Metal3, with every other net turned into special
wiring. The new wires are joined back into the database, and a third session fails the
stage unless every cell, every other net's wire encoding and every shape on Via3 and
above is unchanged, and the touched nets are connected, free of the router's faults, of
the checker's design-rule faults and of antenna faults.

- **Neighbours.** Where the router is left with faults against held nets that are wired
  on Metal1 to Metal3 alone, those nets join the touched nets and the next round routes
  them again too (up to four rounds). Their masks change anyway, and nets wired on Via3
  or above stay held.
- **Branch.** A touched net wired on Via3 or above that only gained pins since release
  1.2 keeps its wire: in the routing session the wire is held as a twin net's special
  wiring, and the router adds a branch from the old wire to the new pins. The first
  form branched from the old cell pin nearest the new ones, which left a Via1 beside the
  old one on that pin (a cut spacing fault on ``u_core.request_data[5]``); the branch
  now starts from the old wire's Metal2 or Metal3 segment nearest the new pins. The
  router can't be told that a net and its twin are one net, so faults between the two
  are counted apart; the checker then judges the joined net whole.
- **Attempts.** A fault at a spare's pin names that spare, and the patch is taken again
  without it, up to three attempts.

Attempts
--------

Each attempt is the patch and route above on release 1.2's final database (a rebuild
whose DEF equals release-8's byte for byte), then ``flow/finish.tcl`` on the ECO's
folder and ``signoff run signoff/ingleton_rar_eco1.toml --only`` on the groups shown. The
setup figure is the worst of every mode and corner; release 1.2's is +0.097 ns.

.. list-table::
   :header-rows: 1

   * - attempt
     - spares and placement
     - route
     - setup (worst path)
     - hold
   * - eco1-a
     - nearest free spare to the register each gate serves; 27 spares, 65 nets
     - every check passed (16.4 minutes, two rounds)
     - -5.412 ns, 374 endpoints (``read_data[0]``, through base nets that the patch
       loads from 250 to 330 um away)
     - not read
   * - eco1-b
     - nearest to the mean place of the input drivers; spares with covered outputs
       passed over; ``buf_4`` within 60 um of weak drivers
     - one Metal1 short, ``VDD`` and a patch net at ``spare_32_inv_0``
     - -2.013 ns, 187 endpoints (``irq_status[5]``)
     - +0.039 ns
   * - eco1-c
     - placed on paper and refined in three passes; ``buf_4`` within 150 um and a third
       of the way
     - one cut spacing fault on ``u_core.request_data[5]`` at the branch's old pin
     - -1.821 ns, 177 endpoints (``read_data[0]``); the scheduler's
       ``walked_centres[46]`` -0.815 ns
     - +0.039 ns
   * - eco1-d
     - as eco1-c, with the pins on the changed registers' old D nets and new D nets
       counted four times, and those gates placed first; the branch from the old wire's
       Metal3
     - every check passed, three rounds (four neighbours freed), first attempt
     - -1.664 ns, 176 endpoints (``read_data[0]``); ``walked_centres[46]`` -0.815 ns
     - +0.039 ns
   * - eco1-e
     - as eco1-d, with the 131 nets of the 20 paths under 1 ns of slack in release 1.2's
       sign-off reports kept out of the cuts (21 gates)
     - every check passed, two rounds, first attempt; ``frozen`` 15 of 15, 72 nets
       rerouted
     - -1.335 ns, 4 endpoints (``read_data[1]``, ``read_data[5]`` -0.165,
       ``read_data[0]`` -0.097, the scheduler's ``active_centres[22]`` -0.001);
       ``walked_centres[46]`` back to +0.096 ns
     - +0.039 ns
   * - eco1-f
     - the nets whose driver has under 1.5 ns of setup slack in release 1.2 (6,869, from
       an STA of every net's driver by a script that was not kept) kept out of the cuts
     - not run: the mapping took 197 gates, against 480 spare gates in all, and was
       stopped
     - -
     - -

eco1-a also passed ``equiv`` 6 of 6, ``routing`` 6 of 6, ``antenna``, ``structure``,
``crossings`` 18 of 18 and ``clocks`` 32 of 32, and failed ``frozen`` on the clock tree
alone, where the three renamed spare flops counted as removed and added; the
configuration now lists them under ``except``. The comparison that ``make eco1-upper``
runs (``scripts/gds_layers_equal.py``), run by hand on eco1-a's GDS, found
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 equal to release
1.2's GDS shape for shape, fill included, and the same comparison on Metal2 failed, as
``make eco1-upper-bad`` expects; neither make target has run on a later GDS. No hold miss has been seen, so no spare delay cell is
in use, and the route's antenna check found none, so no spare diode is either.

What limits setup
-----------------

- The register file's read and status registers take their patch from spares 100 to 300
  um away. The one cluster beside them (``spare_02``) can't hold the gates that three
  read bits, two status bits and the mask bit need, and 37 spares near and far are out
  of use with covered outputs. In eco1-e ``read_data[1]`` misses by 1.335 ns, through a
  ``nor2`` that drives 147 fF to an ``xor2`` in ``spare_24``, 300 um away.
- Cuts on release 1.2's slow nets load paths that had no slack to give: in eco1-d the
  scheduler's swap enable (``walked_centres[46]``, -0.815 ns). Keeping the reported
  worst paths' nets out (eco1-e) mended that, and keeping every net under 1.5 ns out
  (eco1-f) left the mapper no small cut.

Still open
----------

- Setup: -1.335 ns at best (eco1-e), on four endpoints. Not tried yet: a mapping that
  puts one gate on each register's late path (a ``mux2`` with a tied input, or an
  ``and`` form with the early term), spare choice by slack rather than by distance, and
  a margin between the reported paths and eco1-f's 1.5 ns.
- Not run on the ECO: its whole sign-off run (``equiv`` against the patched synthesis
  passed only on eco1-a, and ``rtl``, ``gatesim`` with the ``lock_timeout`` and BIST
  runs, DRC, LVS, power, IR and supply EM are unrun), the project's checks on its
  database, its record in ``runs/signoff.csv``, and a release run.
- ``flow/eco1_patch.tcl`` and ``flow/eco1_route.tcl`` each walk a wire's shapes in their
  own copy of the same loop.
- 12 of release 1.2's 200 spare tie nets are wired on Metal4 (67 spares held on release
  1.2's database). A later base release could keep tie nets and spare outputs clear of
  the upper layers' nets.
