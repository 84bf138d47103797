Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were
given only the requirements and the plan. A second reading of the plan and the
requirements added the cases S1 to S4, and a reading of the routed design's constraints,
run records and layout added L1 to L8. The plan of release 1.2 and ECO 1 was reviewed
in the same way, which added E1 to E5. Runs at the chip's ports of release 1.2 with the
lock timeout added F1 to F7, and a reading of the clock tree stage and its check added
C1 and C2. Each fault below is fixed in the specification,
and each needs the test or run in the last column. The bench runs are those of
``rar_tb``, selected by ``+test=NAME``. Where the column says "planned", the test is not
yet written or has not yet passed. The state of each run is in the runs table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - ``spi_cs_n`` rising 25 ns after the last rising edge cleared the held request
       before the core had taken it, and the toggle's return made a phantom write to
       address 0.
     - The request toggle, address and data are loaded on the last rising edge and
       cleared by ``rst_n`` alone. ``spi_cs_n`` clears only the bit counter and shift
       register.
     - ``spi``: earliest ``spi_cs_n`` rise after every write, then read-back of every
       written register.
   * - R2
     - high
     - The core saw a read request 17 to 33 ns after the edge that had to launch the
       first data bit, so the MSB of every read was stale.
     - Every read has a dummy byte after the address.
     - ``spi``: reads of each register class with all bits, the MSB included.
   * - R3
     - high
     - A 100 LSB tone drove a 13-bit I sum past 4,095, so it wrapped and the unique word
       was missed on the strongest hypothesis.
     - The rotator saturates at +-127 and the sums are 14 bits. Fifteen hard symbols
       are stored, the 16th being the current one.
     - ``fullscale``: I and Q at +-127 with a detected unique word.
   * - R4
     - high
     - After power-up or a core reset the state SRAMs and banks held unknown data, which
       spread into the metrics, the list and the centres.
     - An initialization pass zeros every state word, both banks and both message
       buffers in 512 cycles before the first block is accepted.
     - ``reset_core``, and the gate-level starts from random SRAM contents, each
       followed by a correct first dwell. ``reset_states``: a core reset after four
       dwells of traffic, then a first dwell on the reset centres with ``FSTEP`` and
       ``TSTEP`` at 0, which must report no metric.
   * - R5
     - medium
     - Clearing the finished bank during the walk made SPI reads of it return zeros, and
       a read during the walk waited far past the dummy byte.
     - The walk does not clear. The bank is cleared in one pass just before it becomes
       active again, and SPI reads have priority over the walk.
     - ``workload`` and ``centre``: rows read over SPI in the following dwell,
       compared with the model.
   * - R6
     - medium
     - Slot 0's word was prefetched before the dwell-end clear, and gating the lane
       clock at cycle 16,384 froze slot 63's write-back.
     - Slot 0 is read at block start, and the lane clock gate closes only after the
       pipeline has drained.
     - ``centre``: lane centre change at a dwell end, checked against the model.
   * - R7
     - medium
     - A sample-capture reset returned the block flag to 0, which the core took as a
       block that was never completed.
     - Only ``rst_n`` clears the block flag and buffer select. After a core reset the
       edge detector takes the synchronized flag as its reference.
     - ``reset_core`` and ``reset_capture``: each domain reset alone in mid-block, no
       phantom block or overrun, first complete block processed.
   * - R8
     - medium
     - In ``bist`` the sample buffers' reads through port A were timed against
       ``adc_clk``, because the Liberty relates ``A_DOUT`` to ``A_CLK`` alone.
     - BIST writes the sample buffers through port A and reads them through port B.
     - ``bist`` run on the RTL and both netlists, and ``signoff`` timing and crossings in
       mode ``bist``.
   * - R9
     - medium
     - The unit estimates picked seven lanes, which the six-lane floorplan does not
       hold.
     - Cells are counted as synthesized logic cells, buffers and ties aside, and the
       floorplan follows the chosen lane count.
     - First-synthesis count in the runs table, and the floorplan check at that count.
   * - R10
     - low
     - About 650 SRAM input nets missed hold at the slow corner by up to 0.75 ns, with no
       delay cells budgeted.
     - A budget of 1,000 hold cells, and SRAM clock pins tapped about 0.3 ns early.
     - Hold slack at the slow and fast corners in ``signoff``, and ``make hold-cells``
       on the final database (``runs/hold_cells.rst``). The count is over the budget, see
       L2.
   * - S1
     - high
     - A core reset written over SPI left the SPI toggle at 1 while the core's
       reference returned to 0, so the same reset was executed again on release.
     - After a core reset the request detector takes the synchronized toggle as its
       reference. The core reset is a self-clearing pulse whose timer only ``rst_n``
       clears.
     - ``reset_core``: core reset as an odd-numbered command, followed by a register
       write that must take effect.
   * - S2
     - high
     - The locked slot pointed at another hypothesis once the lane centres were
       rewritten, and a centre change cleared a message in progress.
     - Candidates carry absolute frequency and timing. The lock centres lane 0 on them,
       the locked slot is slot 36, and lane 0 keeps its centre and states until the
       message ends or the lock times out.
     - ``workload``: lock, detection and a combined message checked against the model.
   * - S3
     - high
     - Message buffers were reused without clearing, so a third alert was added to the
       first one, and no event ended a set of repeats.
     - A set ends on the host's swap command, and the first message of a set writes
       instead of adding.
     - ``message``: a swap between sets, and a new set that overwrites.
   * - S4
     - medium
     - Five full-scale repeats wrapped the 16-bit soft sums and inverted the symbol.
     - The soft sums saturate at -32,768 and +32,767, in the RTL and the model.
     - ``message``: five full-scale repeats into one buffer.
   * - L1
     - high
     - ``scan`` holds ``scan_en`` at 1, so no functional D path was timed in a test mode.
       A register behind a test clock mux and a ``core_clk`` register that feeds it
       (``fe_ctrl_core`` into ``u_fe_ctrl.fe_ctrl``) share one clock at the capture edge,
       while ``func`` false-paths their hold. A hold miss there would fail every stuck-at
       pattern through the path on the tester, and no check would report it.
     - Mode ``capture`` (``test_mode`` 01, ``scan_en`` 0, 40 ns) in the SDC and the
       sign-off configuration, with hold repair in the clock tree stage and the eco.
     - ``signoff`` timing in ``capture`` at every corner, which at release 1.0 gives setup +13.183 ns at the slow corner and hold +0.144 ns
       (slow) and +0.043 ns (fast), with no capture cell needed (``runs/release10.rst``).
   * - L2
     - medium
     - The final netlist held 1,745 delay cells against the budget of 1,000. The chains
       linked flops on different clock trees, which took 591 cells, and the routed lane
       trees came out 0.2 ns earlier than estimated, which cancelled the SRAM clock lead
       and left 2.7 cells on each lane state data pin.
     - The chains walk the core flops one clock net at a time, and the SRAM clock lead is
       set against the registers that write the SRAMs, within the skew limit (L5). The
       clock wire is estimated with the routed layer mix (L4).
     - ``make hold-cells`` on the final database (``runs/hold_cells.rst``,
       ``runs/release11.rst``).
   * - L3
     - medium
     - Every output was timed into 5 pF, and the sign-off exception accepted that this is
       above the output pads' Liberty limits, but no document gave the load, its origin
       or the reason for each output's 4 mA or 16 mA pad.
     - The Ingleton-RAR interface (Ports) states the load, its origin and each pad drive,
       and the integration notes repeat them for the board. The exception's reason points
       there.
     - ``signoff`` electrical check, whose ``[[timing.macro_pin]]`` entry carries the
       reason.
   * - L4
     - high
     - The route stage timed the global route at -0.005 ns, and the detailed route missed
       setup by 1.372 ns (route-6, 5.004 ns in release 1.0). The platform's layer values
       put Metal5 at half the extracted capacitance, on which the nets detoured round the
       SRAM strips run, and the clock wire at 2.5 times its routed resistance.
     - Layer values fitted to this design's slow-corner extraction, with the sign-off
       factors per corner, and a repair on the global route that the detailed router
       follows.
     - ``make route-correlation`` and ``make layer-rc`` on the routed database; route-7
       gives -0.094 ns before the eco (``runs/release11.rst``).
   * - L5
     - medium
     - A 0.5 ns SRAM clock lead put the lane state SRAM clocks 0.634 ns ahead of the
       latest register (cts-7), over the 0.6 ns skew limit, which counts SRAM clock pins.
       The lane state SRAMs hold their data 1.0 ns at the slow corner, so no lead within
       the limit spares their data pins a delay cell.
     - The lead stays within 0.55 ns of the latest register. The remaining cells are
       counted against the budget.
     - ``make check-clock`` on the clock tree database, ``make hold-cells``.
   * - L6
     - medium
     - The timing-driven placer and the repairs buffered the 2,077-pin lane reset net with
       ``sg13g2_buf_1`` cells, and a trial eco round split a branch into four of them at
       0.28 pF, missing recovery by 2.15 ns on 379 registers (eco-8).
     - Every reset net with more than 32 pins gets a tree of its own after global
       placement, sized for its wire and kept from later repairs, and ``sg13g2_buf_1`` is
       barred from the electrical repairs after routing.
     - ``signoff`` timing, which checks recovery and removal in every mode and corner.
   * - L7
     - medium
     - The ADC capture registers took ten delay cells a bit. ``scan`` clocks them by
       ``core_clk`` through the trunk and the test clock mux (1.4 ns at the fast corner),
       while the tester's inputs had a 0 ns minimum from the ``core_clk`` pad.
     - The tester holds its inputs at least 4 ns after the edge (Ingleton-RAR interface,
       Ports), and in ``func`` the capture registers hang on a buffer straight after the
       ``adc_clk`` test clock mux.
     - ``signoff`` port budgets in ``scan`` and ``capture``, ``make hold-cells``.
   * - L8
     - medium
     - The ADC capture branch of L7 added three buffer inputs and their wire to the
       ``adc_clk`` test clock mux's output (0.22 pF against 0.15). Its slower edge, and an
       eco clock buffer that the slower edge called for, put the ``fe_ctrl`` port
       registers 0.35 ns later, and their port skew in ``scan`` and ``capture`` reached
       1.303 ns against 1.2 at the slow corner (release-5).
     - The branch buffers hang on one ``sg13g2_buf_16`` at the mux, so the mux drives
       that buffer and the tree's root over a short wire. The port skew in ``scan`` and
       ``capture`` is 0.768 ns at the slow corner (eco-11 and release-6).
     - ``signoff`` clocks check, port skew in ``scan`` and ``capture``.
   * - E1
     - medium
     - Bit 5 of ``IRQ_STATUS`` taken from the fall of ``locked`` with no message event in
       that cycle: a message that completes one cycle before or after the edge that the
       register file sees, or whose event the host has already cleared, sets bit 5 on a
       lock that a message ended.
     - Bit 5 is set by the scheduler's own expiry decision (a dwell start, the lock held,
       the expiry condition true and no message complete), never by the fall of
       ``locked``.
     - Bench, run ``lock`` then ``lock_timeout``: a lock ended by a message in
       mid-dwell and one ended across the expiring dwell start (bit 2 alone in both), and
       a lock that expires (bit 5 alone, on that dwell start). A message can't complete
       on a dwell start itself, so the second case is the nearest that the ports reach.
   * - E2
     - low
     - A new flop on a reset other than the scheduler's: a core reset in mid-lock drops
       ``locked`` while the flop keeps its value, and bit 5 rises with no timeout.
     - The new flops are on the core reset, like ``locked``.
     - Bench, ``lock_timeout``: a core reset during a lock with bit 5 pending, then
       ``IRQ_STATUS`` reads 0 and ``irq`` stays low. The same run on release 1.3's final
       netlist is part of the sign-off run's ``gatesim``.
   * - E3
     - medium
     - A held-mask ECO routed by the plain incremental router rips up and reroutes
       neighbour nets and clock wires (Metal4 and the H-tree among them), and a branch
       that joins a net inside its Metal4 wire adds a Via3 shape, so the clock tree and
       the mask target fail.
     - Via3 is held with Metal4 and above. The touched nets are routed in a session of
       their own from the DEF with every other net held as special wiring, on Metal1 to
       Metal3 alone, and their wires are joined back.
     - The route stage's own checks (every other net's wire and every shape on Via3 and
       above unchanged) passed on eco1-a, and the ECO's ``signoff`` run with ``[frozen]``
       keeping the base layers, clock tree, ports, pins and outline and holding Via3 to
       TopMetal2 passed ``frozen`` 15 of 15 on eco1-c to eco1-e (``runs/eco1.rst``). The branch
       that ``u_core.request_data[5]`` needs is added on Metal1 to Metal3 from its own
       Metal3, its Metal4 kept. The comparison of ``make eco1-upper``, run by hand on
       eco1-a's GDS, found Via3 and every layer above it, fill included, equal to
       release 1.2's. The ECO's whole sign-off run was not made, since its setup slack
       stayed negative. Release 1.3 is a new layout with the change in its RTL, and the
       ECO's scripts run at commit 3b4df0c only.
   * - E4
     - low
     - Release 1.2 is a new placement and clock tree. A result with 0.58 ns of skew and
       700 delay cells meets every limit but would fail "within release 1.1's figures",
       which no limit states.
     - Release 1.2 is signed off against the locked limits, and release 1.1's figures
       are its comparison, with the aim of giving none away.
     - Release 1.2's release run, with its figures beside release 1.1's in the README.
   * - E5
     - low
     - Spare flops off the scan chains: once ECO 1 uses them, the status, mask and expiry
       flops can be neither set nor observed by scan and put unknowns into capture. With
       no delay cell among the spares, a hold miss on a new path could be mended only
       with inverter pairs.
     - The spare flops are scan flops stitched into the chains in the base layers, and
       each cluster holds a delay cell.
     - ``make check-chains`` and the scan shift on release 1.2's final netlist, with the
       spare flops counted in the chains; ``make spares``; the ECO's hold slack at the
       fast corner (planned).
   * - F1
     - high
     - Window starts at or above ``FRAME_SYMBOLS`` (37, with starts 1, 38, 3997 and 4071)
       lost results: the frame window stage added ``FRAME_SYMBOLS`` once to a negative
       ``fs - W_L``, and the scheduler formed bin 1's window with one subtraction and
       reported bin 0's unreduced. Lanes 1 to 3 differed from lane 0 in 126 of 384
       metrics.
     - Every new window start and bin-1 window is reduced modulo ``FRAME_SYMBOLS`` before
       the block's reads, and ``ACTIVE_CENTRE`` reads the reduced start (specification,
       Search scheduler).
     - Bench, run ``reset_capture`` then ``window_modulo``: equal metrics in every lane
       and every candidate read back after the second dwell.
   * - F2
     - high
     - ``FRAME_SYMBOLS`` written 20 while the next block's base symbol was 29: the reader
       started the block's frame symbols unreduced and stepped the base down by one
       subtraction, so that block's results fell in other bins.
     - Each accepted block's base symbol is reduced modulo ``FRAME_SYMBOLS``, and the next
       base is formed from the reduced one (specification, Sample reader).
     - Bench, run ``fullscale`` then ``frame_lowered``: the metrics and candidates of the
       block with base 29, after the write.
   * - F3
     - medium
     - A timing sum of 240 (centre 63, ``TSTEP`` 59, ``h[2:0]`` 7) read timing 60, since
       the walk reduced sums up to 479 only.
     - The timing is reduced modulo 60 for every sum the registers allow.
     - Bench, run ``centre`` then ``timing_sum``: candidates of those slots read timing 0.
   * - F4
     - high
     - ``FSTEP`` written between two blocks: the walk of the block searched with the old
       step listed its candidates with the new one, and lanes and the lock were set on
       hypotheses that nothing measured.
     - ``FSTEP``, ``TSTEP``, ``FRAME_SYMBOLS`` and ``BIN_SYMBOLS`` are taken at each dwell
       start, the walk reports the walked dwell's grid, and a new ``FSTEP`` or ``TSTEP``
       clears the lane states (specification, Search grid).
     - Bench, run ``ordering`` then ``grid_write``: a step change between blocks and a
       bin and frame change during a block, with the candidate list read back after each.
   * - F5
     - high
     - A lock on a hypothesis four frequency steps (89.6 degrees a symbol) below the alert
       scored like the alert, took the lock, and every combined symbol decided one
       quadrant off.
     - The correlator gives the quadrant of its correlation, and the soft combiner turns
       each message symbol back by the detection's quadrant (specification, Lock and soft
       combining).
     - Bench, run ``overrun`` then ``quarter_offset``: the ten combined symbols decide to
       the sent alert after two repeats and a swap.
   * - F6
     - medium
     - ``MSG_SYMBOLS`` written 6 with 12 symbols summed: the message ran on to 256
       symbols and held the lock meanwhile, since it ended on an equal count.
     - The message length is taken at each detection, and later writes act from the next
       detection (specification, Lock and soft combining).
     - Bench, run ``writeback`` then ``message_length``: the first message ends at 47
       symbols, the next at 6, with ``MESSAGE`` and ``LOCK`` read after each.
   * - F7
     - high
     - ``DWELL_BLOCKS`` written just before a block's arrival cut short the clear of the
       finished bank, or cleared it while it was still to be read, since the clear and the
       swap read the register at different times.
     - The dwell end is decided once, at a block's acceptance, and both the clear and the
       swap follow that decision (specification, Search scheduler).
     - Bench, run ``reset_core`` then ``dwell_write``: writes of 2 and 4 beside the clear,
       with the metric rows read during the following blocks.
   * - C1
     - medium
     - Insertion delay and skew were measured only on the clock tree stage's database with
       placement estimates, while the post-route eco and the detailed route change the tree.
     - The clock check also runs on the final routed database, timed on its slow-corner
       extraction, and fails above 3.5 ns or 0.6 ns. After the eco, the SRAM clock stage
       puts buffer chains behind the functional SRAM clock pins that lead the latest
       functional register by more than 0.4 ns.
     - ``make check-clock-final``, and ``make check-clock-final-bad`` with 2 pF on one leaf
       net. On release-15 it reads 3.090 ns of insertion and 0.533 ns of skew. Release
       1.3's database, without the chains, read 0.821 ns of skew (release-10).
   * - C2
     - medium
     - The lane trees' trunks (the clock gates buffer's net, each lane gate's gated clock
       and each lane buffer's net) ran on the default rule, and the check looked only for
       the trunk and H-tree nets by name.
     - The tree stage gives the double-width, double-spacing rule to every net from the
       trunk to the lanes' zone buffers, found by query from the lane gates, and the check
       traces them from the ``core_clk`` pad and counts them.
     - ``make check-clock`` and ``make check-clock-final`` (21 nets), and
       ``make check-clock-lane-bad`` with one gated clock bare.
