Mutant survivors
================

The mutant check of the whole sign-off run on eco-4 caught 26 of 30 in the draw over all
modules (bar 26) and 18 of 20 in control logic (bar 14), with six survivors. The message run
has since gained a check of the unique-word interrupt's latency, described below. With it
the run ``signoff run signoff/ingleton_rar.toml --only design,bench,mutants,coverage``
caught 27 of 30 over all modules and 18 of 20 in control logic, and coverage passed.
Mutant 22 is now caught by the ``message`` run.

The ``bist`` run has since gained a second march with a stuck cell planted in one SRAM of
each kind (Ingleton-RAR specification, Verification). With it the same run caught 28 of
30 over all modules and 18 of 20 in control logic, with line coverage 99.3% and branch
coverage 98.8%. Mutant 8 is now caught by the ``bist`` run, and the four survivors below
remain.

======== ============ ============ ===========
draw     before       after        bar
======== ============ ============ ===========
all      27 of 30     28 of 30     26
control  18 of 20     18 of 20     14
======== ============ ============ ===========

=== ======== ================================================================ ==============================================
no. draw     change                                                           why no bench run fails
=== ======== ================================================================ ==============================================
4   all      ``u_sample_reader.sample_frame_symbol`` never reset              every block acceptance loads it before its use
31  all      lane 1 ``dump_pipe`` never reset                                 the pipe empties during the reset
98  control  ``detect_seen`` stuck at 0 in the ``idle_dwells`` update         the lock ends on the same dwell start
108 control  ``!init_count[6]`` stuck at 1 in lane 0's initialization pass    the repeated writes are all zeros
=== ======== ================================================================ ==============================================

Mutant 4 removes the reset of ``sample_frame_symbol``, so the register keeps its value
through a reset. Its only reader is the frame window stage of the lanes, whose result is
used only with a correlation result. After any reset the first sample reaches the lanes four
cycles after the sample reader accepts a block, and that acceptance loads ``base_symbol``
into the register. No sample is tagged with the value held before it, and the
specification defines no receiver output for the time before the first accepted block.

Mutant 8 holds the BIST write enable of metric bank 0 at 1. The macro takes its BIST pins
only in ``bist``, and the collar enables it only while the March C- controller runs. Every
read of the march then also writes the background that it expects, and the kit's model
returns the written word on such a read, so a fault-free bank reads back exactly as
before. The ``bist`` run now repeats the march after an ``rst_n`` pulse with a cell of
metric bank 0 stuck at 1 (word 301, bit 42), together with one cell in sample buffer 1,
lane 2 state and message buffer 0. The RTL gives::

    BIST result 0x80000000 after 5127 core_clk cycles
    BIST fault result 0x80000152 after 5127 core_clk cycles

and the mutant check reports mutant 8 caught by that run, whose log holds::

    BIST fault result 0x80000112 after 5127 core_clk cycles
    BENCH FAIL BIST result with planted faults: expected 80000152, read 80000112 (at 102795 ns)

Bit 6 is lost because every read of bank 0 returns the word it writes. The check was also
seen to fail on a bad input. With ``+sram_fault_after=0`` the cells are stuck from the
first write, the first march meets them, and the run ends with "BENCH FAIL BIST result:
expected 80000000, read 80000152". Without the plusarg no cell is planted and the run
fails with "no SRAM fault is planted without +sram_fault_after". Both were run with the
bench binary of the ``bench`` check. The changed run passes on both netlists of
release-2 in the gatesim check, from three random starts and from all ones.

Mutant 22 clocks lane 0 on the falling edge of ``core_clk``. The lane samples its inputs
half a cycle early and sees the same values, so its state follows the same sequence, but
its outputs reach the core one cycle sooner. Metrics, state words and register values are
unchanged. Only the events that lane 0 alone feeds move, which are the unique-word
detection, the message symbols and the end of a lock. The ``message`` run now unmasks the
unique-word interrupt and counts ``core_clk`` cycles from the ``adc_clk`` edge that
completes block 13 to the rise of ``irq``. The count is 9,329, that is 7 cycles to the
first sample, 36 x 256 + 93 reads to the last sample of the detected symbol in slot 36
and 13 cycles through lane 0, the soft combiner and the interrupt register. The
specification gives no such latency, so the figure is the RTL's own and changes with any
deliberate change to the pipeline. With the mutant the run fails with "unique-word
interrupt 9328 cycles after block 13 completed, expected 9329 after block 13", both on a
copy of the RTL with lane 0's gate clock inverted and in the mutant check itself. The
``message`` run with this check passes in the gatesim check on both netlists of release-2.

Mutant 31 turns ``dump_pipe`` into a plain register that keeps its clock during reset.
Every receiver reset lasts at least 16 ``core_clk`` edges (the ``rst_n`` synchronizer and
the 16-cycle core reset timer), and the lane clock runs throughout because the
initialization pass holds its gate open, so the five-stage pipe empties before the
reset ends while ``symbol_valid`` is held low. Only scan mode releases the lanes without
clock edges, and the specification defines no receiver behaviour there.

Mutant 98 needs a dwell start with ``detect_seen`` set but no detection and no message in
progress while a lock is held. A detection starts a message, and the message ends the
lock on the edge that ends it, so that dwell start can't occur while locked.
``idle_dwells`` is read only while locked and is reloaded when a lock is taken.

Mutant 108 makes lane 0 write its 64 state words eight times during the 512-cycle
initialization pass instead of once. Every write is zero and nothing reads the state
SRAM before the first block. STATUS and ``fe_status`` take the pass's end from the
core's own counter.

For 31, 98 and 108 the traces of ``spi_miso``, ``irq``, ``fe_ctrl``, ``fe_status`` and
``scan_out`` were the same with and without the mutant in the runs ``lock``,
``message``, ``centre``, ``spi``, ``reset_core`` and ``workload``. For 4 they were the
same in ``workload``, ``message``, ``spi``, ``reset_core`` and ``bist``.

The ``reset_core`` run gained a check of an ``rst_n`` pulse of 3 ns in mid-traffic, placed
while every lane holds a slot 0 symbol end two stages into its pipeline: the first dwell
after it must report zero metrics in every lane. It passes on the RTL, and it fails on a
copy of the RTL in which ``dump_pipe`` keeps its value through reset (metric 0x20 in
every lane). It does not catch mutant 31. In the whole sign-off run on eco-5 it also
passed on both netlists in the gatesim check.

Release 1.3
-----------

The RTL of release 1.3 changes the draw, so the mutants are numbered anew. The run fn1
(``signoff run signoff/ingleton_rar.toml --only lock,design,bench,mutants,coverage``
on commit 771895d) caught 26 of 30 over all modules (bar 26) and 18 of 20 in control
logic (bar 14). Four survivors were the earlier ones under new numbers, and two were new.

=== ======== ==================================================================== ==============
no. draw     change                                                               earlier number
=== ======== ==================================================================== ==============
2   all      ``u_block_monitor.measuring`` stuck at 1 in ``update_count``'s logic   new
5   all      ``u_sample_reader.sample_frame_symbol`` never reset                  4
29  all      ``!init_count[6]`` inverted in lane 3's initialization pass          108
31  all      lane 1 ``dump_pipe`` never reset                                     31
90  control  lane 0 ``started`` stuck at 1 as the enable of ``clear_block``       new
98  control  ``detect_seen`` stuck at 0 in the ``idle_dwells`` update             98
=== ======== ==================================================================== ==============

Mutant 29 writes the initialization pass's zero word only to state address 0, so the
other 63 state words keep their contents through a reset. Every bench run escaped it,
because the first dwell after a reset clears the lane states whenever a programmed
centre or ``FSTEP`` or ``TSTEP`` differs from zero. The ``spi`` run is now followed by
``reset_states``: four one-block dwells of random samples fill every state word with a
saturated count, ``RESET.core`` is written, ``FSTEP`` and ``TSTEP`` are written 0, and
the first dwell on the zero centres must report no metric. With the inversion applied by
hand to lane 3 the run fails with::

    BENCH FAIL CANDIDATE 0 metric after the first dwell past the core reset (address 0040): expected 00000000, read 0000004f (at 2117874 ns)

and the same on lane 0. fn2, the same run on the commit that adds ``reset_states``,
caught 27 of 30 over all modules and 18 of 20 in control logic, with mutant 29 caught
by that run, line coverage 98.9% and branch coverage 98.5%.

Mutant 2 lets ``update_count`` add state writebacks while no span is measured.
``update_count`` is read only into ``slot_updates``, and only while ``measuring`` is
set. ``measuring`` is set only by ``block_start``, which also loads ``update_count``
with 0, so every value that the mutant adds is overwritten before it can be read. No
port differs, and no test can catch it.

Mutant 90 loads ``clear_block`` from the scheduler's ``lane_clear`` in every cycle
rather than one cycle after a block's read start. ``lane_clear`` changes only at a
block's acceptance (to 0) and 14 cycles later (to the lane's clear decision), both
before the reads start 16 cycles after the acceptance, and it then holds until the next
acceptance. ``clear_block`` is used only as a slot's state word is read, which happens
between the read start and the reader's last sample, and the next acceptance comes after
that sample. In that span the mutant's ``clear_block`` equals the design's, so it is
not observable at the ports.

The reasons for 5, 31 and 98 are those given above for 4, 31 and 98. For mutants 2 and
90 the argument above was made from the RTL, and the port traces with and without them
were not compared.

Release 1.4
-----------

Lane 0's keep-centre clear changes the RTL, so the draw is numbered anew again. fn3
(``signoff run signoff/ingleton_rar.toml --only mutants,coverage`` with the RTL of
commit 885e370 and the bench of commit 404eb37) caught 28 of 30 over all modules and 19
of 20 in control logic. The three survivors are earlier ones under new numbers, with the
reasons given above, and mutants 2, 29 and 90 of release 1.3 were not drawn.

=== ======== ==================================================================== ==============
no. draw     change                                                               release 1.3
=== ======== ==================================================================== ==============
5   all      ``u_sample_reader.sample_frame_symbol`` never reset                  5
30  all      lane 1 ``dump_pipe`` never reset                                     31
97  control  ``detect_seen`` stuck at 0 in the ``idle_dwells`` update             98
=== ======== ==================================================================== ==============

No mutant of this draw fell in the mended lines (``keep_centre``, ``start_slot`` and
lane 0's clear in the scheduler).

release-15, the second release run of release 1.4, drew the same mutants from the same
RTL and bench and left the same three survivors.
