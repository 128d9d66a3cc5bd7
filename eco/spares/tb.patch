diff -ruN a/tb/che_mbist_tests.svh b/tb/che_mbist_tests.svh
--- a/tb/che_mbist_tests.svh	2026-12-24 19:12:33.233668358 +0000
+++ b/tb/che_mbist_tests.svh	2026-12-24 19:16:26.111790971 +0000
@@ -621,6 +621,7 @@
       "mbist_resets": return 260000;
       "gating_back_to_back": return 100000;
       "gating_last_read": return 100000;
+      "revision": return 60000;
       default: return 60000;
     endcase
   endfunction
@@ -635,6 +636,7 @@
       "mbist_resets": run_mbist_resets();
       "gating_back_to_back": run_gating_back_to_back();
       "gating_last_read": run_gating_last_read();
+      "revision": run_revision();
       default: known = 1'b0;
     endcase
   endtask
diff -ruN a/tb/che_revision_tests.svh b/tb/che_revision_tests.svh
--- a/tb/che_revision_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_revision_tests.svh	2026-12-24 19:31:29.691177912 +0000
@@ -0,0 +1,202 @@
+// Rouen-CHE revision register runs
+
+  localparam string REVISION_FILE = "tests/cases/revision_expected.mem";
+  localparam int METAL_REVISIONS = 16;
+
+  // Model's words by METAL value, and the one that this run expects
+  logic [31:0] revision_words [METAL_REVISIONS];
+  logic [31:0] revision_word = '0;
+  int revision_metal = -1;
+
+  // Registers compared around the REVISION accesses
+  logic [15:0] known_addresses [$];
+  logic [31:0] known_values [$];
+  logic [31:0] known_masks [$];
+
+  // Take the METAL value from the command line and its word from the model
+  // The value must come from outside the bench, so that a metal-only release
+  // runs the same bench. A missing or malformed value stops the run.
+  task automatic load_revision();
+    string text;
+    if (!$value$plusargs("revision_metal=%s", text))
+      abort("no +revision_metal= given, the METAL field that REVISION must hold");
+    revision_metal = text.atoi();
+    if ($sformatf("%0d", revision_metal) != text || revision_metal < 0 || revision_metal >= METAL_REVISIONS)
+      abort($sformatf("+revision_metal=%s is not a METAL value from 0 to %0d", text, METAL_REVISIONS - 1));
+    expect_lines(REVISION_FILE, METAL_REVISIONS);
+    $readmemh(REVISION_FILE, revision_words);
+    revision_word = revision_words[revision_metal];
+    if (revision_word[3:0] != 4'(revision_metal))
+      abort($sformatf("%s gives 0x%08h for METAL %0d", REVISION_FILE, revision_word, revision_metal));
+    note($sformatf("METAL %0d from the command line, REVISION 0x%08h expected", revision_metal, revision_word));
+  endtask
+
+  // Read REVISION and compare it with the model's word
+  task automatic expect_revision(input string what, input bit show = 1'b0);
+    logic [31:0] value;
+    reg_read_word(ADDR_REVISION, value);
+    if (value != revision_word)
+      fail($sformatf("%s: REVISION read 0x%08h, expected 0x%08h", what, value, revision_word));
+    else if (show)
+      note($sformatf("%s: REVISION read 0x%08h", what, value));
+  endtask
+
+  // Known registers
+
+  function automatic int known_index(logic [15:0] address);
+    foreach (known_addresses[i]) if (known_addresses[i] == address) return i;
+    return -1;
+  endfunction
+
+  function automatic void add_known(logic [15:0] address, logic [31:0] value, logic [31:0] mask);
+    known_addresses.push_back(address);
+    known_values.push_back(value);
+    known_masks.push_back(mask);
+  endfunction
+
+  function automatic logic [31:0] known_writable(logic [15:0] address);
+    if (address == ADDR_MBIST_CTRL) return 32'h0000_3F00;
+    return writable_bits(address);
+  endfunction
+
+  // Every compared register at its reset value
+  // The unmapped addresses are the neighbours of 0x000A and every address
+  // one bit away from it. STATUS is compared but for its LANES field.
+  function automatic void reset_known();
+    logic [15:0] unmapped [$] = '{16'h0009, 16'h000C, 16'h000D, 16'h000F, 16'h0042, 16'h004E, 16'hFFFA,
+                                   16'hFFFF};
+    known_addresses = {};
+    known_values = {};
+    known_masks = {};
+    add_known(ADDR_ID, ID_VALUE, '1);
+    add_known(ADDR_CTRL, '0, '1);
+    add_known(ADDR_STATUS, '0, 32'hFFC0_FFFF);
+    add_known(ADDR_FLAGS, '0, '1);
+    for (int address = ADDR_WINDOW; address <= ADDR_TC; address++) add_known(16'(address), '0, '1);
+    for (int i = 0; i < 8; i++) add_known(ADDR_MIDAMBLE + 16'(i), '0, '1);
+    for (int i = 0; i < 16; i++) add_known(ADDR_CODE + 16'(i), '0, '1);
+    for (int i = 0; i < 16; i++) add_known(ADDR_WSTART + 16'(i), '0, '1);
+    add_known(ADDR_MBIST_CTRL, 32'h0000_3F00, '1);
+    add_known(ADDR_MBIST_STATUS, '0, '1);
+    for (int n = 0; n < MBIST_SRAMS; n++) add_known(ADDR_MBIST_FAIL + 16'(n), '0, '1);
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      logic [15:0] address;
+      address = ADDR_REVISION ^ (16'h1 << bit_index);
+      if (known_index(address) < 0) add_known(address, '0, '1);
+    end
+    foreach (unmapped[i]) if (known_index(unmapped[i]) < 0) add_known(unmapped[i], '0, '1);
+  endfunction
+
+  // Write every read-write register, the first table words with all ones
+  task automatic fill_known();
+    foreach (known_addresses[i]) begin
+      logic [15:0] address;
+      logic [31:0] pattern;
+      address = known_addresses[i];
+      if (known_writable(address) == '0) continue;
+      pattern = $urandom();
+      if (address == ADDR_MIDAMBLE || address == ADDR_CODE) pattern = '1;
+      if (address == ADDR_MBIST_CTRL) pattern[0] = 1'b0;
+      reg_write_word(address, pattern);
+      known_values[i] = pattern & known_writable(address);
+    end
+    note("read-write registers written with random words");
+  endtask
+
+  // Read every known register, with a REVISION read after each when asked
+  task automatic check_known(input string what, input bit interleaved);
+    int errors_before;
+    errors_before = errors;
+    foreach (known_addresses[i]) begin
+      reg_expect(known_addresses[i], known_values[i], known_masks[i], what);
+      if (interleaved) expect_revision($sformatf("%s, after a read of 0x%04h", what, known_addresses[i]));
+    end
+    if (errors == errors_before)
+      note($sformatf("%s: %0d registers hold their values%s", what, known_addresses.size(),
+                     interleaved ? ", REVISION read after each" : ""));
+  endtask
+
+  // Pulse resets from a falling register edge, and read REVISION first after the release
+  // After rst_reg_n the crossing takes the read at the fifth edge and reg_ack
+  // rises two to four edges later. After rst_core_n alone the window is the
+  // one of the resets test.
+  task automatic reset_and_read(input bit core, input bit register);
+    string name;
+    name = reset_name(core && register ? 2 : (core ? 1 : 0));
+    wait (!reg_busy);
+    @(negedge clk_reg);
+    if (register) begin
+      rst_reg_n = 1'b0;
+      reg_req = 1'b0;
+    end
+    if (core) rst_core_n = 1'b0;
+    #(reset_ns);
+    @(negedge clk_reg);
+    if (register) rst_reg_n = 1'b1;
+    if (core) rst_core_n = 1'b1;
+    if (register) access_after_release(1'b0, ADDR_REVISION, revision_word, 7, 9, {"REVISION read right after ", name});
+    else access_after_release(1'b0, ADDR_REVISION, revision_word, 3, 12, {"REVISION read right after ", name});
+    expect_revision({"after ", name}, 1'b1);
+  endtask
+
+  // REVISION through resets, writes and reads elsewhere
+  task automatic run_revision();
+    logic [31:0] patterns [$];
+    logic [31:0] status;
+
+    load_revision();
+    reset_known();
+
+    // After the resets that start the test
+    if (che_sram_model_pkg::core_resets == 1) expect_revision("after power-on reset", 1'b1);
+    else expect_revision("after the resets before the test", 1'b1);
+    expect_revision("second read");
+    check_known("after reset", 1'b1);
+
+    // Reads elsewhere, with every read-write register written
+    fill_known();
+    check_known("registers written", 1'b1);
+
+    // Writes to REVISION are ignored
+    // reg_rdata is undefined while a write is acknowledged, but the unit
+    // drives no read data on a write, so a write to REVISION must give the
+    // acknowledge data of a write to the unmapped 0x000B, as in release 1.2.
+    patterns = '{'1, '0, ~revision_word, revision_word ^ 32'h0000_000F, revision_word ^ 32'h0000_F000,
+                 32'h0000_3F01, 32'h0000_0001, $urandom()};
+    foreach (patterns[i]) begin
+      logic [31:0] unmapped_data;
+      logic [31:0] revision_data;
+      int edges;
+      reg_transfer(1'b1, ADDR_REVISION ^ 16'h1, patterns[i], unmapped_data, edges);
+      reg_transfer(1'b1, ADDR_REVISION, patterns[i], revision_data, edges);
+      if (revision_data != unmapped_data)
+        fail($sformatf("write of 0x%08h to REVISION acknowledged with reg_rdata 0x%08h, 0x%08h at 0x000B",
+                       patterns[i], revision_data, unmapped_data));
+      expect_revision($sformatf("after a write of 0x%08h to REVISION", patterns[i]));
+    end
+    note($sformatf("%0d writes to REVISION done", patterns.size()));
+    check_known("after the writes to REVISION", 1'b0);
+
+    // rst_reg_n alone keeps the core's registers
+    reset_and_read(1'b0, 1'b1);
+    check_known("after rst_reg_n", 1'b0);
+
+    // rst_core_n alone, with the memory test busy
+    start_test(6'h3F, 1'b1);
+    expect_revision("memory test busy", 1'b1);
+    reg_expect(ADDR_MBIST_STATUS, 32'h1, '1, "memory test busy, after a REVISION read");
+    expect_revision("memory test busy, after an MBIST_STATUS read");
+    reset_and_read(1'b1, 1'b0);
+    reset_known();
+    check_known("after rst_core_n", 1'b0);
+
+    // Both resets, from DRX with every register written
+    fill_known();
+    enter_drx();
+    expect_revision("in DRX", 1'b1);
+    read_status(status);
+    if (int'(status[2:0]) != STATE_DRX) fail($sformatf("STATUS 0x%08h after a REVISION read in DRX", status));
+    reset_and_read(1'b1, 1'b1);
+    reset_known();
+    check_known("after both resets", 1'b1);
+  endtask
diff -ruN a/tb/che_tb_pkg.sv b/tb/che_tb_pkg.sv
--- a/tb/che_tb_pkg.sv	2026-12-24 19:12:33.229466067 +0000
+++ b/tb/che_tb_pkg.sv	2026-12-24 19:16:26.110237788 +0000
@@ -18,6 +18,7 @@
   localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h0040;
   localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0041;
   localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0048;
+  localparam logic [15:0] ADDR_REVISION     = 16'h000A;
 
   localparam logic [31:0] ID_VALUE = 32'h5243_4845;
 
diff -ruN a/tb/rouen_che_tb.sv b/tb/rouen_che_tb.sv
--- a/tb/rouen_che_tb.sv	2026-12-24 19:12:33.234200365 +0000
+++ b/tb/rouen_che_tb.sv	2026-12-24 19:16:26.112396156 +0000
@@ -1701,6 +1701,7 @@
 
   `include "che_mbist_tests.svh"
   `include "che_gating_tests.svh"
+  `include "che_revision_tests.svh"
 
   // Run control
 
