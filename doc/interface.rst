Ingleton-RAR interface
======================

Ports
-----

========================= ===== ======== ====== ============================================
port                      dir   clock    side   function
========================= ===== ======== ====== ============================================
``core_clk``              in    own      north  core clock, 120 MHz
``rst_n``                 in    async    north  chip reset, active low
``adc_clk``               in    own      west   forwarded sample clock, 1.5 MHz
``adc_i[7:0]``            in    adc_clk  west   I sample, two's complement
``adc_q[7:0]``            in    adc_clk  west   Q sample, two's complement
``fe_ctrl[6:0]``          out   adc_clk  east   ``FE_CTRL`` register, synchronized
``fe_status[1:0]``        out   adc_clk  east   bit 0 locked, bit 1 initialization done
``spi_sck``               in    own      south  SPI clock, 20 MHz, mode 0
``spi_cs_n``              in    spi_sck  south  SPI select, active low
``spi_mosi``              in    spi_sck  south  SPI data in
``spi_miso``              out   spi_sck  south  SPI data out
``irq``                   out   core_clk south  interrupt, active high level
``test_mode[1:0]``        in    static   south  mode select
``scan_en``               in    static   south  scan shift enable
``scan_in[1:0]``          in    core_clk south  scan chain inputs
``scan_out[1:0]``         out   core_clk south  scan chain outputs
========================= ===== ======== ====== ============================================

The pad of each port, the supply pads and their positions around the ring are listed in
the pinout table (Ingleton-RAR pinout).

Port timing in ``func`` and ``bist``: ``adc_i`` and ``adc_q`` have 270 ns input delay
from the rising ``adc_clk``, ``fe_*`` 300 ns output delay to it, ``spi_mosi`` and
``spi_cs_n`` 20 ns from the falling ``spi_sck`` and ``spi_miso`` 25 ns to the rising
``spi_sck`` one bit later. Every minimum delay in these modes is 0 ns. In ``scan`` and
``capture`` the tester drives every data input 16 ns after the rising ``core_clk`` at its
pad, holds it at least 4 ns after that edge, and strobes every output 16 ns before the
next one, in a 40 ns period.

The ADC samples are taken by sixteen registers in the sample writer, near the west pads.
Their clock comes from the ``adc_clk`` pad through the test clock mux, one
``sg13g2_buf_16`` and two buffers of their own, eight registers each, and the sample
buffers' write clocks through a third behind the same ``sg13g2_buf_16``, so
that the 0 ns hold budget costs two or three delay cells a bit between pad and register.
At the pins a sample must be valid from 2.8 ns before a rising ``adc_clk`` until that
edge. Against the 270 ns input delay this leaves 394 ns of setup margin at the slow
corner, and the hold at 0 ns has 0.16 ns to spare at the fast corner (release-6,
``runs/release11.rst``).

Every input is timed as driven by a ``sg13g2_buf_4``, and every output into 5 pF. The
5 pF is the load of one CMOS receiver with its package lead and a short board trace, the
load that the terminal boards place on each output. A board that loads an output more
must be timed again with the Liberty view. Each output pad is chosen by how fast its
signal toggles:

=============================================== ======== ===============================
outputs                                         pad      reason
=============================================== ======== ===============================
``spi_miso``, ``scan_out[1:0]``                 16 mA    toggle at the bit rate (20 and
                                                         25 MHz)
``fe_ctrl[6:0]``, ``fe_status[1:0]``, ``irq``   4 mA     change at most once in an
                                                         ``adc_clk`` period, or are levels
=============================================== ======== ===============================

Into 5 pF at the slow corner the 16 mA pad has a delay of 3.5 ns and edges of 2.1 ns,
under a tenth of a 20 MHz bit. The 4 mA pad has 5.4 ns and 7.2 ns, which the 667 ns
``adc_clk`` period and a polled level easily absorb, and it draws about a quarter of
the peak switching current from the I/O supply. Both delay tables reach beyond 5 pF (10 pF and
15 pF), but the pads' Liberty capacitance limits (0.66 pF and 2.1 pF at the slow corner)
lie below any board load. The sign-off check therefore accepts the output pads' pins
over that limit, with this section as the reason, and times them from the tables.

Registers
---------

Registers are 32 bits wide. Unused bits read 0. Reads of unmapped addresses return 0,
and writes to them or to read-only fields are ignored.

======= ==================== ==== ============================================ ===========
address name                 type fields                                       reset
======= ==================== ==== ============================================ ===========
0x0000  ``ID``               RO   31:0 0x52415202                              0x52415202
0x0001  ``RESET``            RW   0 core (self-clearing, reads 0), 1 capture   0
                                  (level, reads back)
0x0002  ``STATUS``           RO   0 init busy, 1 locked, 2 overrun, 3 active   0
                                  bank, 4 message summing, 15:8 dwells
                                  completed since the last reset, modulo 256
0x0003  ``IRQ_STATUS``       W1C  0 dwell done, 1 unique word, 2 message       0
                                  complete, 3 overrun, 4 BIST done, 5 lock
                                  timeout
0x0004  ``IRQ_MASK``         RW   5:0, 1 enables the interrupt                 0
0x0005  ``CONTROL``          W    0 swap message buffers (self-clearing)       0
0x0006  ``DWELL_BLOCKS``     RW   7:0, 0 is taken as 1; a dwell ends once it   4
                                  holds at least ``DWELL_BLOCKS`` blocks
0x0007  ``FSTEP``            RW   15:0 fine frequency step                     0x0400
0x0008  ``TSTEP``            RW   5:0 timing step in samples, below 60         7
0x0009  ``FRAME_SYMBOLS``    RW   11:0, at least 8                             2048
0x000A  ``BIN_SYMBOLS``      RW   10:0                                         64
0x000B  ``UW``               RW   31:0 unique word, symbol k in 2k+1:2k;       0
                                  takes effect from the next correlation
                                  result
0x000C  ``UW_THRESHOLD``     RW   5:0                                          28
0x000D  ``CENTRE_THRESHOLD`` RW   31:0                                          0xFFFFFFFF
0x000E  ``LOCK_THRESHOLD``   RW   31:0                                          0xFFFFFFFF
0x000F  ``MSG_SYMBOLS``      RW   8:0, 1 to 256, read at each detection        256
0x0010  ``FE_CTRL``          RW   6:0                                          0
0x0011  ``LOCK_DWELLS``      RW   7:0, 0 is taken as 1                         8
0x0012  ``LOCK``             RO   15:0 frequency, 21:16 timing, 31 locked      0
0x0013  ``MESSAGE``          RO   7:0 repeats in active set, 15:8 repeats in   0
                                  readout set, each count saturating at 255;
                                  24:16 symbols summed
0x0014  ``BIST``             RO   9:0 fail per SRAM, 31 done                   0
0x0015  ``BLOCK_STATS``      RO   14:0 longest block span in cycles, 25:16     0
                                  slot updates in the last processed block
0x0016  ``BLOCK_COUNT``      RO   15:0 blocks processed, 31:16 blocks          0
                                  delivered
0x0020  ``SEARCH_CENTRE``    RW   two words per lane L at 0x0020 + 2L:         0
                                  15:0 frequency, 21:16 timing; and at
                                  0x0021 + 2L: 11:0 window start
0x0030  ``ACTIVE_CENTRE``    RO   same layout, the centres in use              0
0x0040  ``CANDIDATE``        RO   two words per entry k at 0x0040 + 2k:        0
                                  31:0 metric; and at 0x0041 + 2k: 15:0
                                  frequency, 21:16 timing, 22 bin, 25:23 lane,
                                  31:26 slot
0x1000  ``METRIC``           RO   finished bank, address 0x1000 + 2 row + bin  unknown
0x2000  ``MESSAGE_BUFFER``   RO   readout buffer, address 0x2000 + symbol:     unknown
                                  31:16 I sum, 15:0 Q sum
======= ==================== ==== ============================================ ===========

``ID`` reads 0x52415202 in releases 1.3 and 1.4. Release 1.3 adds the lock timeout
interrupt to release 1.2, and release 1.4 changes no register. Release 1.2 reads 0x52415201, and bit 5 of its
``IRQ_STATUS`` and ``IRQ_MASK`` reads 0 and ignores writes.

``FSTEP``, ``TSTEP``, ``FRAME_SYMBOLS`` and ``BIN_SYMBOLS`` take effect at the next dwell
start, and the walk of a dwell reports its candidates with the values that the dwell
searched (Ingleton-RAR specification, Search grid). ``DWELL_BLOCKS`` is read as each block
is accepted and ``MSG_SYMBOLS`` at each detection. A window start at or above
``FRAME_SYMBOLS`` is taken modulo ``FRAME_SYMBOLS``, and ``ACTIVE_CENTRE`` reads the
reduced value.

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. An event in
the cycle of the clearing write leaves the bit set. ``irq`` is high while a set bit is
enabled in ``IRQ_MASK``, and in ``bist`` also once the BIST is done.

The lock timeout bit is set when a lock ends at a dwell start because ``LOCK_DWELLS``
dwells have passed with no detection and no message being summed. A lock that ends
because its message completed sets the message complete bit alone. This includes a
message that completes on the dwell start at which the lock would have expired. A
core reset during a lock sets neither bit.

The block span runs from the cycle in which the sample reader accepts a block to the
cycle after the last lane has written back its last slot state word. Slot updates count
the state write-backs of every lane during one block. Both block counters restart at 0
on a core reset and wrap at 65,535.

SRAM bit order in ``BIST`` fail bits: 0 and 1 sample buffers, 2 to 5 lane state 0 to
3, 6 and 7 metric banks 0 and 1, 8 and 9 message buffers 0 and 1. Bits 30:10 read 0.

Shared resources
----------------

=============================== ==================================================
requests that meet              outcome
=============================== ==================================================
sample write and read on one    cannot happen outside an overrun; in an overrun the
buffer                          next block is skipped and ``overrun`` is set; the
                                block being read may take samples of the next one,
                                so its results are not defined
two lane results, one bank      round robin between lanes; each waits in its
port                            two-entry queue; a grant never takes a write cycle
walk and SPI read, finished     the SPI read goes first and the walk stalls one
bank                            cycle
bank clear and SPI read         the SPI read goes first; a row read after its clear
                                returns 0
message swap and readout        a read returns the buffer that is the readout buffer
                                in the cycle it executes
swap during a message           the swap waits until the message completes; further
                                requests meanwhile merge into that one swap
SPI access during core reset    writes are lost, reads return 0
SPI access during BIST          registers work; ``METRIC`` and ``MESSAGE_BUFFER``
                                return 0
two SPI frames                  executed in order, one per frame
=============================== ==================================================
