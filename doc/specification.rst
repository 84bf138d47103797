Ingleton-RAR specification
==========================

Ingleton-RAR is a ring-alert receiver for the simplex downlink of a low-earth-orbit
constellation. An external front end delivers 8-bit I/Q samples at 1.5 Msps on a
forwarded sample clock. The core searches 64 frequency and timing hypotheses in each of
``LANES`` frequency lanes (4 in this implementation), accumulates unique-word correlation
metrics over frames, keeps the best eight candidates, and combines the soft symbols of
repeated alert messages. A host configures the part and reads results over SPI.

The chip is one flat sign-off level, ``ingleton_rar``, whose top module holds the pad
ring and the core ``rar_core``. Ports and registers are listed in the interface
description (Ingleton-RAR interface).

Clocks and blocks
-----------------

============ ============== ============ ===================================================
clock        period         source       contents
============ ============== ============ ===================================================
``core_clk`` 8.333 ns       pad          lanes, combiners, scheduler, registers, BIST
``adc_clk``  666.667 ns     pad          sample capture, sample buffer write port, ``fe_*``
``spi_sck``  50 ns          pad          SPI shift register and frame control
============ ============== ============ ===================================================

The three clocks are asynchronous to each other. One sample lasts 80 ``core_clk``
cycles, so a block of 256 samples lasts 20,480 cycles. Each lane processes one sample
of one hypothesis per cycle and needs 64 x 256 = 16,384 cycles for a block. The
remaining 4,096 cycles hold the 16 cycles before the reads start, the pipeline drain,
the metric bank clear and idle time.

Sample capture
--------------

The sample writer registers ``adc_i`` and ``adc_q`` on every rising ``adc_clk`` edge
and writes the word ``{adc_i, adc_q}`` (I in bits 15:8) to address ``sample`` of the
sample buffer selected by ``buffer_select``. After ``rst_n`` rises, the first sample,
written at address 0 of buffer 0, is the value on ``adc_i`` and ``adc_q`` at the fifth
rising ``adc_clk`` edge. The first edge counted is the first one at which ``rst_n`` is
already high. A release of ``rst_n`` close to an edge can make the reset synchronizer
take one edge more. After sample 255 it toggles
``block_flag`` and ``buffer_select`` together, so the two are always equal. Only
``rst_n`` clears them. The completed buffer is therefore always ``!block_flag``.

``block_flag`` reaches ``core_clk`` through a two-stage synchronizer. Every change of
the synchronized flag is one delivered block and increments the 8-bit
``block_index``. The sample reader accepts the block when it is idle and the
initialization pass has ended. A block that arrives while the reader is still busy is
skipped and sets the sticky ``overrun`` status and its interrupt. ``block_index``
counts skipped blocks as well, so sample time stays absolute.

The absolute sample number of sample ``s`` of block ``b`` is ``n = 256 b + s``. The
reader keeps two block bases that advance on every delivered block:

- ``base60``, which is ``n mod 60`` at sample 0, advances by 16 modulo 60;
- ``base_symbol``, the frame symbol at sample 0, advances by 4, plus 1 when
  ``base60 + 16`` reaches 60, modulo the ``FRAME_SYMBOLS`` in use.

An accepted block's ``base_symbol`` is first reduced modulo the ``FRAME_SYMBOLS`` of its
dwell (Search grid), and the next base advances from the reduced value. A lower
``FRAME_SYMBOLS`` therefore applies in full to the first block of the dwell that takes it.

Both restart at 0 on a core reset.

Sample reader
-------------

For an accepted block the reader reads the completed buffer through port B 64 times in
a row, once for each slot ``h`` = 0 to 63, at one address per cycle. The reads start 16
cycles after the block is accepted. In these cycles the base symbol and the window
starts of a new dwell are reduced modulo ``FRAME_SYMBOLS``, one bit a cycle. Each sample is
broadcast to every lane with its slot, its index ``s``, its phase in the symbol grid
``position = (base60 + s) mod 60``, its frame symbol
``frame_symbol = (base_symbol + floor((base60 + s) / 60)) mod FRAME_SYMBOLS`` and the low
eight bits of ``block_index``. All lanes work in lockstep on the same sample.

Hypotheses
----------

Slot ``h`` of lane ``L`` is one hypothesis. With the lane's active centre
``(F_L, T_L, W_L)``:

- frequency ``f = F_L + (h[5:3] - 4) * FSTEP``, a signed 16-bit phase increment per
  sample in units of 1/65,536 cycle, with wrap-around;
- timing ``tau = (T_L + (h[2:0] - 4) * TSTEP) mod 60``, in samples;
- frame window start ``W_L``, in symbols, taken modulo ``FRAME_SYMBOLS``.

Slot 36 (``h[5:3] = 4``, ``h[2:0] = 4``) lies exactly on the centre.

Search grid
~~~~~~~~~~~

``FSTEP``, ``TSTEP``, ``FRAME_SYMBOLS`` and ``BIN_SYMBOLS`` form the search grid. The
scheduler takes them when the first block of a dwell is accepted, and the reader, the
lanes and the walk of that dwell use these values throughout, so a write takes effect
at the next dwell start. The window start of every active centre is reduced modulo the
new ``FRAME_SYMBOLS`` at each dwell start, and ``ACTIVE_CENTRE`` reads the reduced value.

Lane processing
---------------

Rotator
~~~~~~~

The phase of sample ``n`` is ``phase = (f * n) mod 65,536``, so no phase is stored per
hypothesis. At sample 0 of a slot it is ``((f[7:0] * block_index[7:0]) mod 256) << 8``,
and every following sample adds ``f``. The top six phase bits ``k`` select
``c = round(127 cos(2 pi k / 64))`` and ``d = round(127 sin(2 pi k / 64))``. The
sample ``x = I + jQ`` is rotated by ``-phase``::

    rotated_i = saturate((I * c + Q * d) >>> 7)
    rotated_q = saturate((Q * c - I * d) >>> 7)

where ``>>>`` is an arithmetic shift and ``saturate`` limits to -127 to +127.

Integrate and dump
~~~~~~~~~~~~~~~~~~

Each slot keeps 14-bit signed sums of ``rotated_i`` and ``rotated_q``. A symbol of the
slot ends on the sample whose ``(position - tau) mod 60`` is 59. That sample is
included, the sums form the symbol ``(sum_i, sum_q)`` and the sums restart at 0.
60 x 127 = 7,620 fits 14 bits, so the sums never wrap.

Differential detection
~~~~~~~~~~~~~~~~~~~~~~

The quadrant ``q`` of a symbol is 0 for ``sum_i >= 0, sum_q >= 0``, 1 for ``sum_i < 0,
sum_q >= 0``, 2 for ``sum_i < 0, sum_q < 0`` and 3 for ``sum_i >= 0, sum_q < 0``. The
hard symbol is ``(q - previous_quadrant) mod 4``. The soft symbol is the symbol turned
by ``-90`` degrees ``previous_quadrant`` times, where one turn maps ``(i, q)`` to
``(q, -i)``. Then ``previous_quadrant`` takes ``q``.

Unique-word correlator
~~~~~~~~~~~~~~~~~~~~~~

The state holds the last 15 hard symbols, the newest in bits 1:0. With the current
hard symbol they form 16 symbols ``d[0]`` (oldest) to ``d[15]`` (current), which are
compared with the unique word ``u[k] = UW[2k+1:2k]``. Each term ``(d[k] - u[k]) mod 4``
adds +1 to ``re`` (0), +1 to ``im`` (1), -1 to ``re`` (2) or -1 to ``im`` (3). The
magnitude is ``2 max(|re|, |im|) + min(|re|, |im|)``, from 0 to 32, and a perfect match
gives 32. The quadrant of the correlation ``re + j im`` is 0 when ``|re| >= |im|`` and
``re >= 0``, 1 when ``|im| > |re|`` and ``im > 0``, 2 when ``|re| >= |im|`` and ``re < 0``,
and 3 when ``|im| > |re|`` and ``im < 0``. A correlation result is produced when the symbol count was 15 before the
symbol. The count then saturates at 15. After a state clear the first hard symbol is
taken against quadrant 0.

Slot state word
~~~~~~~~~~~~~~~

Each lane keeps one 64-bit word per slot in its 64x64 state SRAM, at address ``h``.

====== ===================== ==============================================
bits   field                 reset
====== ===================== ==============================================
13:0   ``sum_i``             0
27:14  ``sum_q``             0
29:28  ``previous_quadrant`` 0
59:30  ``history``           0 (15 hard symbols, newest in 31:30)
63:60  ``count``             0 (symbols seen, saturating at 15)
====== ===================== ==============================================

The word for slot ``h+1`` is read while slot ``h`` runs, and the word for slot ``h`` is
written back when it ends. The word for slot 0 is read at the start of each block. A
lane whose states are cleared at a dwell start (Search scheduler) reads every word of
its first block as zero.
The lane clock gate closes only after the last write-back and the last result have left
the pipeline.

Frame window
~~~~~~~~~~~~

For a correlation result with frame symbol ``fs`` (that of the symbol's last sample),
``offset = (fs - W_L) mod FRAME_SYMBOLS``. The result is in the window when ``offset <
2 BIN_SYMBOLS``, in bin 0 below ``BIN_SYMBOLS`` and in bin 1 above. Only results in the
window go to the metric combiner.

Metric combiner
---------------

Two 512x64 metric banks alternate by dwell. ``DWELL_BLOCKS`` is read when a block is
accepted, and the dwell ends with that block when it then holds at least
``DWELL_BLOCKS`` blocks. The banks swap when the first block of the next dwell is
accepted. The lanes accumulate into the active bank. Row ``{lane[2:0], slot[5:0]}``
holds bin 0 in bits 31:0 and bin 1 in bits 63:32, and each result adds its magnitude to
its bin, saturating at 2^32 - 1. The write-back takes this fixed sequence with no
contention:

===== ==========================================================
cycle action
===== ==========================================================
0     the lane's result register is loaded
1     the arbiter grants it, and address and read enable reach the bank
2     the row is read into a register beside the bank
3     the 32-bit sum is formed and saturated
4     the sum is written under the mask of its bin
===== ==========================================================

Each lane has a two-entry queue, and the arbiter is round robin over the lanes. A grant
is never given in a cycle in which an earlier grant writes, so the single port serves
both. The sequence above holds for a result that finds every queue empty, no other
result loaded in the same cycle and no write in its grant cycle. A result queued behind
an earlier one, of its own lane or of another, waits for it. One slot's results are at
least 60 cycles apart and different slots own different entries, so two requests for one
entry are never in flight together.

Search scheduler
----------------

When a dwell ends the banks swap. The scheduler then walks every used row
(``LANES`` x 64) of the finished bank, without clearing it, and presents bin 0 and
bin 1 of each row as two candidates on consecutive cycles. An SPI read of the finished
bank has priority over the walk, which stalls for that cycle.

The candidate list holds eight entries sorted by metric, best first, and is emptied at
the start of each walk. A candidate is compared with all eight kept metrics in
parallel, and the list shifts down below the first entry that it beats. A candidate
equal to a kept entry goes below it, so equal metrics keep the walk order. An entry
with metric 0 is empty. Each entry holds the metric, lane, slot and bin, and the
candidate's absolute frequency ``f``, timing ``tau`` and window
``(W_L + bin * BIN_SYMBOLS) mod FRAME_SYMBOLS``, taken from the centres and the search
grid of the walked dwell.

When the walk ends the scheduler prepares the centres for the next dwell start. The walk
runs during the first block of the next dwell, so its centres and lock take effect at
the dwell start after that one. A dwell that no block follows is not walked. Both
thresholds are compared when the walk ends, and a programmed search centre is read at
the dwell start that uses it. Lane ``L`` takes entry ``L`` when its metric is at least
``CENTRE_THRESHOLD``, and otherwise its programmed search centre. The best entry becomes
the lock when its metric is at least ``LOCK_THRESHOLD`` and no lock is held. While a
lock is held, lane 0 is centred on it and its centre and states are kept unchanged,
except that its window start is reduced like every other. A lane whose centre changes
(frequency, timing or reduced window start) has its states cleared for its first block.
A change of ``FSTEP`` or ``TSTEP`` at a dwell start clears the states of every lane in
the same way. While a lock is kept, a window change clears none of lane 0's states, and
a change of ``FSTEP`` or ``TSTEP`` clears all of its slots except slot 36, the slot
without offset, which keeps its state for the lock. The first dwell after a core reset judges both changes against centres, windows and steps of
zero. An empty entry reads 0 in both words and never qualifies for a centre or the lock,
whatever the thresholds. The centres of the first dwell after a core reset are the
programmed search centres. The finished bank is cleared in one pass of 512 writes in the
idle cycles of the last block of the next dwell, just before it becomes active again.
The clear starts when that block, whose end of dwell was decided at its acceptance, has
left the lanes, so a later write to ``DWELL_BLOCKS`` neither starts nor stops it.

Lock and soft combining
-----------------------

The locked slot is slot 36 of lane 0 during a lock. A unique-word detection is a
correlation result of that slot with magnitude at least ``UW_THRESHOLD``. At a
detection the soft combiner takes the message length from ``MSG_SYMBOLS`` (0 and values
above 256 give 256), so a write during a message applies from the next detection. It
then takes the following soft symbols of the slot, up to the message length, and adds
symbol ``k`` (``k`` = 0 first) into row ``k`` of the active message buffer, I in bits
31:16 and Q in bits 15:0, each sum saturating at -32,768 and +32,767. Each symbol is
first turned by -90 degrees as many times as the quadrant of the detection's
correlation, where one turn maps ``(i, q)`` to ``(q, -i)``. A hypothesis a quarter of
the symbol rate from the signal turns every differential symbol by one quadrant and
gives the same magnitude, so this turn restores the sent symbols on whichever
hypothesis holds the lock.
The first message of a set writes instead of adding. When the last symbol is written
the message is complete, the set's repeat count increments and the lock ends.

A detection does not depend on the frame window. While a message is summed, the
results of the locked slot are message symbols and are not tested for detection, and
the symbol that gave the detection is not written. ``MESSAGE`` bits 24:16 count the
symbols written for the current message. They restart at 0 on a detection and hold
the message length once the message completes.

A lock is taken only at a dwell start at which no lock is held. It ends after
``LOCK_DWELLS`` consecutive dwells that end with no detection and no message being
summed, the dwell in which the lock formed included. A lock that ends at a dwell start
is not replaced at that same dwell start. While a lock is held, ``LOCK`` gives its
frequency and timing, and otherwise these fields read 0.

A lock that expires sets the lock timeout interrupt, ``IRQ_STATUS`` bit 5. The scheduler
decides the expiry at a dwell start at which the lock is held, the expiry condition above
is met and no message completes. A completed message ends the lock in the cycle after it
completes, at any point in a dwell, and sets the message complete interrupt alone. A
message that completes on the expiring dwell start therefore counts as a message, and
bit 5 stays clear. The bit is taken from the scheduler's expiry decision and not from the
fall of ``locked``, which both causes share. A core reset during a lock ends it and sets
neither interrupt.

A set of repeats ends on a host swap command. The active and readout buffers then swap,
and the next message starts a new set. The swap moves the active repeat count to the
readout count and clears the active count. A swap requested while a message is being
summed waits until that message completes. Further requests meanwhile merge into that
one swap. The readout buffer keeps the last completed
set for SPI readout.

SPI
---

The SPI slave works in mode 0. A frame starts with ``spi_cs_n`` falling, and bits are
sent most significant first.

======= ======== ====== ==================================
command bits 7:0 frame  following bits
======= ======== ====== ==================================
write   0x01     56     16-bit address, 32-bit data
read    0x02     64     16-bit address, 8 dummy bits, 32-bit data on ``spi_miso``
======= ======== ====== ==================================

Other commands are ignored, and further bits before ``spi_cs_n`` rises are ignored. The
SPI request toggle and the held address and data are
loaded on the rising edge that completes the address (read) or the data (write). They
are cleared by ``rst_n`` alone, so the end of a frame can never clear or repeat a
request. While ``spi_cs_n`` is high only the bit counter and shift register are held in
reset. The request crosses to ``core_clk`` through a two-stage synchronizer, and the
core executes it once. For a read the core places the word in a read register within
the dummy byte (400 ns), and the SPI side loads it into the shift register on the last
dummy bit's rising edge. ``spi_miso`` is launched on the rising edge one bit ahead of
the host's sampling edge.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in
``core_clk`` and in ``adc_clk``. It clears everything.

Writing 1 to ``RESET.core`` resets the core domain alone for 16 cycles. Bit 0 reads back
0, and bit 1 reads back its level. The core reset's timer is cleared by ``rst_n`` alone.
The core domain holds the reader, lanes, combiners, scheduler and the register file
apart from ``RESET``. After the reset the request detector takes the synchronized SPI
toggle as its reference, so the command that caused the reset is not executed again. SPI
writes during the core reset are lost, and reads return 0. ``FE_CTRL`` returns to 0, and
``fe_ctrl`` follows it within five ``adc_clk`` periods of the reset's end, because the
front-end update toggle is cleared by ``rst_n`` alone and changes once after every
reset.

After every core reset an initialization pass writes zeros to every lane state word,
both metric banks and both message buffers in 512 cycles. No block is accepted before
it ends. The block-ready edge detector then takes the synchronized block flag as its
reference, so the first block processed is the next complete one.

``RESET.capture`` holds the sample writer in reset while it is 1. The writer restarts
the current buffer at sample 0 on release and changes neither ``block_flag`` nor
``buffer_select``.

Modes
-----

======= ================= =========== ====================================================
mode    ``test_mode``     ``scan_en`` operation
======= ================= =========== ====================================================
func    00 or 11          0           the receiver
scan    01                1           scan shift, every flip-flop on ``core_clk`` at
                                      25 MHz, two chains
capture 01                0           the scan capture cycle at 25 MHz, a timing mode
bist    10                0           March C- on all ten SRAMs at 120 MHz
======= ================= =========== ====================================================

``test_mode`` may change only while ``rst_n`` is asserted. With ``test_mode`` at 01 the
test clock muxes replace ``adc_clk`` and ``spi_sck`` by ``core_clk`` and the reset
synchronizers are bypassed by ``rst_n``. In shift ``scan_en`` forces the clock gates
open. In capture the gates follow their own enables, and every register takes its
functional D input on one ``core_clk`` edge. The paths between the former ``adc_clk``,
``spi_sck`` and ``core_clk`` registers are then ordinary synchronous paths, and
``capture`` times them for setup and hold at 40 ns. A hold miss there would fail every
stuck-at pattern through the path on the tester, while ``func`` leaves these paths to
their synchronizers and ``scan`` blocks them with ``scan_en``. The tester's port budgets
are the same in shift and capture.

In ``bist`` the receiver is held in reset and the memory BIST controller starts when
``rst_n`` is released. It runs March C- on all ten SRAMs in parallel through their
BIST ports, with every BIST clock on ``core_clk`` behind a clock gate that is open only
in ``bist``. The sample buffers are written through port A and read through port B.
Completion raises ``irq``, and ``BIST`` holds the done flag and one fail bit per SRAM.

Floorplan and clocking
----------------------

The die is sized from the synthesized cell area at 53% core utilization, counted as
standard-cell and SRAM area over core area after scan replacement, with the pad ring
around the core. The core height is rounded up to whole rows, so the starting
utilization is at most 53% and a core one row lower would exceed it. The core's corner
sits on the site and row grid. ``flow/floorplan.tcl`` recomputes these figures from the
netlist.

================== ================= ==============================================================
quantity           value             derivation
================== ================= ==============================================================
SRAM area          716,179 um2       2 x 419.95 x 136.97 (sample) + 4 x 784.48 x 64.36 (state) +
                                     2 x 784.48 x 191.34 (metric) + 2 x 416.64 x 118.78 (message)
standard cells     590,790 um2       synthesized netlist at four lanes, ABC buffers removed
scan replacement   81,329 um2        5,603 flip-flops x (16.80 - 12.96) x 3.78
core width         1,689.12 um       two 784.48 um SRAMs side by side and three 40 um channels,
                                     rounded up to whole sites
core height        1,553.58 um       (716,179 + 590,790 + 81,329) / 0.53 / 1,689.12 = 1,550.8,
                                     rounded up to 411 rows of 3.78 um
utilization        52.90%            1,388,298 / (1,689.12 x 1,553.58), at the start; 53.03% with
                                     one row less
pad ring depth     340.32, 340.20 um 70 seal ring offset, 70 bond pad, 180 pad cell, 20 core ring,
                                     rounded up to the site width and the row height
die                2,369.76 x        aspect 1.06, 5.29 mm2
                   2,233.98 um
================== ================= ==============================================================

The 19 west pads need 19 x 81 um of pad row, or a core 1,499 um high, so the utilization
sets the die height. The SRAMs stand in two
columns. The west column holds the lane state SRAMs in back-to-back pairs (R0 below,
MX above), each lane's logic on its own pin edge, and the two sample buffers facing each
other across the sample writer and reader beside the ADC pads. The east column holds
the message buffers facing each other across the soft combiner and the metric banks
facing each other across the metric combiner and scheduler. Lane results therefore flow
east and lane centres west. Channels between SRAMs are at least 40 um wide and carry no
cells, every SRAM has a 20 um halo, and soft blockages keep the placer from crowding a
channel's mouth. The SRAMs block Metal1 to Metal4, so wires over them run north-south on
TopMetal1 and east-west on Metal5.

The ``core_clk`` pad drives a root buffer at the core's northeast corner. A trunk of
large buffers runs to the core centre, and a two-level H-tree feeds 16 branch buffers,
below which the tree builder makes the leaves with at most eight sinks a buffer, the
kit's fanout limit. The lane registers are clocked behind the four lane clock gates,
which an ``sg13g2_buf_16`` on the first trunk net feeds. Each gate drives an
``sg13g2_buf_16`` lane buffer, and that buffer drives one zone buffer for each group of
the lane's registers between the same SRAMs. The trunk, the H-tree and the lane trunks
(every net from the first trunk net to the zone buffers) are routed with a double-width,
double-spacing rule. The insertion delay budget from the pad is 0.3 ns for the pad,
1.1 ns for the trunk, 0.7 ns for the H-tree and 0.6 ns for the leaves, which leaves
0.8 ns of the 3.5 ns limit. Skew must stay under 0.6 ns over every ``core_clk`` register and
SRAM clock pin, on the tree stage's database and on the final routed database with its
slow-corner extraction. The SRAM clock pins are tapped early and held about 0.5 ns ahead
of the registers that write them, but never more than 0.55 ns ahead of the latest
register, which shortens the read paths and eases the SRAM input hold times (0.85 ns on
addresses and 1.0 ns on data at the slow corner). Routing moves them further ahead, so
after the post-route eco every functional SRAM clock pin more than 0.4 ns ahead of the
latest functional register on the eco's extraction gets a chain of ``sg13g2_buf_8``
beside it, and the SRAM inputs' hold is repaired again, before the route and once more on
its extraction. The registers alone spread by more than 0.5 ns, so the chains place the
SRAM clock pins inside that spread. The eco itself gives every SRAM input pin with an
edge slower than 0.4 ns at the slow corner an ``sg13g2_buf_4`` beside it, which keeps
the pin under the 0.595 ns to which the SRAMs are characterized when a later stage
routes its net again. ``adc_clk`` and ``spi_sck`` have small
trees near their pads. The registers that take the ADC pins, and the sample buffers'
write clocks, hang on buffers of their own behind one ``sg13g2_buf_16`` at the
``adc_clk`` test clock mux, so that they see a short clock path from the pad while the
mux drives only that buffer and the root of the ``adc_clk`` tree. In scan the test clock
muxes take ``core_clk`` from the last trunk net or the nearest H-tree quadrant net
rather than from a branch buffer, so that the port registers behind them are clocked
close to the others.

Each reset net with more than 32 reset pins is distributed by a buffer tree of its
own, built after global placement: an ``sg13g2_buf_4`` drives each group of at most
eight pins from its centre, ``sg13g2_buf_8`` levels join the groups, and an
``sg13g2_buf_16`` beside the net's driver takes the top level. Later repairs leave these
nets alone.

From release 1.2 the base layers hold spare cells, so that a later change of function
costs metal masks alone. They are placed in clusters after global placement, ahead of
the reset trees, scan stitching and the clock tree. A cluster holds two ``sg13g2_inv_1``,
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``,
``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``, two ``sg13g2_sdfrbpq_1`` flip-flops and
two ``sg13g2_antennanp`` diodes, with four ``sg13g2_tielo`` and one ``sg13g2_tiehi``
for their inputs (eight loads each at most). The gates are kept from every repair, every
input is tied low and no output is connected. The flip-flops are left free for the tree
builder, which gives them the nearest ungated ``core_clk`` leaf. Their data is tied low
and their reset high, and scan stitching puts them on the chains like every other core
flip-flop, so a flip-flop that a change takes into use is already scan-tested. Instances
are named ``spare_NN_ROLE`` (``spare_07_nand2_1``, ``spare_07_flop_0``). The clusters
are spread by a k-means over the placed cell area, with three seeded among the register
file's flip-flops and two among the scheduler's, where host-visible changes fall. The
spread starts with as many clusters as take 1.25% of the standard-cell area. More are
then added until every cell, and every point of the rows clear of the SRAMs' keep-outs,
lies within 240 um of a cluster, which leaves 10 um of the 250 um reach for
legalization. The points of the rows count because the repairs after placement can put
cells in strips that global placement left empty, such as the rows along the core's
edges. The spares count in the utilization, and the die keeps its outline.

The core ring is on TopMetal1 and TopMetal2 and joins the six VDD and six VSS core pads.
TopMetal1 straps run north-south and TopMetal2 straps east-west, Metal1 rails follow the
rows, and Metal5 straps cross the SRAMs' Metal4 supply pins. On the north and south
rows both ring sides are TopMetal2, so each VSS pad connection passes under the outer
(VDD) ring on TopMetal1, as a VSS strap carried on into the pad row or as a jumper kept
clear of every other TopMetal1 shape. Each VDD pad has a TopMetal2 strap to the ring
over the part of its pin that no VSS shape on TopMetal2 crosses, at most 30 um wide,
because wider TopMetal2 needs slits. At 1.25 times the peak-load
power the static drop must stay under 2% of the supply on each rail, which is 1.6% at
the power itself, and the current density in every supply segment and via under 42% of
the LEF DC limit (70% of the limit derated to 60%).

Verification
------------

The testbench ``rar_tb`` drives the chip at its pins, one run for each ``+test=NAME``,
and simulates the SRAMs with the kit's behavioural models.

Memory BIST
~~~~~~~~~~~

The ``bist`` run executes the BIST twice. The first march starts at the release of
``rst_n`` and must end with ``BIST`` at 0x80000000. After an ``rst_n`` pulse with
``test_mode`` held at 10, the second march must end with 0x80000152, which is done and
the fail bits of exactly the four SRAMs below, in the same number of cycles. The run
prints both results with the ``core_clk`` cycles from the ``rst_n`` release to the rise
of ``irq``, which follows done by one cycle.

The fault model is one stuck-at cell in one SRAM of each kind. A planter bound to the
kit's behavioural SRAM core sets its bit to the stuck value on every falling clock edge
once the word has taken more BIST writes through port A than ``+sram_fault_after``
allows. The run gives 5, the writes of one March C- pass, so the first march meets a
good array and the second meets the faults. Without the plusarg the planter is inactive,
and every other run has fault-free SRAMs. The planter finds its SRAM by a part of its
own instance path that reads the same in the RTL and in the flat netlists.

================ ============== ======== ==== === ========
SRAM             kind           fail bit word bit stuck at
================ ============== ======== ==== === ========
sample buffer 1  2P 256 x 16    1        167  11  1
lane 2 state     1P 64 x 64     4        37   50  0
metric bank 0    1P 512 x 64    6        301  42  1
message buffer 0 1P 256 x 32    8        200  7   0
================ ============== ======== ==== === ========

A read that is also a write returns the written word in the kit's model, whatever the
cell holds. The fault in metric bank 0 therefore also shows a collar that enables a
write on its reads, because the bank's fail bit is then lost.
