diff -ruN a/rtl/che_metal_tie.sv b/rtl/che_metal_tie.sv
--- a/rtl/che_metal_tie.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/che_metal_tie.sv	2026-12-24 18:25:36.340007665 +0000
@@ -0,0 +1,28 @@
+// Rouen-CHE metal-programmable bit
+// One tie-high and one tie-low cell side by side, with the bit's net on the
+// one that VALUE names. The other cell's output stays unconnected. A
+// metal-only revision moves the net to the other cell by changing metal and
+// via shapes alone, so both cells are kept by synthesis and layout.
+
+module che_metal_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic high;
+  logic low;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/che_reg_cdc.sv b/rtl/che_reg_cdc.sv
--- a/rtl/che_reg_cdc.sv	2026-12-24 18:25:36.332891000 +0000
+++ b/rtl/che_reg_cdc.sv	2026-12-24 18:25:36.519460984 +0000
@@ -16,7 +16,8 @@
   output logic [15:0] acc_addr,
   output logic [31:0] acc_wdata,
   input  logic [31:0] acc_rdata,
-  input  logic [31:0] mbist_rdata
+  input  logic [31:0] mbist_rdata,
+  input  logic [31:0] rev_rdata
 );
 
   logic        reg_up;
@@ -128,9 +129,9 @@
   // Take the read data at the access
   assign core_rdata_next = acc_en ? acc_rdata : core_rdata;
 
-  // Merge the memory test's read data, which is zero but for its own registers
+  // Merge the memory test's read data and REVISION's, each zero but for its own registers
   always_ff @(posedge clk_core) begin
-    core_rdata <= core_rdata_next | mbist_rdata;
+    core_rdata <= core_rdata_next | mbist_rdata | rev_rdata;
   end
 
 endmodule
diff -ruN a/rtl/che_revision.sv b/rtl/che_revision.sv
--- a/rtl/che_revision.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/che_revision.sv	2026-12-24 18:25:36.342368341 +0000
@@ -0,0 +1,37 @@
+// Rouen-CHE revision register
+// REVISION is read-only and holds no flop. The unit decodes the core-side
+// access and drives its read data, zero at every other address, which the
+// register crossing ORs into the read data in front of its read register.
+// MAJOR and MINOR are constants of the release. Each METAL bit comes from a
+// tie pair that a metal-only revision can swap.
+
+module che_revision #(
+  parameter logic [3:0] MAJOR = 4'd1,
+  parameter logic [3:0] MINOR = 4'd3,
+  parameter logic [3:0] METAL = 4'd0
+) (
+  input  logic        acc_en,
+  input  logic        acc_write,
+  input  logic [15:0] acc_addr,
+  output logic [31:0] rev_rdata
+);
+
+  localparam logic [15:0] ADDR_REVISION = 16'h000A;
+
+  logic [3:0] metal;
+  logic       read_access;
+
+  // One tie pair per METAL bit
+  for (genvar n = 0; n < 4; n++) begin : g_metal
+    che_metal_tie #(
+      .VALUE (METAL[n])
+    ) u_metal_tie (
+      .value (metal[n])
+    );
+  end
+
+  // Read REVISION
+  assign read_access = acc_en && !acc_write && acc_addr == ADDR_REVISION;
+  assign rev_rdata = read_access ? {16'd0, MAJOR, MINOR, 4'd0, metal} : 32'd0;
+
+endmodule
diff -ruN a/rtl/rouen_che.sv b/rtl/rouen_che.sv
--- a/rtl/rouen_che.sv	2026-12-24 18:25:36.331697021 +0000
+++ b/rtl/rouen_che.sv	2026-12-24 18:25:36.519744295 +0000
@@ -142,6 +142,7 @@
   logic               engine_enable;
   logic               mbist_busy;
   logic [31:0]        mbist_rdata;
+  logic [31:0]        rev_rdata;
   logic [5:0]         mbist_select;
   logic               mbist_clear;
   logic               mbist_enable;
@@ -502,7 +503,16 @@
     .acc_addr   (acc_addr),
     .acc_wdata  (acc_wdata),
     .acc_rdata  (acc_rdata),
-    .mbist_rdata (mbist_rdata)
+    .mbist_rdata (mbist_rdata),
+    .rev_rdata  (rev_rdata)
+  );
+
+  // Read REVISION
+  che_revision u_revision (
+    .acc_en    (acc_en),
+    .acc_write (acc_write),
+    .acc_addr  (acc_addr),
+    .rev_rdata (rev_rdata)
   );
 
   // Hold the registers and tables
