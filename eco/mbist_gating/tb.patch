diff -ruN a/tb/che_gating_check.sv b/tb/che_gating_check.sv
--- a/tb/che_gating_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_gating_check.sv	2026-12-24 10:51:10.800640299 +0000
@@ -0,0 +1,274 @@
+// Rouen-CHE memory-test clock gating check
+
+package che_gating_pkg;
+
+  localparam int UNITS = 7;
+
+  // Controller's enables
+  logic busy = 1'b0;
+  logic register_write = 1'b0;
+  logic reset_n = 1'b0;
+
+  // Bound checks
+  int units = 0;
+  int gates = 0;
+
+  // Registers held while a unit's gate enable is low, in the order of the checks' value lists
+  // The collars' byte_any and byte_all are left out. They sample the data-out register at every edge, and a
+  // new test samples them again before its first read reaches the compare.
+  localparam string MBIST_REGISTERS = {"refused select busy done clear running drain count second step_element ",
+                                       "step_background enable memory write address element background polarity"};
+  localparam string COLLAR_REGISTERS = {"enable_q memory_q write_q read_q address_q data_q element_q ",
+                                        "background_q polarity_q read_memory address_memory element_memory ",
+                                        "background_memory polarity_memory read_dout address_dout element_dout ",
+                                        "background_dout polarity_dout read_compare address_compare ",
+                                        "element_compare background_compare polarity_compare fail fail_address ",
+                                        "fail_element fail_background enable_past memory_past"};
+  localparam string COLLAR_FREE = "byte_any byte_all";
+
+  // Split a list at its spaces
+  function automatic void split_names(input string list, output string names [$]);
+    string name;
+    names = {};
+    name = "";
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == " ") begin
+        if (name != "") names.push_back(name);
+        name = "";
+      end else begin
+        name = {name, list.substr(i, i)};
+      end
+    end
+  endfunction
+
+  // Drop the last name of a path
+  function automatic string parent_path(input string path);
+    for (int i = path.len() - 1; i > 0; i--)
+      if (path[i] == ".") return path.substr(0, i - 1);
+    return path;
+  endfunction
+
+  // Tell whether a path ends in a name
+  function automatic bit ends_with(input string text, input string suffix);
+    return text.len() > suffix.len() && text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
+  endfunction
+
+endpackage
+
+// Registers of one unit, held at every core edge with the unit's enable low
+module che_gating_hold #(
+  parameter int COUNT = 1,
+  parameter string NAMES = ""
+) (
+  input logic        clock,
+  input logic        rst_n,
+  input logic        enable,
+  input logic [63:0] values [COUNT]
+);
+  import che_gating_pkg::*;
+
+  string unit;
+  string names [$];
+  logic [63:0] held [COUNT];
+  bit shut = 1'b0;
+  bit reset_seen = 1'b1;
+  longint shut_edges = 0;
+  int changes = 0;
+
+  initial begin
+    unit = parent_path(parent_path($sformatf("%m")));
+    split_names(NAMES, names);
+    if (names.size() != COUNT)
+      che_tb_pkg::abort($sformatf("MG-1 check of %s: %0d register names for %0d values", unit, names.size(), COUNT));
+    units++;
+  end
+
+  // Skip the edges around an asynchronous core reset
+  always @(negedge rst_n) reset_seen = 1'b1;
+
+  // Compare each register across the rising edge before this falling edge
+  // The enable is taken at the falling edge, where the gate's latch is open and the enable has settled.
+  always @(negedge clock) begin
+    if (shut && !reset_seen) begin
+      shut_edges++;
+      foreach (held[n])
+        if (values[n] !== held[n]) begin
+          changes++;
+          che_tb_pkg::fail($sformatf("MG-1: %s.%s went from 0x%0h to 0x%0h at a core edge with the gate enable low",
+                                     unit, names[n], held[n], values[n]));
+        end
+    end
+    held = values;
+    shut = enable === 1'b0 && rouen_che_tb.scan_en === 1'b0;
+    reset_seen = rst_n !== 1'b1;
+  end
+
+  // Refuse a run in which the gate was never shut
+  final begin
+    $display("MG-1 check of %s: %0d registers, %0d edges with the gate enable low, %0d changes", unit, COUNT,
+             shut_edges, changes);
+    if (shut_edges == 0) che_tb_pkg::fail($sformatf("MG-1 check of %s saw no edge with the gate enable low", unit));
+  end
+
+endmodule
+
+// Controller, enabled by BUSY or a register write
+module che_gating_mbist_check (
+  input logic       rst_n,
+  input logic       acc_en,
+  input logic       acc_write,
+  input logic       refused,
+  input logic [5:0] select,
+  input logic       busy,
+  input logic       done,
+  input logic       clear,
+  input logic       running,
+  input logic [4:0] drain,
+  input logic [8:0] count,
+  input logic       second,
+  input logic [2:0] step_element,
+  input logic [2:0] step_background,
+  input logic       enable,
+  input logic       memory,
+  input logic       write,
+  input logic [8:0] address,
+  input logic [2:0] element,
+  input logic [2:0] background,
+  input logic       polarity
+);
+  import che_gating_pkg::UNITS;
+
+  logic [63:0] values [18];
+
+  // Copy the enables for the collars' and the gates' checks
+  always_comb begin
+    che_gating_pkg::busy = busy;
+    che_gating_pkg::register_write = acc_en && acc_write;
+    che_gating_pkg::reset_n = rst_n;
+  end
+
+  assign values = '{64'(refused), 64'(select), 64'(busy), 64'(done), 64'(clear), 64'(running), 64'(drain),
+                    64'(count), 64'(second), 64'(step_element), 64'(step_background), 64'(enable), 64'(memory),
+                    64'(write), 64'(address), 64'(element), 64'(background), 64'(polarity)};
+
+  che_gating_hold #(
+    .COUNT (18),
+    .NAMES (che_gating_pkg::MBIST_REGISTERS)
+  ) u_hold (
+    .clock  (rouen_che_tb.clk_core),
+    .rst_n  (rst_n),
+    .enable (busy || (acc_en && acc_write)),
+    .values (values)
+  );
+
+  // Count the bound checks
+  // Release 1.1 has no unit gate, and release 1.2 has one in every unit.
+  final begin
+    $display("MG-1 check: %0d units and %0d unit gates bound", che_gating_pkg::units, che_gating_pkg::gates);
+    if (che_gating_pkg::units != UNITS || (che_gating_pkg::gates != 0 && che_gating_pkg::gates != UNITS))
+      che_tb_pkg::fail($sformatf("MG-1 check bound to %0d units and %0d unit gates, %0d of each expected",
+                                 che_gating_pkg::units, che_gating_pkg::gates, UNITS));
+  end
+
+endmodule
+
+// Collar, enabled by the controller's BUSY
+module che_gating_collar_check #(
+  parameter int WIDTH = 64
+) (
+  input logic             rst_n,
+  input logic             enable_q,
+  input logic             memory_q,
+  input logic             write_q,
+  input logic             read_q,
+  input logic [8:0]       address_q,
+  input logic [WIDTH-1:0] data_q,
+  input logic [2:0]       element_q,
+  input logic [2:0]       background_q,
+  input logic             polarity_q,
+  input logic             read_memory,
+  input logic [8:0]       address_memory,
+  input logic [2:0]       element_memory,
+  input logic [2:0]       background_memory,
+  input logic             polarity_memory,
+  input logic             read_dout,
+  input logic [8:0]       address_dout,
+  input logic [2:0]       element_dout,
+  input logic [2:0]       background_dout,
+  input logic             polarity_dout,
+  input logic             read_compare,
+  input logic [8:0]       address_compare,
+  input logic [2:0]       element_compare,
+  input logic [2:0]       background_compare,
+  input logic             polarity_compare,
+  input logic             fail,
+  input logic [8:0]       fail_address,
+  input logic [2:0]       fail_element,
+  input logic [2:0]       fail_background,
+  input logic             enable_past,
+  input logic             memory_past
+);
+  logic [63:0] values [30];
+
+  assign values = '{64'(enable_q), 64'(memory_q), 64'(write_q), 64'(read_q), 64'(address_q), 64'(data_q),
+                    64'(element_q), 64'(background_q), 64'(polarity_q), 64'(read_memory), 64'(address_memory),
+                    64'(element_memory), 64'(background_memory), 64'(polarity_memory), 64'(read_dout),
+                    64'(address_dout), 64'(element_dout), 64'(background_dout), 64'(polarity_dout),
+                    64'(read_compare), 64'(address_compare), 64'(element_compare), 64'(background_compare),
+                    64'(polarity_compare), 64'(fail), 64'(fail_address), 64'(fail_element), 64'(fail_background),
+                    64'(enable_past), 64'(memory_past)};
+
+  che_gating_hold #(
+    .COUNT (30),
+    .NAMES (che_gating_pkg::COLLAR_REGISTERS)
+  ) u_hold (
+    .clock  (rouen_che_tb.clk_core),
+    .rst_n  (rst_n),
+    .enable (che_gating_pkg::busy),
+    .values (values)
+  );
+
+endmodule
+
+// Enable pin of each memory-test unit's own clock gate
+// Register values alone cannot show a gate that stays open while its unit idles, so the pin is compared with the
+// unit's enable as well. The design's other gates are left alone.
+module che_gating_gate_check (
+  input logic enable
+);
+  import che_gating_pkg::*;
+
+  string gate;
+  bit tested = 1'b0;
+  bit controller = 1'b0;
+  logic expected;
+  longint compared = 0;
+
+  initial begin
+    gate = parent_path($sformatf("%m"));
+    tested = ends_with(gate, ".u_test_gate");
+    controller = tested && ends_with(parent_path(gate), ".u_mbist");
+    if (tested) gates++;
+  end
+
+  always @(negedge rouen_che_tb.clk_core) begin
+    if (tested && reset_n === 1'b1) begin
+      compared++;
+      expected = busy || (controller && register_write);
+      if (enable !== expected)
+        che_tb_pkg::fail($sformatf("MG-1: %s enable is %b where the unit's enable is %b", gate, enable, expected));
+    end
+  end
+
+  final begin
+    if (tested) begin
+      $display("MG-1 check of %s: %0d edges compared", gate, compared);
+      if (compared == 0) che_tb_pkg::fail($sformatf("MG-1 check of %s compared no edge", gate));
+    end
+  end
+
+endmodule
+
+bind che_mbist che_gating_mbist_check u_gating_check (.*);
+bind che_mbist_collar che_gating_collar_check #(.WIDTH(WIDTH)) u_gating_check (.*);
+bind che_clock_gate che_gating_gate_check u_gating_gate (.*);
diff -ruN a/tb/che_gating_tests.svh b/tb/che_gating_tests.svh
--- a/tb/che_gating_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_gating_tests.svh	2026-12-24 10:44:49.526908195 +0000
@@ -0,0 +1,123 @@
+// Rouen-CHE memory-test clock gating runs
+
+  localparam string GATING_RUN_FILE = "tests/cases/gating_runs.mem";
+  localparam string GATING_RESULT_FILE = "tests/cases/gating_expected.mem";
+  localparam int GATING_RUNS = 4;
+  localparam int GATING_WORDS = 1 + MBIST_SRAMS;
+
+  // Selections, planted faults and the model's results
+  logic [71:0] gating_runs [GATING_RUNS];
+  logic [31:0] gating_results [GATING_RUNS * GATING_WORDS];
+
+  function automatic logic [5:0] run_select(int run);
+    return gating_runs[run][69:64];
+  endfunction
+
+  function automatic logic [63:0] run_fault(int run);
+    return gating_runs[run][63:0];
+  endfunction
+
+  function automatic int run_sram(int run);
+    return int'(gating_runs[run][59:56]);
+  endfunction
+
+  function automatic int run_kind(int run);
+    return int'(gating_runs[run][63:60]);
+  endfunction
+
+  function automatic string run_text(int run);
+    return $sformatf("run %0d, %s in SRAM %0d, SELECT 0x%02h", run, fault_names[run_kind(run)], run_sram(run),
+                     run_select(run));
+  endfunction
+
+  // Load the runs and check that they are the ones the tests need
+  task automatic load_gating_runs();
+    logic [5:0] first;
+    logic [5:0] second;
+    int sram;
+    expect_lines(GATING_RUN_FILE, GATING_RUNS);
+    expect_lines(GATING_RESULT_FILE, GATING_RUNS * GATING_WORDS);
+    $readmemh(GATING_RUN_FILE, gating_runs);
+    $readmemh(GATING_RESULT_FILE, gating_results);
+    first = run_select(0);
+    second = run_select(1);
+    sram = run_sram(0);
+    if (run_fault(0) == '0 || run_fault(1) != run_fault(0) || !first[sram] || second[sram]
+        || gating_results[1 + sram][31] != 1'b1)
+      abort($sformatf("%s does not hold a failing test and the same fault with its SRAM left out", GATING_RUN_FILE));
+    if (run_kind(2) != 6 || run_sram(2) > 1 || run_kind(3) != 6 || run_sram(3) < 4)
+      abort($sformatf("%s does not hold last-read faults in a sample bank and a JD port memory", GATING_RUN_FILE));
+    note($sformatf("%0d gating runs loaded", GATING_RUNS));
+  endtask
+
+  // Compare the status and every SRAM's first failing read with the model
+  task automatic check_run(input int run, input string what);
+    reg_expect(ADDR_MBIST_STATUS, gating_results[run * GATING_WORDS], '1, {what, ": MBIST_STATUS"});
+    for (int n = 0; n < MBIST_SRAMS; n++)
+      reg_expect(ADDR_MBIST_FAIL + 16'(n), gating_results[run * GATING_WORDS + 1 + n], '1,
+                 $sformatf("%s: MBIST_FAIL of SRAM %0d", what, n));
+  endtask
+
+  // Run one test with its fault planted
+  task automatic gating_test(input int run);
+    int cycles;
+    int errors_before;
+    errors_before = errors;
+    che_sram_model_pkg::planted_fault = run_fault(run);
+    start_test(run_select(run), 1'b1);
+    wait_done(cycles);
+    check_run(run, run_text(run));
+    check_models(run_text(run));
+    note($sformatf("%s: DONE %0d cycles after START, results %s", run_text(run), cycles,
+                   errors == errors_before ? "match the model" : "differ"));
+  endtask
+
+  // Keep the memory test idle through register, sample and JD traffic
+  task automatic gating_idle(input int run, input string what);
+    int edge_before;
+    edge_before = core_edge;
+    reg_write_word(ADDR_WINDOW, 32'h0000_0123);
+    reg_write_word(ADDR_MIDAMBLE + 16'(3), 32'h5A5A_0FF0);
+    reg_write_word(ADDR_FLAGS, FLAG_MBIST_REFUSED);
+    reg_expect(ADDR_WINDOW, 32'h0000_0123, '1, {what, ": WINDOW"});
+    core_sync();
+    send_slot(-1, PACE_FULL, WINDOW_CHIPS, 0);
+    jd_traffic(100);
+    core_wait(500);
+    reg_write_word(ADDR_WINDOW, '0);
+    check_run(run, {what, ", results held"});
+    expect_flags('0, '1, what);
+    note($sformatf("%s: %0d idle cycles with register, sample and JD traffic, results held", what,
+                   core_edge - edge_before));
+  endtask
+
+  // Two tests back to back, the second without the failing SRAM
+  task automatic run_gating_back_to_back();
+    logic [5:0] select;
+    load_gating_runs();
+    check_mbist_cleared("after reset");
+    gating_test(0);
+    gating_idle(0, "after the failing test");
+
+    // SELECT alone changes no result
+    select = run_select(1);
+    reg_write_word(ADDR_MBIST_CTRL, {18'h0, select, 8'h00});
+    reg_expect(ADDR_MBIST_CTRL, {18'h0, select, 8'h00}, '1, "SELECT written between the tests");
+    check_run(0, "SELECT written between the tests, results held");
+
+    // Every collar clears at START, the left-out one included
+    gating_test(1);
+    gating_idle(1, "after the test without the failing SRAM");
+    che_sram_model_pkg::planted_fault = '0;
+  endtask
+
+  // Last-read faults in a sample bank and in a JD port memory
+  task automatic run_gating_last_read();
+    load_gating_runs();
+    check_mbist_cleared("after reset");
+    gating_test(2);
+    gating_idle(2, "after the last read of a sample bank");
+    gating_test(3);
+    gating_idle(3, "after the last read of a JD port memory");
+    che_sram_model_pkg::planted_fault = '0;
+  endtask
diff -ruN a/tb/che_mbist_tests.svh b/tb/che_mbist_tests.svh
--- a/tb/che_mbist_tests.svh	2026-12-24 09:24:35.912715658 +0000
+++ b/tb/che_mbist_tests.svh	2026-12-24 09:25:22.229778045 +0000
@@ -619,6 +619,8 @@
       "mbist_rules": return 200000;
       "mbist_warm": return 130000;
       "mbist_resets": return 260000;
+      "gating_back_to_back": return 100000;
+      "gating_last_read": return 100000;
       default: return 60000;
     endcase
   endfunction
@@ -631,6 +633,8 @@
       "mbist_rules": run_mbist_rules();
       "mbist_warm": run_mbist_warm();
       "mbist_resets": run_mbist_resets();
+      "gating_back_to_back": run_gating_back_to_back();
+      "gating_last_read": run_gating_last_read();
       default: known = 1'b0;
     endcase
   endtask
diff -ruN a/tb/rouen_che_tb.sv b/tb/rouen_che_tb.sv
--- a/tb/rouen_che_tb.sv	2026-12-24 09:24:35.912965817 +0000
+++ b/tb/rouen_che_tb.sv	2026-12-24 10:44:49.526472999 +0000
@@ -1700,6 +1700,7 @@
   endtask
 
   `include "che_mbist_tests.svh"
+  `include "che_gating_tests.svh"
 
   // Run control
 
