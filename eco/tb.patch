--- a/tb/rar_tb.sv
+++ b/tb/rar_tb.sv
@@ -46,7 +46,7 @@
   localparam logic [15:0] REG_CANDIDATE = 16'h0040;
   localparam logic [15:0] REG_METRIC = 16'h1000;
   localparam logic [15:0] REG_MESSAGE_BUFFER = 16'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h52415201;
+  localparam logic [31:0] ID_VALUE = 32'h52415202;
 
   // pins
   logic core_clk = 1'b0;
@@ -100,8 +100,12 @@
   int errors = 0;
   string first_failure = "";
   string test_name = "workload";
+  string then_name = "";
 
+  // a first test that passes with +then returns, and the second follows
   task automatic finish_run();
+    if (errors == 0 && then_name != "")
+      return;
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -450,7 +454,7 @@
 
   // both patterns keep every field legal, and the bits above a field are written as ones
   task automatic build_rw_table();
-    add_rw(REG_IRQ_MASK, 32'h0000001F, 32'h00000000, 32'hFFFFFFF5, 32'hFFFFFFEA);
+    add_rw(REG_IRQ_MASK, 32'h0000003F, 32'h00000000, 32'hFFFFFFF5, 32'hFFFFFFEA);
     add_rw(REG_DWELL_BLOCKS, 32'h000000FF, 32'h00000004, 32'hFFFFFF5A, 32'hFFFFFFA5);
     add_rw(REG_FSTEP, 32'h0000FFFF, 32'h00000400, 32'hFFFF8E71, 32'hFFFF718E);
     add_rw(REG_TSTEP, 32'h0000003F, 32'h00000007, 32'hFFFFFF2A, 32'hFFFFFF15);
@@ -891,6 +895,298 @@
     finish_run();
   endtask
 
+  // lock timeout
+  // the case runs dwells of one block, and its actions set LOCK_DWELLS to 4 in block 10, 1 in block 15 and 8 in
+  // block 22. locks start at dwells 5, 10, 15, 20 and 24, unique words in dwells 8 and 13 give messages that
+  // end in dwells 9 and 14, and the locks of dwells 15 and 20 run out at the starts of dwells 16 and 21.
+  localparam int MESSAGE_LOCKS [2] = '{5, 10};
+  localparam int DETECTION_AFTER_LOCK = 3;
+  localparam int TIMEOUT_DWELLS [2] = '{16, 21};
+  localparam int RESET_LOCK = 24;
+  localparam logic [31:0] LOCK_WORD = 32'h80020000;
+
+  localparam logic [31:0] IRQ_UNIQUE_WORD = 32'h00000002;
+  localparam logic [31:0] IRQ_MESSAGE = 32'h00000004;
+  localparam logic [31:0] IRQ_TIMEOUT = 32'h00000020;
+  localparam logic [31:0] IRQ_BITS_4_0 = 32'h0000001F;
+  localparam logic [31:0] IRQ_BITS_4_1 = 32'h0000001E;
+
+  // the block flag crosses in two cycles and the reader starts the block, the dwell start, in the third.
+  // IRQ_STATUS and irq take a cycle each, and an event register in the scheduler would add one.
+  localparam int TIMEOUT_IRQ_CYCLES = 5;
+
+  // a write frame loads its request on its last rising spi_sck edge
+  localparam real WRITE_REQUEST_NS = 55.5 * SPI_PERIOD;
+
+  int irq_rises = 0;
+  int irq_rise_cycle = 0;
+  int irq_fall_cycle = 0;
+  int sck_rise_cycle = 0;
+  int next_action = 0;
+
+  always @(posedge spi_sck)
+    sck_rise_cycle = core_cycles;
+
+  task automatic follow_irq();
+    forever begin
+      @(irq);
+      if (irq === 1'b1) begin
+        irq_rises++;
+        irq_rise_cycle = core_cycles;
+      end else begin
+        irq_fall_cycle = core_cycles;
+      end
+    end
+  endtask
+
+  // the case's actions due before a point of the run, then the point
+  task automatic advance_to(input int block, input int sample);
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    int due;
+    while (action_words[next_action] != '1 && action_words[next_action][47:32] != 16'h7FFF) begin
+      due = BLOCK_SAMPLES * int'(action_words[next_action][63:48]) + 32;
+      if (due > BLOCK_SAMPLES * block + sample)
+        break;
+      wait_sample(due);
+      address = action_words[next_action][47:32];
+      data = action_words[next_action][31:0];
+      if (address[15]) begin
+        spi_write({1'b0, address[14:0]}, data);
+      end else begin
+        spi_read(address, value);
+        if (value !== data)
+          fail($sformatf("block %0d address %04h: expected %08h, read %08h", due / BLOCK_SAMPLES, address, data,
+                         value));
+      end
+      next_action++;
+    end
+    wait_sample(BLOCK_SAMPLES * block + sample);
+  endtask
+
+  // count and time of the last rising core_clk edge, read on the falling edge after it
+  task automatic core_clock_phase(output int count, output realtime rise, output realtime period);
+    @(posedge core_clk);
+    rise = $realtime;
+    @(negedge core_clk);
+    count = core_cycles;
+    period = 2.0 * ($realtime - rise);
+  endtask
+
+  // a write whose request edge falls in the middle of the given core_clk cycle
+  task automatic write_in_cycle(input logic [15:0] address, input logic [31:0] data, input int cycle);
+    int count;
+    realtime rise;
+    realtime period;
+    realtime launch;
+    core_clock_phase(count, rise, period);
+    launch = rise + (real'(cycle - count) + 0.5) * period - WRITE_REQUEST_NS;
+    if (launch < $realtime) begin
+      fail($sformatf("write to %04h aimed at core cycle %0d, which is too close", address, cycle));
+      return;
+    end
+    #(launch - $realtime);
+    spi_write(address, data);
+    if (sck_rise_cycle != cycle)
+      fail($sformatf("write to %04h requested in core cycle %0d, aimed at %0d", address, sck_rise_cycle, cycle));
+  endtask
+
+  // core_clk cycle of the adc_clk edge that completes a block, from the edges eight samples before
+  task automatic predict_completion(input int block, output int cycle);
+    int last_edge;
+    realtime first;
+    realtime adc_edge_period;
+    realtime completion;
+    int count;
+    realtime rise;
+    realtime period;
+    last_edge = BLOCK_SAMPLES * (block + 1) + SAMPLE0_EDGE;
+    wait (release_edges == last_edge - 9);
+    first = $realtime;
+    wait (release_edges == last_edge - 8);
+    adc_edge_period = $realtime - first;
+    completion = $realtime + 8.0 * adc_edge_period;
+    core_clock_phase(count, rise, period);
+    cycle = count + int'($floor((completion - rise) / period));
+  endtask
+
+  // lock ended by a message
+  task automatic message_end_pass(input int lock);
+    int detection;
+    int rises;
+    string where;
+    detection = lock + DETECTION_AFTER_LOCK;
+    rises = irq_rises;
+    where = $sformatf("lock from dwell %0d", lock);
+
+    advance_to(lock + 1, 40);
+    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
+    check_read(REG_LOCK, LOCK_WORD, {where, ": LOCK"});
+    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
+
+    advance_to(detection + 1, 140);
+    check_field(REG_IRQ_STATUS, 32'h0000003E, IRQ_UNIQUE_WORD, {where, ": IRQ_STATUS after the unique word"});
+    check_field(REG_STATUS, 32'h00000012, 32'h00000012, {where, ": STATUS summing"});
+
+    // the message holds the lock over the next dwell start, which for the lock from dwell 10 is the one at
+    // which its four dwells run out
+    advance_to(detection + 2, 40);
+    check_field(REG_STATUS, 32'h00000012, 32'h00000012, {where, ": STATUS past the dwell start in the message"});
+    check_field(REG_IRQ_STATUS, 32'h0000003C, 32'h0, {where, ": IRQ_STATUS past the dwell start in the message"});
+    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
+
+    // the message ends about 117 samples into the dwell
+    advance_to(detection + 2, 160);
+    check_read(REG_IRQ_STATUS, IRQ_MESSAGE, {where, ": IRQ_STATUS once a message ended the lock"});
+    check_field(REG_STATUS, 32'h00000012, 32'h0, {where, ": STATUS once a message ended the lock"});
+    check_read(REG_LOCK, 32'h0, {where, ": LOCK once a message ended the lock"});
+
+    advance_to(detection + 3, 20);
+    check_field(REG_IRQ_STATUS, 32'h0000003C, IRQ_MESSAGE, {where, ": IRQ_STATUS at the next dwell start"});
+    if (irq_rises != rises)
+      fail({where, ": irq rose, with IRQ_MASK at the lock timeout alone"});
+  endtask
+
+  // lock that runs out, irq enabled
+  task automatic first_timeout_pass(output int latency, output int clear_latency);
+    int dwell;
+    int rises;
+    string where;
+    dwell = TIMEOUT_DWELLS[0];
+    where = $sformatf("lock timeout at dwell %0d", dwell);
+
+    advance_to(dwell, 40);
+    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
+    check_read(REG_LOCK, LOCK_WORD, {where, ": LOCK"});
+    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
+    check_read(REG_IRQ_STATUS, 32'h0, {where, ": IRQ_STATUS before"});
+    rises = irq_rises;
+
+    wait (completed_blocks == dwell + 1);
+    repeat (2 * TIMEOUT_IRQ_CYCLES) @(posedge core_clk);
+    latency = irq_rise_cycle - completion_cycle;
+    if (irq_rises != rises + 1)
+      fail($sformatf("%s: irq rose %0d times, expected once", where, irq_rises - rises));
+    else if (latency != TIMEOUT_IRQ_CYCLES && latency != TIMEOUT_IRQ_CYCLES + 1)
+      fail($sformatf("%s: irq rose %0d cycles after block %0d completed, expected %0d or %0d", where, latency,
+                     dwell, TIMEOUT_IRQ_CYCLES, TIMEOUT_IRQ_CYCLES + 1));
+    $display("lock timeout interrupt %0d cycles after block %0d completed", latency, dwell);
+    check_read(REG_IRQ_STATUS, IRQ_TIMEOUT, {where, ": IRQ_STATUS"});
+    check_field(REG_STATUS, 32'h00000012, 32'h0, {where, ": STATUS"});
+    check_read(REG_LOCK, 32'h0, {where, ": LOCK"});
+
+    // mask, then write 1 to clear
+    spi_write(REG_IRQ_MASK, IRQ_BITS_4_1);
+    if (irq !== 1'b0)
+      fail({where, ": irq high with IRQ_MASK bit 5 clear"});
+    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
+    if (irq !== 1'b1)
+      fail({where, ": irq low with IRQ_MASK bit 5 set"});
+    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
+    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, IRQ_TIMEOUT, {where, ": IRQ_STATUS after writing 1 to bits 4:0"});
+    write_in_cycle(REG_IRQ_STATUS, IRQ_TIMEOUT, core_cycles + 400);
+    clear_latency = irq_fall_cycle - sck_rise_cycle;
+    $display("clear of the lock timeout reaches irq %0d cycles after its request edge", clear_latency);
+    if (irq !== 1'b0)
+      fail({where, ": irq high after writing 1 to IRQ_STATUS bit 5"});
+    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, 32'h0, {where, ": IRQ_STATUS after writing 1 to bit 5"});
+  endtask
+
+  // lock that runs out in the cycle of a clear, irq masked
+  // the clear's request edge is placed from the two latencies to irq measured at the first timeout, so that
+  // the clear and the expiry reach IRQ_STATUS on the same clock edge.
+  task automatic second_timeout_pass(input int latency, input int clear_latency, input int rises_before);
+    int dwell;
+    int rises;
+    int completion;
+    string where;
+    dwell = TIMEOUT_DWELLS[1];
+    where = $sformatf("lock timeout at dwell %0d", dwell);
+
+    advance_to(dwell, 40);
+    if (irq_rises != rises_before)
+      fail({where, ": irq rose at a dwell start with no lock"});
+    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
+    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
+    check_read(REG_IRQ_STATUS, 32'h0, {where, ": IRQ_STATUS before"});
+    spi_write(REG_IRQ_MASK, IRQ_BITS_4_1);
+    rises = irq_rises;
+
+    predict_completion(dwell, completion);
+    write_in_cycle(REG_IRQ_STATUS, IRQ_TIMEOUT, completion + latency - clear_latency);
+    wait (completed_blocks == dwell + 1);
+    if (completion_cycle != completion)
+      fail($sformatf("%s: block %0d completed in core cycle %0d, predicted %0d", where, dwell, completion_cycle,
+                     completion));
+    repeat (2 * TIMEOUT_IRQ_CYCLES) @(posedge core_clk);
+    if (irq_rises != rises || irq !== 1'b0)
+      fail({where, ": irq rose with IRQ_MASK bit 5 clear"});
+    check_read(REG_IRQ_STATUS, IRQ_TIMEOUT, {where, ": IRQ_STATUS after a clear in the cycle of the expiry"});
+    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
+    if (irq !== 1'b1)
+      fail({where, ": irq low with the lock timeout pending and unmasked"});
+  endtask
+
+  // core reset in mid-lock, with the lock timeout pending
+  task automatic reset_lock_pass();
+    logic [31:0] value;
+    int rises;
+    advance_to(RESET_LOCK + 1, 40);
+    check_field(REG_STATUS, 32'h00000012, 32'h00000002, "STATUS before the core reset in mid-lock");
+    check_read(REG_LOCK, LOCK_WORD, "LOCK before the core reset in mid-lock");
+    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, IRQ_TIMEOUT, "IRQ_STATUS before the core reset in mid-lock");
+
+    // the fastest following frame, as in the reset_core run
+    spi_gap = 25.0;
+    spi_write(REG_RESET, 32'h00000001);
+    spi_read(REG_IRQ_STATUS, value);
+    spi_gap = 75.0;
+    expect_value("IRQ_STATUS in the first frame after the core reset in mid-lock", value, 32'h0);
+    if (irq !== 1'b0)
+      fail("irq high after the core reset in mid-lock");
+    check_field(REG_STATUS, 32'hFFFFFFFE, 32'h0, "STATUS after the core reset in mid-lock");
+    check_read(REG_ID, ID_VALUE, "ID after the core reset in mid-lock");
+    check_read(REG_IRQ_MASK, 32'h0, "IRQ_MASK after the core reset in mid-lock");
+    check_read(REG_LOCK, 32'h0, "LOCK after the core reset in mid-lock");
+    spi_write(REG_IRQ_MASK, 32'h0000003F);
+    check_read(REG_IRQ_MASK, 32'h0000003F, "IRQ_MASK after the core reset, all enabled");
+    rises = irq_rises;
+
+    // the first block after the reset starts a dwell
+    advance_to(RESET_LOCK + 2, 40);
+    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS one block after the core reset in mid-lock");
+    if (irq_rises != rises || irq !== 1'b0)
+      fail("irq rose after the core reset in mid-lock");
+  endtask
+
+  task automatic test_lock_timeout();
+    int latency;
+    int clear_latency;
+    int rises;
+    load_vectors("lock_timeout");
+    start_watchdog(32.0 * BLOCK_SAMPLES * ADC_PERIOD);
+    adc_source = SOURCE_VECTORS;
+    start_chip(2'b00);
+    write_configuration();
+    check_read(REG_ID, ID_VALUE, "ID");
+    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
+    check_read(REG_IRQ_MASK, IRQ_TIMEOUT, "IRQ_MASK with the lock timeout alone");
+    fork
+      follow_irq();
+    join_none
+
+    message_end_pass(MESSAGE_LOCKS[0]);
+    message_end_pass(MESSAGE_LOCKS[1]);
+    first_timeout_pass(latency, clear_latency);
+    rises = irq_rises;
+    second_timeout_pass(latency, clear_latency, rises);
+    reset_lock_pass();
+    if (action_words[next_action][47:32] != 16'h7FFF)
+      fail("the case's actions were not all played");
+    finish_run();
+  endtask
+
   // memory BIST
   // The SRAM models take +sram_fault_after=5 in this run and plant one stuck cell, from the second
   // march on, in sample buffer 1, lane 2 state, metric bank 0 and message buffer 0.
@@ -963,9 +1259,7 @@
     finish_run();
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("period_ns=%f", core_period));
+  task automatic run_test();
     $display("test %s, core_clk period %0.3f ns", test_name, core_period);
     case (test_name)
       "workload", "fullscale", "ordering", "centre", "message", "lock":
@@ -980,6 +1274,8 @@
         test_overrun();
       "writeback":
         test_writeback();
+      "lock_timeout":
+        test_lock_timeout();
       "bist":
         test_bist();
       default: begin
@@ -987,6 +1283,24 @@
         finish_run();
       end
     endcase
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("period_ns=%f", core_period));
+    run_test();
+
+    // second test
+    // disable fork ends the first test's watchdog, which would otherwise fire in the second. $finish lets this
+    // process run on to its next wait, so the error count is what keeps a failed first test from going on.
+    if (errors == 0 && then_name != "") begin
+      disable fork;
+      rst_n = 1'b0;
+      test_name = then_name;
+      then_name = "";
+      run_test();
+    end
   end
 
 endmodule
