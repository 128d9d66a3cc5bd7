diff -ruN a/rtl/che_jd_port.sv b/rtl/che_jd_port.sv
--- a/rtl/che_jd_port.sv	2026-12-24 08:59:48.188691511 +0000
+++ b/rtl/che_jd_port.sv	2026-12-24 08:59:48.392296427 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic [10:0] jd_addr,
   input  logic        jd_valid,
   input  logic        jd_matrix_done,
@@ -32,6 +33,7 @@
   output logic        presented,
   output logic        set_overrun,
   output logic        set_late,
+  input  logic        mbist_busy,
   input  logic [1:0]  mbist_select,
   input  logic        mbist_clear,
   input  logic        mbist_enable,
@@ -272,6 +274,8 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[0]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
@@ -300,6 +304,8 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[1]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
diff -ruN a/rtl/che_mbist.sv b/rtl/che_mbist.sv
--- a/rtl/che_mbist.sv	2026-12-24 08:59:48.187249567 +0000
+++ b/rtl/che_mbist.sv	2026-12-24 08:59:48.391884164 +0000
@@ -3,6 +3,7 @@
 module che_mbist (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
   input  logic            acc_en,
   input  logic            acc_write,
   input  logic [15:0]     acc_addr,
@@ -38,6 +39,8 @@
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
   localparam logic [2:0] LAST_BACKGROUND = 3'd6;
 
+  logic             gated_clk;
+  logic             clock_enable;
   logic             write_access;
   logic             read_access;
   logic             ctrl_write;
@@ -72,6 +75,17 @@
   assign ctrl_write = write_access && acc_addr == ADDR_MBIST_CTRL;
   assign start_request = ctrl_write && acc_wdata[0];
 
+  // Stop the controller's clock outside a test
+  // Between tests its registers change only on a register write: SELECT, the refused flag and START itself.
+  assign clock_enable = busy || write_access;
+
+  che_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   // Take START only in IDLE and with no DRX request pending
   // A pending request would move the sequencer out of IDLE at this same edge.
   assign start = start_request && !busy && state == STATE_IDLE && !drx_request;
@@ -81,7 +95,7 @@
   assign refused_clear = write_access && acc_addr == ADDR_FLAGS && acc_wdata[3];
 
   // Hold MBIST_REFUSED, setting first
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       refused <= 1'b0;
     end else begin
@@ -90,7 +104,7 @@
   end
 
   // Take SELECT while no test runs
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       select <= 6'h3F;
     end else if (ctrl_write && !busy) begin
@@ -102,7 +116,7 @@
   // The drain counts the five edges from the command's last operation to the end of BUSY. The test enable falls
   // after two of them, the last read's bytes are compared after four, and the collars keep the first failing
   // read at the fifth, the edge at which BUSY falls.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
       done <= 1'b0;
@@ -130,7 +144,7 @@
   assign last_address = count == 9'd511;
   assign last_operation = last_address && step_element == LAST_ELEMENT && step_background == LAST_BACKGROUND;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= 9'd0;
       second <= 1'b0;
@@ -167,7 +181,7 @@
   assign step_address = (step_element == 3'd3 || step_element == 3'd4) ? ~count : count;
 
   // Register the command for the collars
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
       memory <= 1'b0;
diff -ruN a/rtl/che_mbist_collar.sv b/rtl/che_mbist_collar.sv
--- a/rtl/che_mbist_collar.sv	2026-12-24 08:59:48.188833477 +0000
+++ b/rtl/che_mbist_collar.sv	2026-12-24 08:59:48.391573231 +0000
@@ -7,6 +7,8 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_mode,
+  input  logic             scan_en,
+  input  logic             busy,
   input  logic             select,
   input  logic             clear,
   input  logic             enable,
@@ -29,6 +31,7 @@
   output logic [2:0]       fail_background
 );
 
+  logic             gated_clk;
   logic             active;
   logic             enable_q;
   logic             memory_q;
@@ -78,12 +81,23 @@
     return stripes ^ {WIDTH{word_polarity}};
   endfunction
 
+  // Stop the collar's clock outside a test
+  // BUSY falls at the edge that keeps the last read's result, which BUSY still enables, and the command inputs stay
+  // at zero until the next START. Only the compare stage would change while the gate is closed, and no read is in
+  // flight then to use it.
+  che_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (busy),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   // Idle the port of an unselected memory
   // A word of W bits needs log2(W) + 1 backgrounds, so the 32-bit memory sits out background 6.
   assign active = select && (WIDTH == 64 || background != 3'd6);
 
   // Register the command at the pins
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable_q <= 1'b0;
       memory_q <= 1'b0;
@@ -116,7 +130,7 @@
   assign bist_din = data_q;
 
   // Follow each read through the macro and its data-out register
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_memory <= 1'b0;
       address_memory <= 9'd0;
@@ -149,7 +163,7 @@
   // edge at which the test's busy flag falls.
   assign difference = dout ^ test_word(background_dout, 1'b0);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       byte_any <= '0;
       byte_all <= '0;
@@ -174,7 +188,7 @@
   assign mismatch = read_compare && (polarity_compare ? !(&byte_all) : |byte_any);
 
   // Keep the first failing read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       fail <= 1'b0;
       fail_address <= 9'd0;
@@ -195,9 +209,9 @@
 
   // Check that the test multiplexer switches only between accesses
   // The last edge's values are kept in registers of their own, which a reset clears like the pins' registers,
-  // because the engine branch stops during a core reset and $past would reach back over it. Only the
+  // because the collar's clock stops between tests and during a core reset and $past would reach back over it. Only the
   // assertions read them, so synthesis leaves them out.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable_past <= 1'b0;
       memory_past <= 1'b0;
@@ -208,8 +222,8 @@
   end
 
   /* verilator lint_off SYNCASYNCNET */
-  assert property (@(posedge clk) disable iff (!rst_n) enable_q != enable_past |-> !memory_q && !memory_past);
-  assert property (@(posedge clk) disable iff (!rst_n) memory_q |-> enable_q);
+  assert property (@(posedge gated_clk) disable iff (!rst_n) enable_q != enable_past |-> !memory_q && !memory_past);
+  assert property (@(posedge gated_clk) disable iff (!rst_n) memory_q |-> enable_q);
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
diff -ruN a/rtl/che_sample_mem.sv b/rtl/che_sample_mem.sv
--- a/rtl/che_sample_mem.sv	2026-12-24 08:59:48.187778298 +0000
+++ b/rtl/che_sample_mem.sv	2026-12-24 08:59:48.392067017 +0000
@@ -20,6 +20,7 @@
   output logic [NSTALL-1:0] stall,
   output logic [63:0]       dout0,
   output logic [63:0]       dout1,
+  input  logic              mbist_busy,
   input  logic [1:0]        mbist_select,
   input  logic              mbist_clear,
   input  logic              mbist_enable,
@@ -156,6 +157,8 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[0]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
@@ -184,6 +187,8 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[1]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
diff -ruN a/rtl/rouen_che.sv b/rtl/rouen_che.sv
--- a/rtl/rouen_che.sv	2026-12-24 08:59:48.188360009 +0000
+++ b/rtl/rouen_che.sv	2026-12-24 08:59:52.338703742 +0000
@@ -242,6 +242,7 @@
     .stall        (stall),
     .dout0        (smp_dout0),
     .dout1        (smp_dout1),
+    .mbist_busy            (mbist_busy),
     .mbist_select          (mbist_select[1:0]),
     .mbist_clear           (mbist_clear),
     .mbist_enable          (mbist_enable),
@@ -333,6 +334,8 @@
     .clk             (clk_engine),
     .rst_n           (rst_core_sync_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[2]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
@@ -361,6 +364,8 @@
     .clk             (clk_engine),
     .rst_n           (rst_core_sync_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
+    .busy            (mbist_busy),
     .select          (mbist_select[3]),
     .clear           (mbist_clear),
     .enable          (mbist_enable),
@@ -435,6 +440,7 @@
     .clk             (clk_core),
     .rst_n           (rst_core_sync_n),
     .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .jd_addr         (jd_addr),
     .jd_valid        (jd_valid),
     .jd_matrix_done  (jd_matrix_done),
@@ -463,6 +469,7 @@
     .presented       (presented),
     .set_overrun     (set_overrun),
     .set_late        (set_late),
+    .mbist_busy            (mbist_busy),
     .mbist_select          (mbist_select[5:4]),
     .mbist_clear           (mbist_clear),
     .mbist_enable          (mbist_enable),
@@ -578,6 +585,7 @@
   che_mbist u_mbist (
     .clk             (clk_core),
     .rst_n           (rst_core_sync_n),
+    .scan_en         (scan_en),
     .acc_en          (acc_en),
     .acc_write       (acc_write),
     .acc_addr        (acc_addr),
