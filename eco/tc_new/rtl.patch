diff -ruN a/rtl/che_regs.sv b/rtl/che_regs.sv
--- a/rtl/che_regs.sv	2026-12-25 06:39:15.327252185 +0000
+++ b/rtl/che_regs.sv	2026-12-25 06:39:15.461169868 +0000
@@ -29,6 +29,7 @@
   input  logic [3:0]   slot_index,
   input  logic [3:0]   buffer_full,
   input  logic [15:0]  tc_value,
+  input  logic         tc_valid,
   input  logic         window_dropped,
   input  logic         set_overrun,
   input  logic         set_late
@@ -54,6 +55,8 @@
   logic       drx_request_next;
   logic [2:0] flags;
   logic [2:0] flags_clear;
+  logic       tc_read;
+  logic       tc_new;
 
   assign write_access = acc_en && acc_write;
 
@@ -119,6 +122,19 @@
     end
   end
 
+  // Flag a timing correction that no TC read has taken yet
+  // A read at the edge that samples tc_valid already returns the new value,
+  // so the read wins.
+  assign tc_read = acc_en && !acc_write && acc_addr == ADDR_TC;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tc_new <= 1'b0;
+    end else begin
+      tc_new <= (tc_new | tc_valid) & ~tc_read;
+    end
+  end
+
   // Write the midamble table through one clock gate per register
   for (genvar i = 0; i < 8; i++) begin : g_midamble
     logic        load;
@@ -206,7 +222,7 @@
           case (acc_addr)
             ADDR_ID:     acc_rdata = ID_VALUE;
             ADDR_CTRL:   acc_rdata = {31'd0, drx_request};
-            ADDR_STATUS: acc_rdata = {10'd0, LANES_FIELD, buffer_full, slot_index, 2'b00, matrix_ready, set_complete, 1'b0, state};
+            ADDR_STATUS: acc_rdata = {10'd0, LANES_FIELD, buffer_full, slot_index, 1'b0, tc_new, matrix_ready, set_complete, 1'b0, state};
             ADDR_FLAGS:  acc_rdata = {29'd0, flags};
             ADDR_WINDOW: acc_rdata = {22'd0, window_offset};
             ADDR_SHIFTS: acc_rdata = {19'd0, block_shift, 4'd0, cr_shift};
diff -ruN a/rtl/rouen_che.sv b/rtl/rouen_che.sv
--- a/rtl/rouen_che.sv	2026-12-25 06:39:15.327328628 +0000
+++ b/rtl/rouen_che.sv	2026-12-25 06:39:15.461431068 +0000
@@ -508,7 +508,9 @@
   );
 
   // Read REVISION
-  che_revision u_revision (
+  che_revision #(
+    .METAL (4'd1)
+  ) u_revision (
     .acc_en    (acc_en),
     .acc_write (acc_write),
     .acc_addr  (acc_addr),
@@ -545,6 +547,7 @@
     .slot_index     (slot_index),
     .buffer_full    (buffer_full),
     .tc_value       (tc_value),
+    .tc_valid       (tc_valid),
     .window_dropped (window_dropped),
     .set_overrun    (set_overrun),
     .set_late       (set_late)
