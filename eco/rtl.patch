diff -ru a/rtl/rar_core.v b/rtl/rar_core.v
--- a/rtl/rar_core.v
+++ b/rtl/rar_core.v
@@ -464,6 +464,7 @@
     wire [21:0]         lock_centre;
     wire [8*64-1:0]     candidates;
     wire                dwell_done_pulse;
+    wire                lock_timeout_pulse;
     wire [7:0]          dwell_count;
 
     wire block_drained = ~block_busy & ~(|lane_busy) & combiner_idle;
@@ -471,41 +472,42 @@
     rar_scheduler #(
         .LANES(LANES)
     ) u_scheduler (
-        .clk             (core_clk),
-        .reset_n         (receiver_reset_n),
-        .init_busy       (init_busy),
-        .block_start     (block_start),
-        .block_drained   (block_drained),
-        .dwell_blocks    (dwell_blocks),
-        .fstep           (fstep),
-        .tstep           (tstep),
-        .frame_symbols   (frame_symbols),
-        .bin_symbols     (bin_symbols),
-        .centre_threshold(centre_threshold),
-        .lock_threshold  (lock_threshold),
-        .lock_dwells     (lock_dwells),
-        .search_centres  (search_centres),
-        .uw_detect       (uw_detect_pulse),
-        .summing         (summing),
-        .message_complete(message_complete_pulse),
-        .metric_read     (metric_read),
-        .metric_address  (metric_address),
-        .metric_done     (metric_done),
-        .metric_data     (metric_data),
-        .bank_enable     (walk_enable),
-        .bank_write      (walk_write),
-        .bank_address    (walk_address),
-        .bank_wdata      (walk_wdata),
-        .bank_mask       (walk_mask),
-        .bank_rdata      (walk_rdata),
-        .active_bank     (active_bank),
-        .active_centres  (active_centres),
-        .lane_clear      (lane_clear),
-        .locked          (locked),
-        .lock_centre     (lock_centre),
-        .candidates      (candidates),
-        .dwell_done_pulse(dwell_done_pulse),
-        .dwell_count     (dwell_count)
+        .clk               (core_clk),
+        .reset_n           (receiver_reset_n),
+        .init_busy         (init_busy),
+        .block_start       (block_start),
+        .block_drained     (block_drained),
+        .dwell_blocks      (dwell_blocks),
+        .fstep             (fstep),
+        .tstep             (tstep),
+        .frame_symbols     (frame_symbols),
+        .bin_symbols       (bin_symbols),
+        .centre_threshold  (centre_threshold),
+        .lock_threshold    (lock_threshold),
+        .lock_dwells       (lock_dwells),
+        .search_centres    (search_centres),
+        .uw_detect         (uw_detect_pulse),
+        .summing           (summing),
+        .message_complete  (message_complete_pulse),
+        .metric_read       (metric_read),
+        .metric_address    (metric_address),
+        .metric_done       (metric_done),
+        .metric_data       (metric_data),
+        .bank_enable       (walk_enable),
+        .bank_write        (walk_write),
+        .bank_address      (walk_address),
+        .bank_wdata        (walk_wdata),
+        .bank_mask         (walk_mask),
+        .bank_rdata        (walk_rdata),
+        .active_bank       (active_bank),
+        .active_centres    (active_centres),
+        .lane_clear        (lane_clear),
+        .locked            (locked),
+        .lock_centre       (lock_centre),
+        .candidates        (candidates),
+        .dwell_done_pulse  (dwell_done_pulse),
+        .lock_timeout_pulse(lock_timeout_pulse),
+        .dwell_count       (dwell_count)
     );
 
     // soft combiner and message buffers
@@ -687,6 +689,7 @@
         .uw_detect_pulse       (uw_detect_pulse),
         .message_complete_pulse(message_complete_pulse),
         .overrun_pulse         (overrun_pulse),
+        .lock_timeout_pulse    (lock_timeout_pulse),
         .irq                   (irq),
         .metric_read           (metric_read),
         .metric_address        (metric_address),
diff -ru a/rtl/rar_regfile.v b/rtl/rar_regfile.v
--- a/rtl/rar_regfile.v
+++ b/rtl/rar_regfile.v
@@ -54,6 +54,7 @@
     input  wire                uw_detect_pulse,
     input  wire                message_complete_pulse,
     input  wire                overrun_pulse,
+    input  wire                lock_timeout_pulse,
     output reg                 irq,
 
     output reg                 metric_read,
@@ -67,7 +68,7 @@
     input  wire [31:0]         message_data
 );
 
-    localparam [31:0] CHIP_ID = 32'h52415201;
+    localparam [31:0] CHIP_ID = 32'h52415202;
 
     localparam [15:0] ADDRESS_ID = 16'h0000;
     localparam [15:0] ADDRESS_RESET = 16'h0001;
@@ -98,8 +99,8 @@
 
     reg        request_reference;
     reg [1:0]  settle_count;
-    reg [4:0]  irq_status;
-    reg [4:0]  irq_mask;
+    reg [5:0]  irq_status;
+    reg [5:0]  irq_mask;
     reg        overrun;
     reg        bist_done_previous;
     reg [7:0]  dwell_blocks_value;
@@ -146,7 +147,7 @@
     // configuration registers
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
-            irq_mask <= 5'd0;
+            irq_mask <= 6'd0;
             dwell_blocks_value <= 8'd4;
             fstep <= 16'h0400;
             tstep <= 6'd7;
@@ -161,7 +162,7 @@
             fe_ctrl_core <= 7'd0;
         end else if (write) begin
             case (request_address)
-                ADDRESS_IRQ_MASK: irq_mask <= request_data[4:0];
+                ADDRESS_IRQ_MASK: irq_mask <= request_data[5:0];
                 ADDRESS_DWELL_BLOCKS: dwell_blocks_value <= request_data[7:0];
                 ADDRESS_FSTEP: fstep <= request_data[15:0];
                 ADDRESS_TSTEP: tstep <= request_data[5:0];
@@ -222,13 +223,14 @@
     end
 
     // interrupt status, a new event wins over a clear in the same cycle
-    wire [4:0] irq_clear = (write & (request_address == ADDRESS_IRQ_STATUS)) ? request_data[4:0] : 5'd0;
+    wire [5:0] irq_clear = (write & (request_address == ADDRESS_IRQ_STATUS)) ? request_data[5:0] : 6'd0;
     wire       bist_done_rise = bist_done & ~bist_done_previous;
-    wire [4:0] irq_events = {bist_done_rise, overrun_pulse, message_complete_pulse, uw_detect_pulse, dwell_done_pulse};
+    wire [5:0] irq_events = {lock_timeout_pulse, bist_done_rise, overrun_pulse, message_complete_pulse, uw_detect_pulse,
+                             dwell_done_pulse};
 
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
-            irq_status <= 5'd0;
+            irq_status <= 6'd0;
             bist_done_previous <= 1'b0;
             overrun <= 1'b0;
             irq <= 1'b0;
@@ -248,8 +250,8 @@
             ADDRESS_ID: register_value = CHIP_ID;
             ADDRESS_RESET: register_value = {30'd0, ~capture_reset_n, 1'b0};
             ADDRESS_STATUS: register_value = {16'd0, dwell_count, 3'd0, summing, active_bank, overrun, locked, init_busy};
-            ADDRESS_IRQ_STATUS: register_value = {27'd0, irq_status};
-            ADDRESS_IRQ_MASK: register_value = {27'd0, irq_mask};
+            ADDRESS_IRQ_STATUS: register_value = {26'd0, irq_status};
+            ADDRESS_IRQ_MASK: register_value = {26'd0, irq_mask};
             ADDRESS_DWELL_BLOCKS: register_value = {24'd0, dwell_blocks_value};
             ADDRESS_FSTEP: register_value = {16'd0, fstep};
             ADDRESS_TSTEP: register_value = {26'd0, tstep};
diff -ru a/rtl/rar_scheduler.v b/rtl/rar_scheduler.v
--- a/rtl/rar_scheduler.v
+++ b/rtl/rar_scheduler.v
@@ -35,6 +35,7 @@
     output wire [21:0]         lock_centre,
     output wire [8*64-1:0]     candidates,
     output reg                 dwell_done_pulse,
+    output reg                 lock_timeout_pulse,
     output reg  [7:0]          dwell_count
 );
 
@@ -158,6 +159,9 @@
     wire lock_kept = locked & ~lock_expired & ~message_complete;
     wire lock_taken = ~locked & lock_offer;
 
+    // a message that completes on the expiring dwell start ends the lock as a message, not as a timeout
+    wire lock_timeout = locked & lock_expired & ~message_complete;
+
     reg [LANES*34-1:0] next_centres;
     reg [LANES-1:0]    centre_changed;
     reg [LANES-1:0]    entry_qualified;
@@ -206,9 +210,11 @@
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             locked <= 1'b0;
+            lock_timeout_pulse <= 1'b0;
             idle_dwells <= 8'd0;
             detect_seen <= 1'b0;
         end else begin
+            lock_timeout_pulse <= dwell_start & lock_timeout;
             if (dwell_start) begin
                 locked <= lock_kept | lock_taken;
                 idle_dwells <= (lock_taken | detect_seen | uw_detect | summing) ? 8'd0 : idle_dwells + 8'd1;
