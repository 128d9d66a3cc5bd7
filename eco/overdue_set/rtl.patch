diff -ruN a/rtl/che_sequencer.sv b/rtl/che_sequencer.sv
--- a/rtl/che_sequencer.sv	2026-12-25 19:55:12.228049396 +0000
+++ b/rtl/che_sequencer.sv	2026-12-25 19:55:12.390824652 +0000
@@ -64,6 +64,8 @@
   logic [3:0]       slot_q;
   logic [3:0][3:0]  buffer_tag;
   logic [3:0]       strobe_passed;
+  logic [3:0]       window_tag;
+  logic             window_late;
   logic             engine_idle;
   logic             drx_take;
   logic             live_entry;
@@ -104,7 +106,7 @@
   end
 
   // Skip the matrix phase once the set's strobe has passed
-  assign skip_matrix = state_q == STATE_LIVE && strobe_passed[current];
+  assign skip_matrix = state_q == STATE_LIVE && window_late;
 
   // Step through the states and the engine phases
   always_ff @(posedge clk or negedge rst_n) begin
@@ -117,6 +119,8 @@
       slot_q <= 4'd0;
       buffer_tag <= '0;
       strobe_passed <= 4'b0000;
+      window_tag <= 4'd0;
+      window_late <= 1'b0;
       engine_on <= 1'b0;
       cor_start <= 1'b0;
       cor_buffer <= 2'd0;
@@ -154,9 +158,16 @@
       end
 
       // Release a correlated buffer
+      // Capture can arm the released buffer before this window's set is made, so the window's tag and late flag
+      // move to registers of their own, and every later strobe marks the set late.
       if (step == STEP_CORRELATE && cor_done) begin
         buffer_release <= 1'b1;
         release_index <= current;
+        window_tag <= buffer_tag[current];
+        window_late <= strobe_passed[current];
+      end
+      if (strobe) begin
+        window_late <= 1'b1;
       end
 
       // Publish the timing correction
@@ -244,7 +255,7 @@
               mtx_start <= 1'b1;
               mtx_region <= current;
               set_start <= 1'b1;
-              set_tag <= buffer_tag[current];
+              set_tag <= window_tag;
               set_warmup <= state_q == STATE_WARM;
             end
           end
diff -ruN a/rtl/rouen_che.sv b/rtl/rouen_che.sv
--- a/rtl/rouen_che.sv	2026-12-25 19:55:12.228148683 +0000
+++ b/rtl/rouen_che.sv	2026-12-25 19:55:12.391076223 +0000
@@ -509,7 +509,8 @@
 
   // Read REVISION
   che_revision #(
-    .METAL (4'd1)
+    .MINOR (4'd4),
+    .METAL (4'd0)
   ) u_revision (
     .acc_en    (acc_en),
     .acc_write (acc_write),
