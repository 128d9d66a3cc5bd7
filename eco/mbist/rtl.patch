diff -ruN a/rtl/che_jd_port.sv b/rtl/che_jd_port.sv
--- a/rtl/che_jd_port.sv	2026-12-24 00:31:53.518199460 +0000
+++ b/rtl/che_jd_port.sv	2026-12-24 00:35:06.986213559 +0000
@@ -31,7 +31,20 @@
   output logic        set_complete,
   output logic        presented,
   output logic        set_overrun,
-  output logic        set_late
+  output logic        set_late,
+  input  logic [1:0]  mbist_select,
+  input  logic        mbist_clear,
+  input  logic        mbist_enable,
+  input  logic        mbist_memory,
+  input  logic        mbist_write,
+  input  logic [8:0]  mbist_address,
+  input  logic [2:0]  mbist_element,
+  input  logic [2:0]  mbist_background,
+  input  logic        mbist_polarity,
+  output logic [1:0]  mbist_fail,
+  output logic [1:0][8:0] mbist_fail_address,
+  output logic [1:0][2:0] mbist_fail_element,
+  output logic [1:0][2:0] mbist_fail_background
 );
 
   typedef enum logic [1:0] {
@@ -78,6 +91,19 @@
   logic [31:0] corr_sram_dout;
   logic [31:0] corr_dout_q;
 
+  logic        comb_bist_en;
+  logic        comb_bist_men;
+  logic        comb_bist_wen;
+  logic        comb_bist_ren;
+  logic [8:0]  comb_bist_addr;
+  logic [63:0] comb_bist_din;
+  logic        corr_bist_en;
+  logic        corr_bist_men;
+  logic        corr_bist_wen;
+  logic        corr_bist_ren;
+  logic [8:0]  corr_bist_addr;
+  logic [31:0] corr_bist_din;
+
   // Apply done, start, strobe, completion and DRX entry in that order
   always_comb begin
     set_state_next = set_state;
@@ -206,7 +232,13 @@
     .ren  (!comb_wen),
     .addr (comb_sram_addr),
     .din  (comb_wdata),
-    .dout (comb_sram_dout)
+    .dout (comb_sram_dout),
+    .bist_en   (comb_bist_en),
+    .bist_men  (comb_bist_men),
+    .bist_wen  (comb_bist_wen),
+    .bist_ren  (comb_bist_ren),
+    .bist_addr (comb_bist_addr),
+    .bist_din  (comb_bist_din)
   );
 
   che_sram_512x32 u_corr_mem (
@@ -216,7 +248,13 @@
     .ren  (jd_corr_read),
     .addr (corr_sram_addr),
     .din  (corr_wdata),
-    .dout (corr_sram_dout)
+    .dout (corr_sram_dout),
+    .bist_en   (corr_bist_en),
+    .bist_men  (corr_bist_men),
+    .bist_wen  (corr_bist_wen),
+    .bist_ren  (corr_bist_ren),
+    .bist_addr (corr_bist_addr),
+    .bist_din  (corr_bist_din)
   );
 
   // Register the memory outputs at their pins
@@ -227,6 +265,63 @@
 
   assign comb_dout = comb_dout_q;
 
+  // Test both matrix memories at their data-out registers
+  che_mbist_collar #(
+    .WIDTH (64)
+  ) u_comb_collar (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[0]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (comb_dout_q),
+    .bist_en         (comb_bist_en),
+    .bist_men        (comb_bist_men),
+    .bist_wen        (comb_bist_wen),
+    .bist_ren        (comb_bist_ren),
+    .bist_addr       (comb_bist_addr),
+    .bist_din        (comb_bist_din),
+    .fail            (mbist_fail[0]),
+    .fail_address    (mbist_fail_address[0]),
+    .fail_element    (mbist_fail_element[0]),
+    .fail_background (mbist_fail_background[0])
+  );
+
+  che_mbist_collar #(
+    .WIDTH (32)
+  ) u_corr_collar (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[1]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (corr_dout_q),
+    .bist_en         (corr_bist_en),
+    .bist_men        (corr_bist_men),
+    .bist_wen        (corr_bist_wen),
+    .bist_ren        (corr_bist_ren),
+    .bist_addr       (corr_bist_addr),
+    .bist_din        (corr_bist_din),
+    .fail            (mbist_fail[1]),
+    .fail_address    (mbist_fail_address[1]),
+    .fail_element    (mbist_fail_element[1]),
+    .fail_background (mbist_fail_background[1])
+  );
+
   // Track each read to the output register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/che_mbist.sv b/rtl/che_mbist.sv
--- a/rtl/che_mbist.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/che_mbist.sv	2026-12-24 01:40:29.309681812 +0000
@@ -0,0 +1,225 @@
+// Rouen-CHE memory test controller
+
+module che_mbist (
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic            acc_en,
+  input  logic            acc_write,
+  input  logic [15:0]     acc_addr,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [31:0]     acc_wdata,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [2:0]      state,
+  input  logic            drx_request,
+  output logic [31:0]     mbist_rdata,
+  output logic            mbist_busy,
+  output logic [5:0]      select,
+  output logic            clear,
+  output logic            enable,
+  output logic            memory,
+  output logic            write,
+  output logic [8:0]      address,
+  output logic [2:0]      element,
+  output logic [2:0]      background,
+  output logic            polarity,
+  input  logic [5:0]      fail,
+  input  logic [5:0][8:0] fail_address,
+  input  logic [5:0][2:0] fail_element,
+  input  logic [5:0][2:0] fail_background
+);
+
+  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
+  localparam logic [15:0] ADDR_FLAGS        = 16'h0003;
+  localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h0040;
+  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0041;
+  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0048;
+
+  localparam logic [2:0] STATE_IDLE = 3'd0;
+  localparam logic [2:0] LAST_ELEMENT = 3'd5;
+  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
+
+  logic             write_access;
+  logic             read_access;
+  logic             ctrl_write;
+  logic             start_request;
+  logic             start;
+  logic             refuse;
+  logic             refused_clear;
+  logic             refused;
+
+  logic             busy;
+  logic             done;
+  logic             running;
+  logic [4:0]       drain;
+
+  logic [8:0]       count;
+  logic             second;
+  logic [2:0]       step_element;
+  logic [2:0]       step_background;
+  logic             two_operations;
+  logic             last_address;
+  logic             last_operation;
+  logic             step_write;
+  logic             step_polarity;
+  logic [8:0]       step_address;
+
+  logic             fail_register;
+  logic [7:0][31:0] fail_word;
+
+  // Decode the register access
+  assign write_access = acc_en && acc_write;
+  assign read_access = acc_en && !acc_write;
+  assign ctrl_write = write_access && acc_addr == ADDR_MBIST_CTRL;
+  assign start_request = ctrl_write && acc_wdata[0];
+
+  // Take START only in IDLE and with no DRX request pending
+  // A pending request would move the sequencer out of IDLE at this same edge.
+  assign start = start_request && !busy && state == STATE_IDLE && !drx_request;
+
+  // Refuse a START that is not taken and a DRX request during a test
+  assign refuse = (start_request && !start) || (write_access && acc_addr == ADDR_CTRL && acc_wdata[0] && busy);
+  assign refused_clear = write_access && acc_addr == ADDR_FLAGS && acc_wdata[3];
+
+  // Hold MBIST_REFUSED, setting first
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else begin
+      refused <= (refused && !refused_clear) || refuse;
+    end
+  end
+
+  // Take SELECT while no test runs
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select <= 6'h3F;
+    end else if (ctrl_write && !busy) begin
+      select <= acc_wdata[13:8];
+    end
+  end
+
+  // Run the test and drain the collars' pipelines
+  // The drain counts the five edges from the command's last operation to the end of BUSY. The test enable falls
+  // after two of them, the last read's bytes are compared after four, and the collars keep the first failing
+  // read at the fifth, the edge at which BUSY falls.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy <= 1'b0;
+      done <= 1'b0;
+      clear <= 1'b0;
+      running <= 1'b0;
+      drain <= 5'd0;
+    end else begin
+      clear <= start;
+      running <= clear || (running && !last_operation);
+      drain <= {drain[3:0], running && last_operation};
+      if (start) begin
+        busy <= 1'b1;
+        done <= 1'b0;
+      end else if (drain[4]) begin
+        busy <= 1'b0;
+        done <= 1'b1;
+      end
+    end
+  end
+
+  assign mbist_busy = busy;
+
+  // Step through address, operation, element and background
+  assign two_operations = step_element != 3'd0 && step_element != LAST_ELEMENT;
+  assign last_address = count == 9'd511;
+  assign last_operation = last_address && step_element == LAST_ELEMENT && step_background == LAST_BACKGROUND;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 9'd0;
+      second <= 1'b0;
+      step_element <= 3'd0;
+      step_background <= 3'd0;
+    end else if (start) begin
+      count <= 9'd0;
+      second <= 1'b0;
+      step_element <= 3'd0;
+      step_background <= 3'd0;
+    end else if (running) begin
+      if (two_operations && !second) begin
+        second <= 1'b1;
+      end else begin
+        second <= 1'b0;
+        count <= count + 9'd1;
+        if (last_address) begin
+          if (step_element == LAST_ELEMENT) begin
+            step_element <= 3'd0;
+            step_background <= step_background + 3'd1;
+          end else begin
+            step_element <= step_element + 3'd1;
+          end
+        end
+      end
+    end
+  end
+
+  // Form the operation
+  // M1 to M4 read first and write second. The read expects the complement of the write, and the write
+  // polarity is bit 0 of the element (M0 w0, M1 w1, M2 w0, M3 w1, M4 w0).
+  assign step_write = step_element == 3'd0 || second;
+  assign step_polarity = step_write ? step_element[0] : !step_element[0];
+  assign step_address = (step_element == 3'd3 || step_element == 3'd4) ? ~count : count;
+
+  // Register the command for the collars
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable <= 1'b0;
+      memory <= 1'b0;
+      write <= 1'b0;
+      address <= 9'd0;
+      element <= 3'd0;
+      background <= 3'd0;
+      polarity <= 1'b0;
+    end else begin
+      enable <= (enable || clear) && !drain[1];
+      memory <= running;
+      write <= running && step_write;
+      address <= running ? step_address : 9'd0;
+      element <= running ? step_element : 3'd0;
+      background <= running ? step_background : 3'd0;
+      polarity <= running && step_polarity;
+    end
+  end
+
+  // Gather the first failing reads
+  for (genvar n = 0; n < 8; n++) begin : g_fail_word
+    if (n < 6) begin : g_memory
+      assign fail_word[n] = {fail[n], 12'd0, fail_background[n], 1'b0, fail_element[n], 3'd0, fail_address[n]};
+    end else begin : g_none
+      assign fail_word[n] = 32'd0;
+    end
+  end
+
+  assign fail_register = acc_addr[15:3] == ADDR_MBIST_FAIL[15:3];
+
+  // Read the test registers and the refusal flag
+  // The collars clear their results one edge after START, so the read hides them for that cycle.
+  always_comb begin
+    mbist_rdata = 32'd0;
+    if (read_access) begin
+      case (acc_addr)
+        ADDR_FLAGS:        mbist_rdata = {28'd0, refused, 3'b000};
+        ADDR_MBIST_CTRL:   mbist_rdata = {18'd0, select, 8'd0};
+        ADDR_MBIST_STATUS: mbist_rdata = {18'd0, fail & {6{!clear}}, 6'd0, done, busy};
+        default: begin
+          if (fail_register && !clear) begin
+            mbist_rdata = fail_word[acc_addr[2:0]];
+          end
+        end
+      endcase
+    end
+  end
+
+  // Check that the sequencer stays in IDLE through a test
+  /* verilator lint_off SYNCASYNCNET */
+  assert property (@(posedge clk) disable iff (!rst_n) busy |-> state == STATE_IDLE && !drx_request);
+  assert property (@(posedge clk) disable iff (!rst_n) running |-> busy && enable);
+  /* verilator lint_on SYNCASYNCNET */
+
+endmodule
diff -ruN a/rtl/che_mbist_collar.sv b/rtl/che_mbist_collar.sv
--- a/rtl/che_mbist_collar.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/che_mbist_collar.sv	2026-12-24 02:38:15.564245844 +0000
@@ -0,0 +1,215 @@
+// Rouen-CHE memory test collar
+
+module che_mbist_collar #(
+  parameter int WIDTH = 64,
+  localparam int BYTES = WIDTH / 8
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_mode,
+  input  logic             select,
+  input  logic             clear,
+  input  logic             enable,
+  input  logic             memory,
+  input  logic             write,
+  input  logic [8:0]       address,
+  input  logic [2:0]       element,
+  input  logic [2:0]       background,
+  input  logic             polarity,
+  input  logic [WIDTH-1:0] dout,
+  output logic             bist_en,
+  output logic             bist_men,
+  output logic             bist_wen,
+  output logic             bist_ren,
+  output logic [8:0]       bist_addr,
+  output logic [WIDTH-1:0] bist_din,
+  output logic             fail,
+  output logic [8:0]       fail_address,
+  output logic [2:0]       fail_element,
+  output logic [2:0]       fail_background
+);
+
+  logic             active;
+  logic             enable_q;
+  logic             memory_q;
+  logic             write_q;
+  logic             read_q;
+  logic [8:0]       address_q;
+  logic [WIDTH-1:0] data_q;
+  logic [2:0]       element_q;
+  logic [2:0]       background_q;
+  logic             polarity_q;
+
+  logic             read_memory;
+  logic [8:0]       address_memory;
+  logic [2:0]       element_memory;
+  logic [2:0]       background_memory;
+  logic             polarity_memory;
+  logic             read_dout;
+  logic [8:0]       address_dout;
+  logic [2:0]       element_dout;
+  logic [2:0]       background_dout;
+  logic             polarity_dout;
+  logic [WIDTH-1:0] difference;
+  logic [BYTES-1:0] byte_any;
+  logic [BYTES-1:0] byte_all;
+  logic             read_compare;
+  logic [8:0]       address_compare;
+  logic [2:0]       element_compare;
+  logic [2:0]       background_compare;
+  logic             polarity_compare;
+  logic             mismatch;
+  logic             enable_past;
+  logic             memory_past;
+
+  // Build a test word from its background and polarity
+  // Background b sets bit i of the word to bit b-1 of i, and background 0 is all zeros.
+  function automatic logic [WIDTH-1:0] test_word(input logic [2:0] word_background, input logic word_polarity);
+    logic [WIDTH-1:0] stripes;
+    case (word_background)
+      3'd1:    stripes = WIDTH'(64'hAAAA_AAAA_AAAA_AAAA);
+      3'd2:    stripes = WIDTH'(64'hCCCC_CCCC_CCCC_CCCC);
+      3'd3:    stripes = WIDTH'(64'hF0F0_F0F0_F0F0_F0F0);
+      3'd4:    stripes = WIDTH'(64'hFF00_FF00_FF00_FF00);
+      3'd5:    stripes = WIDTH'(64'hFFFF_0000_FFFF_0000);
+      3'd6:    stripes = WIDTH'(64'hFFFF_FFFF_0000_0000);
+      default: stripes = '0;
+    endcase
+    return stripes ^ {WIDTH{word_polarity}};
+  endfunction
+
+  // Idle the port of an unselected memory
+  // A word of W bits needs log2(W) + 1 backgrounds, so the 32-bit memory sits out background 6.
+  assign active = select && (WIDTH == 64 || background != 3'd6);
+
+  // Register the command at the pins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_q <= 1'b0;
+      memory_q <= 1'b0;
+      write_q <= 1'b0;
+      read_q <= 1'b0;
+      address_q <= 9'd0;
+      data_q <= '0;
+      element_q <= 3'd0;
+      background_q <= 3'd0;
+      polarity_q <= 1'b0;
+    end else begin
+      enable_q <= enable && select;
+      memory_q <= memory && active;
+      write_q <= memory && write && active;
+      read_q <= memory && !write && active;
+      address_q <= active ? address : 9'd0;
+      data_q <= active ? test_word(background, polarity) : '0;
+      element_q <= element;
+      background_q <= background;
+      polarity_q <= polarity;
+    end
+  end
+
+  // Hold both enables low in test mode, like the functional memory enable
+  assign bist_en = enable_q && !scan_mode;
+  assign bist_men = memory_q && !scan_mode;
+  assign bist_wen = write_q;
+  assign bist_ren = read_q;
+  assign bist_addr = address_q;
+  assign bist_din = data_q;
+
+  // Follow each read through the macro and its data-out register
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_memory <= 1'b0;
+      address_memory <= 9'd0;
+      element_memory <= 3'd0;
+      background_memory <= 3'd0;
+      polarity_memory <= 1'b0;
+      read_dout <= 1'b0;
+      address_dout <= 9'd0;
+      element_dout <= 3'd0;
+      background_dout <= 3'd0;
+      polarity_dout <= 1'b0;
+    end else begin
+      read_memory <= read_q;
+      address_memory <= address_q;
+      element_memory <= element_q;
+      background_memory <= background_q;
+      polarity_memory <= polarity_q;
+      read_dout <= read_memory;
+      address_dout <= address_memory;
+      element_dout <= element_memory;
+      background_dout <= background_memory;
+      polarity_dout <= polarity_memory;
+    end
+  end
+
+  // Compare the data-out register with the expected word, a byte at a time
+  // The polarity is applied after the reduction, which saves a gate a bit: the complement matches when every
+  // bit differs from the background word. The collar spans its SRAM's pin edge, so each byte's result is
+  // registered before the whole word is judged, and the first failing read is kept one edge later, at the
+  // edge at which the test's busy flag falls.
+  assign difference = dout ^ test_word(background_dout, 1'b0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      byte_any <= '0;
+      byte_all <= '0;
+      read_compare <= 1'b0;
+      address_compare <= 9'd0;
+      element_compare <= 3'd0;
+      background_compare <= 3'd0;
+      polarity_compare <= 1'b0;
+    end else begin
+      for (int index = 0; index < BYTES; index++) begin
+        byte_any[index] <= |difference[8*index +: 8];
+        byte_all[index] <= &difference[8*index +: 8];
+      end
+      read_compare <= read_dout;
+      address_compare <= address_dout;
+      element_compare <= element_dout;
+      background_compare <= background_dout;
+      polarity_compare <= polarity_dout;
+    end
+  end
+
+  assign mismatch = read_compare && (polarity_compare ? !(&byte_all) : |byte_any);
+
+  // Keep the first failing read
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail <= 1'b0;
+      fail_address <= 9'd0;
+      fail_element <= 3'd0;
+      fail_background <= 3'd0;
+    end else if (clear) begin
+      fail <= 1'b0;
+      fail_address <= 9'd0;
+      fail_element <= 3'd0;
+      fail_background <= 3'd0;
+    end else if (mismatch && !fail) begin
+      fail <= 1'b1;
+      fail_address <= address_compare;
+      fail_element <= element_compare;
+      fail_background <= background_compare;
+    end
+  end
+
+  // Check that the test multiplexer switches only between accesses
+  // The last edge's values are kept in registers of their own, which a reset clears like the pins' registers,
+  // because the engine branch stops during a core reset and $past would reach back over it. Only the
+  // assertions read them, so synthesis leaves them out.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_past <= 1'b0;
+      memory_past <= 1'b0;
+    end else begin
+      enable_past <= enable_q;
+      memory_past <= memory_q;
+    end
+  end
+
+  /* verilator lint_off SYNCASYNCNET */
+  assert property (@(posedge clk) disable iff (!rst_n) enable_q != enable_past |-> !memory_q && !memory_past);
+  assert property (@(posedge clk) disable iff (!rst_n) memory_q |-> enable_q);
+  /* verilator lint_on SYNCASYNCNET */
+
+endmodule
diff -ruN a/rtl/che_reg_cdc.sv b/rtl/che_reg_cdc.sv
--- a/rtl/che_reg_cdc.sv	2026-12-24 00:31:53.518316780 +0000
+++ b/rtl/che_reg_cdc.sv	2026-12-24 00:35:16.657140776 +0000
@@ -15,7 +15,8 @@
   output logic        acc_write,
   output logic [15:0] acc_addr,
   output logic [31:0] acc_wdata,
-  input  logic [31:0] acc_rdata
+  input  logic [31:0] acc_rdata,
+  input  logic [31:0] mbist_rdata
 );
 
   logic        reg_up;
@@ -35,6 +36,7 @@
   logic        request_seen;
   logic        reg_up_seen;
   logic [31:0] core_rdata;
+  logic [31:0] core_rdata_next;
 
   // Synchronize each side's state into the other
   che_sync u_request_sync (
@@ -123,10 +125,12 @@
     end
   end
 
+  // Take the read data at the access
+  assign core_rdata_next = acc_en ? acc_rdata : core_rdata;
+
+  // Merge the memory test's read data, which is zero but for its own registers
   always_ff @(posedge clk_core) begin
-    if (acc_en) begin
-      core_rdata <= acc_rdata;
-    end
+    core_rdata <= core_rdata_next | mbist_rdata;
   end
 
 endmodule
diff -ruN a/rtl/che_regs.sv b/rtl/che_regs.sv
--- a/rtl/che_regs.sv	2026-12-24 00:31:53.518349672 +0000
+++ b/rtl/che_regs.sv	2026-12-24 00:35:11.948679448 +0000
@@ -22,6 +22,7 @@
   output logic [111:0] wstart,
   output logic         drx_request,
   input  logic         drx_taken,
+  input  logic         mbist_busy,
   input  logic [2:0]   state,
   input  logic         set_complete,
   input  logic         matrix_ready,
@@ -50,6 +51,7 @@
   localparam logic [5:0]  LANES_FIELD = 6'(LANES);
 
   logic       write_access;
+  logic       drx_request_next;
   logic [2:0] flags;
   logic [2:0] flags_clear;
 
@@ -88,13 +90,21 @@
 
   // Hold a DRX request until the sequencer takes it
   // A write in the cycle that takes an older request leaves a new one pending.
+  always_comb begin
+    drx_request_next = drx_request;
+    if (write_access && acc_addr == ADDR_CTRL && acc_wdata[0]) begin
+      drx_request_next = 1'b1;
+    end else if (drx_taken) begin
+      drx_request_next = 1'b0;
+    end
+  end
+
+  // Refuse DRX requests while the memory test runs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drx_request <= 1'b0;
-    end else if (write_access && acc_addr == ADDR_CTRL && acc_wdata[0]) begin
-      drx_request <= 1'b1;
-    end else if (drx_taken) begin
-      drx_request <= 1'b0;
+    end else begin
+      drx_request <= drx_request_next & ~mbist_busy;
     end
   end
 
diff -ruN a/rtl/che_sample_mem.sv b/rtl/che_sample_mem.sv
--- a/rtl/che_sample_mem.sv	2026-12-24 00:31:53.518452454 +0000
+++ b/rtl/che_sample_mem.sv	2026-12-24 00:35:06.985449776 +0000
@@ -19,7 +19,20 @@
   input  logic              rd_bank_next,
   output logic [NSTALL-1:0] stall,
   output logic [63:0]       dout0,
-  output logic [63:0]       dout1
+  output logic [63:0]       dout1,
+  input  logic [1:0]        mbist_select,
+  input  logic              mbist_clear,
+  input  logic              mbist_enable,
+  input  logic              mbist_memory,
+  input  logic              mbist_write,
+  input  logic [8:0]        mbist_address,
+  input  logic [2:0]        mbist_element,
+  input  logic [2:0]        mbist_background,
+  input  logic              mbist_polarity,
+  output logic [1:0]        mbist_fail,
+  output logic [1:0][8:0]   mbist_fail_address,
+  output logic [1:0][2:0]   mbist_fail_element,
+  output logic [1:0][2:0]   mbist_fail_background
 );
 
   logic              port_clk;
@@ -36,6 +49,12 @@
   logic [8:0]        addr [2];
   logic [63:0]       dout [2];
   logic [63:0]       dout_q [2];
+  logic              bist_en [2];
+  logic              bist_men [2];
+  logic              bist_wen [2];
+  logic              bist_ren [2];
+  logic [8:0]        bist_addr [2];
+  logic [63:0]       bist_din [2];
 
   // Register the write port
   che_clock_gate u_port_gate (
@@ -87,7 +106,13 @@
     .ren  (read[0]),
     .addr (addr[0]),
     .din  (port_data_q),
-    .dout (dout[0])
+    .dout (dout[0]),
+    .bist_en   (bist_en[0]),
+    .bist_men  (bist_men[0]),
+    .bist_wen  (bist_wen[0]),
+    .bist_ren  (bist_ren[0]),
+    .bist_addr (bist_addr[0]),
+    .bist_din  (bist_din[0])
   );
 
   che_sram_512x64 u_smp_bank1 (
@@ -97,7 +122,13 @@
     .ren  (read[1]),
     .addr (addr[1]),
     .din  (port_data_q),
-    .dout (dout[1])
+    .dout (dout[1]),
+    .bist_en   (bist_en[1]),
+    .bist_men  (bist_men[1]),
+    .bist_wen  (bist_wen[1]),
+    .bist_ren  (bist_ren[1]),
+    .bist_addr (bist_addr[1]),
+    .bist_din  (bist_din[1])
   );
 
   // The data-out registers hold while stalled, because the bank reads nothing then.
@@ -116,4 +147,63 @@
   assign dout0 = dout_q[0];
   assign dout1 = dout_q[1];
 
+  // Test the banks
+  // The collars run on the banks' free clock and compare at the data-out registers, which the test keeps
+  // clocked through the engine gate.
+  che_mbist_collar #(
+    .WIDTH (64)
+  ) u_smp_collar0 (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[0]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (dout_q[0]),
+    .bist_en         (bist_en[0]),
+    .bist_men        (bist_men[0]),
+    .bist_wen        (bist_wen[0]),
+    .bist_ren        (bist_ren[0]),
+    .bist_addr       (bist_addr[0]),
+    .bist_din        (bist_din[0]),
+    .fail            (mbist_fail[0]),
+    .fail_address    (mbist_fail_address[0]),
+    .fail_element    (mbist_fail_element[0]),
+    .fail_background (mbist_fail_background[0])
+  );
+
+  che_mbist_collar #(
+    .WIDTH (64)
+  ) u_smp_collar1 (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[1]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (dout_q[1]),
+    .bist_en         (bist_en[1]),
+    .bist_men        (bist_men[1]),
+    .bist_wen        (bist_wen[1]),
+    .bist_ren        (bist_ren[1]),
+    .bist_addr       (bist_addr[1]),
+    .bist_din        (bist_din[1]),
+    .fail            (mbist_fail[1]),
+    .fail_address    (mbist_fail_address[1]),
+    .fail_element    (mbist_fail_element[1]),
+    .fail_background (mbist_fail_background[1])
+  );
+
 endmodule
diff -ruN a/rtl/che_sram_512x32.sv b/rtl/che_sram_512x32.sv
--- a/rtl/che_sram_512x32.sv	2026-12-24 00:31:53.518525872 +0000
+++ b/rtl/che_sram_512x32.sv	2026-12-24 01:14:34.919599129 +0000
@@ -7,10 +7,17 @@
   input  logic        ren,
   input  logic [8:0]  addr,
   input  logic [31:0] din,
-  output logic [31:0] dout
+  output logic [31:0] dout,
+  input  logic        bist_en,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_addr,
+  input  logic [31:0] bist_din
 );
 
-  // Tie off the BIST port
+  // Share the clock net between both ports
+  // The macro times A_DOUT from A_CLK alone, so the test port must take its clock from the same net.
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
@@ -21,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   ({32{1'b1}})
   );
 
 endmodule
diff -ruN a/rtl/che_sram_512x64.sv b/rtl/che_sram_512x64.sv
--- a/rtl/che_sram_512x64.sv	2026-12-24 00:31:53.518559104 +0000
+++ b/rtl/che_sram_512x64.sv	2026-12-24 01:14:34.919173271 +0000
@@ -7,10 +7,17 @@
   input  logic        ren,
   input  logic [8:0]  addr,
   input  logic [63:0] din,
-  output logic [63:0] dout
+  output logic [63:0] dout,
+  input  logic        bist_en,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_addr,
+  input  logic [63:0] bist_din
 );
 
-  // Tie off the BIST port
+  // Share the clock net between both ports
+  // The macro times A_DOUT from A_CLK alone, so the test port must take its clock from the same net.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
@@ -21,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  (bist_din),
+    .A_BIST_BM   ({64{1'b1}})
   );
 
 endmodule
diff -ruN a/rtl/rouen_che.sv b/rtl/rouen_che.sv
--- a/rtl/rouen_che.sv	2026-12-24 00:31:53.518675613 +0000
+++ b/rtl/rouen_che.sv	2026-12-24 01:33:14.941705530 +0000
@@ -139,6 +139,35 @@
   logic [3:0]         slot_index;
   logic [2:0]         state;
 
+  logic               engine_enable;
+  logic               mbist_busy;
+  logic [31:0]        mbist_rdata;
+  logic [5:0]         mbist_select;
+  logic               mbist_clear;
+  logic               mbist_enable;
+  logic               mbist_memory;
+  logic               mbist_write;
+  logic [8:0]         mbist_address;
+  logic [2:0]         mbist_element;
+  logic [2:0]         mbist_background;
+  logic               mbist_polarity;
+  logic [5:0]         mbist_fail;
+  logic [5:0][8:0]    mbist_fail_address;
+  logic [5:0][2:0]    mbist_fail_element;
+  logic [5:0][2:0]    mbist_fail_background;
+  logic               ir_bist_en0;
+  logic               ir_bist_men0;
+  logic               ir_bist_wen0;
+  logic               ir_bist_ren0;
+  logic [8:0]         ir_bist_addr0;
+  logic [63:0]        ir_bist_din0;
+  logic               ir_bist_en1;
+  logic               ir_bist_men1;
+  logic               ir_bist_wen1;
+  logic               ir_bist_ren1;
+  logic [8:0]         ir_bist_addr1;
+  logic [63:0]        ir_bist_din1;
+
   // Synchronize the resets
   che_reset_sync u_core_reset_sync (
     .clk        (clk_core),
@@ -155,9 +184,13 @@
   );
 
   // Gate the engine clock
+  // The memory test keeps the engine branch running, because the impulse-response banks sit on it. BUSY rises at
+  // the START edge, so the latch passes the next edge, at which the collars clear their results.
+  assign engine_enable = engine_on | mbist_busy;
+
   che_clock_gate u_engine_gate (
     .clk         (clk_core),
-    .enable      (engine_on),
+    .enable      (engine_enable),
     .test_enable (scan_en),
     .gated_clk   (clk_engine)
   );
@@ -208,7 +241,20 @@
     .rd_bank_next (smp_rd_bank_next),
     .stall        (stall),
     .dout0        (smp_dout0),
-    .dout1        (smp_dout1)
+    .dout1        (smp_dout1),
+    .mbist_select          (mbist_select[1:0]),
+    .mbist_clear           (mbist_clear),
+    .mbist_enable          (mbist_enable),
+    .mbist_memory          (mbist_memory),
+    .mbist_write           (mbist_write),
+    .mbist_address         (mbist_address),
+    .mbist_element         (mbist_element),
+    .mbist_background      (mbist_background),
+    .mbist_polarity        (mbist_polarity),
+    .mbist_fail            (mbist_fail[1:0]),
+    .mbist_fail_address    (mbist_fail_address[1:0]),
+    .mbist_fail_element    (mbist_fail_element[1:0]),
+    .mbist_fail_background (mbist_fail_background[1:0])
   );
 
   // Correlate windows into impulse responses
@@ -249,7 +295,13 @@
     .ren  (!ir_we),
     .addr (ir_sram_addr),
     .din  (ir_wdata0),
-    .dout (ir_sram_dout0)
+    .dout (ir_sram_dout0),
+    .bist_en   (ir_bist_en0),
+    .bist_men  (ir_bist_men0),
+    .bist_wen  (ir_bist_wen0),
+    .bist_ren  (ir_bist_ren0),
+    .bist_addr (ir_bist_addr0),
+    .bist_din  (ir_bist_din0)
   );
 
   che_sram_512x64 u_ir_bank1 (
@@ -259,7 +311,13 @@
     .ren  (!ir_we),
     .addr (ir_sram_addr),
     .din  (ir_wdata1),
-    .dout (ir_sram_dout1)
+    .dout (ir_sram_dout1),
+    .bist_en   (ir_bist_en1),
+    .bist_men  (ir_bist_men1),
+    .bist_wen  (ir_bist_wen1),
+    .bist_ren  (ir_bist_ren1),
+    .bist_addr (ir_bist_addr1),
+    .bist_din  (ir_bist_din1)
   );
 
   // Register the bank outputs at their pins
@@ -268,6 +326,63 @@
     ir_dout1_q <= ir_sram_dout1;
   end
 
+  // Test the impulse-response banks on their own branch
+  che_mbist_collar #(
+    .WIDTH (64)
+  ) u_ir_collar0 (
+    .clk             (clk_engine),
+    .rst_n           (rst_core_sync_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[2]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (ir_dout0_q),
+    .bist_en         (ir_bist_en0),
+    .bist_men        (ir_bist_men0),
+    .bist_wen        (ir_bist_wen0),
+    .bist_ren        (ir_bist_ren0),
+    .bist_addr       (ir_bist_addr0),
+    .bist_din        (ir_bist_din0),
+    .fail            (mbist_fail[2]),
+    .fail_address    (mbist_fail_address[2]),
+    .fail_element    (mbist_fail_element[2]),
+    .fail_background (mbist_fail_background[2])
+  );
+
+  che_mbist_collar #(
+    .WIDTH (64)
+  ) u_ir_collar1 (
+    .clk             (clk_engine),
+    .rst_n           (rst_core_sync_n),
+    .scan_mode       (scan_mode),
+    .select          (mbist_select[3]),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .dout            (ir_dout1_q),
+    .bist_en         (ir_bist_en1),
+    .bist_men        (ir_bist_men1),
+    .bist_wen        (ir_bist_wen1),
+    .bist_ren        (ir_bist_ren1),
+    .bist_addr       (ir_bist_addr1),
+    .bist_din        (ir_bist_din1),
+    .fail            (mbist_fail[3]),
+    .fail_address    (mbist_fail_address[3]),
+    .fail_element    (mbist_fail_element[3]),
+    .fail_background (mbist_fail_background[3])
+  );
+
   // Track the timing
   che_tracker u_tracker (
     .clk        (clk_engine),
@@ -347,7 +462,20 @@
     .set_complete    (set_complete),
     .presented       (presented),
     .set_overrun     (set_overrun),
-    .set_late        (set_late)
+    .set_late        (set_late),
+    .mbist_select          (mbist_select[5:4]),
+    .mbist_clear           (mbist_clear),
+    .mbist_enable          (mbist_enable),
+    .mbist_memory          (mbist_memory),
+    .mbist_write           (mbist_write),
+    .mbist_address         (mbist_address),
+    .mbist_element         (mbist_element),
+    .mbist_background      (mbist_background),
+    .mbist_polarity        (mbist_polarity),
+    .mbist_fail            (mbist_fail[5:4]),
+    .mbist_fail_address    (mbist_fail_address[5:4]),
+    .mbist_fail_element    (mbist_fail_element[5:4]),
+    .mbist_fail_background (mbist_fail_background[5:4])
   );
 
   // Cross the register port
@@ -366,7 +494,8 @@
     .acc_write  (acc_write),
     .acc_addr   (acc_addr),
     .acc_wdata  (acc_wdata),
-    .acc_rdata  (acc_rdata)
+    .acc_rdata  (acc_rdata),
+    .mbist_rdata (mbist_rdata)
   );
 
   // Hold the registers and tables
@@ -392,6 +521,7 @@
     .wstart         (wstart),
     .drx_request    (drx_request),
     .drx_taken      (drx_taken),
+    .mbist_busy     (mbist_busy),
     .state          (state),
     .set_complete   (set_complete),
     .matrix_ready   (jd_matrix_ready),
@@ -444,6 +574,33 @@
     .state          (state)
   );
 
+  // Test the memories
+  che_mbist u_mbist (
+    .clk             (clk_core),
+    .rst_n           (rst_core_sync_n),
+    .acc_en          (acc_en),
+    .acc_write       (acc_write),
+    .acc_addr        (acc_addr),
+    .acc_wdata       (acc_wdata),
+    .state           (state),
+    .drx_request     (drx_request),
+    .mbist_rdata     (mbist_rdata),
+    .mbist_busy      (mbist_busy),
+    .select          (mbist_select),
+    .clear           (mbist_clear),
+    .enable          (mbist_enable),
+    .memory          (mbist_memory),
+    .write           (mbist_write),
+    .address         (mbist_address),
+    .element         (mbist_element),
+    .background      (mbist_background),
+    .polarity        (mbist_polarity),
+    .fail            (mbist_fail),
+    .fail_address    (mbist_fail_address),
+    .fail_element    (mbist_fail_element),
+    .fail_background (mbist_fail_background)
+  );
+
   // Tie the scan outputs until the chains are stitched
   assign scan_out = 8'd0;
 
