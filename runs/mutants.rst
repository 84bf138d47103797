Mutant survivors
================

The mutant check of the whole sign-off run on eco-4 caught 26 of 30 in the draw over all
modules (bar 26) and 18 of 20 in control logic (bar 14). Six mutants survived. The run
``signoff run signoff/ingleton_rar.toml --only bench,mutants`` after the bench change
below gave the same scores and the same survivors.

=== ======== ================================================================ ===========================================
no. draw     change                                                           why no bench run fails
=== ======== ================================================================ ===========================================
4   all      ``u_sample_reader.sample_frame_symbol`` never reset              not analysed further
8   all      metric bank 0 collar ``port_a_write`` stuck at 1                 not analysed further
22  all      lane 0 clock gate's clock inverted at the gate cell              not analysed further
31  all      lane 1 ``dump_pipe`` never reset                                 the pipe empties during the reset
98  control  ``detect_seen`` stuck at 0 in the ``idle_dwells`` update         the lock ends on the same dwell start
108 control  ``!init_count[6]`` stuck at 1 in lane 0's initialization pass    the repeated writes are all zeros
=== ======== ================================================================ ===========================================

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
``message``, ``centre``, ``spi``, ``reset_core`` and ``workload``.

The ``reset_core`` run gained a check of an ``rst_n`` pulse of 3 ns in mid-traffic, placed
while every lane holds a slot 0 symbol end two stages into its pipeline: the first dwell
after it must report zero metrics in every lane. It passes on the RTL, and it fails on a
copy of the RTL in which ``dump_pipe`` keeps its value through reset (metric 0x20 in
every lane). It does not catch mutant 31. In the whole sign-off run on eco-5 it also
passed on both netlists in the gatesim check.
