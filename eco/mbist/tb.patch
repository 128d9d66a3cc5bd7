diff -ruN a/tb/che_mbist_tests.svh b/tb/che_mbist_tests.svh
--- a/tb/che_mbist_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_mbist_tests.svh	2026-12-24 03:11:45.245499745 +0000
@@ -0,0 +1,636 @@
+// Rouen-CHE memory test runs
+
+  localparam int MBIST_CYCLES = 35846;
+  localparam int MBIST_GOAL = 40000;
+  localparam int MBIST_SRAMS = 6;
+  localparam int MAX_FAULTS = 32;
+  localparam string FAULT_FILE = "tests/cases/mbist/faults.mem";
+  localparam string RESULT_FILE = "tests/cases/mbist/expected.mem";
+
+  typedef logic [31:0] results_t [MBIST_SRAMS];
+
+  // Planted faults and their results
+  int fault_count = 0;
+  logic [63:0] fault_words [MAX_FAULTS];
+  logic [31:0] fault_results [MAX_FAULTS * MBIST_SRAMS];
+  string fault_names [7] = '{"no fault", "stuck-at", "transition", "aliased", "coupling", "bit coupling",
+                             "last read"};
+
+  // Core edges of the last register transfer
+  // request_core_edge is the core edge count at the register edge that first
+  // samples reg_req high, ack_core_edge the one at the edge that first samples
+  // reg_ack high, so the core carried the access out between the two.
+  int request_core_edge = 0;
+  int ack_core_edge = 0;
+  realtime ack_time = 0;
+  bit request_seen = 1'b0;
+  bit ack_seen = 1'b0;
+
+  always @(posedge clk_reg) begin
+    if (reg_req && !request_seen) request_core_edge = core_edge;
+    request_seen = reg_req;
+    if (reg_ack && !ack_seen) begin
+      ack_core_edge = core_edge;
+      ack_time = $realtime;
+    end
+    ack_seen = reg_ack;
+  end
+
+  // Tell the SRAM models of each core reset and of test mode
+  always @(negedge rst_core_n) che_sram_model_pkg::core_resets++;
+
+  always @(scan_mode) begin
+    che_sram_model_pkg::scan_changes++;
+    che_sram_model_pkg::scan_mode_high = scan_mode;
+  end
+
+  // Keep the JD port quiet while the test is busy
+  bit jd_quiet = 1'b0;
+
+  always @(posedge clk_core)
+    if (jd_quiet && rst_core_n && (jd_ready || jd_matrix_ready))
+      fail("jd_ready or jd_matrix_ready high while the memory test is busy");
+
+  // Test in progress
+  int start_low = 0;
+  int start_high = 0;
+  realtime start_time = 0;
+  realtime busy_time = 0;
+  logic [5:0] test_select = '0;
+  int rises_before [MBIST_SRAMS];
+  int completions_before [MBIST_SRAMS];
+
+  function automatic int register_latency();
+    return int'($ceil(4.0 * reg_half_ns / core_half_ns));
+  endfunction
+
+  function automatic string fault_text(int line);
+    logic [63:0] word;
+    word = fault_words[line];
+    if (word[63:60] == 4'd0) return $sformatf("fault %0d, none", line);
+    return $sformatf("fault %0d, %s in SRAM %0d", line, fault_names[word[63:60]], int'(word[59:56]));
+  endfunction
+
+  function automatic results_t no_fails();
+    results_t results;
+    foreach (results[n]) results[n] = '0;
+    return results;
+  endfunction
+
+  // Results of a fault line for the SRAMs in a selection
+  function automatic results_t fault_expected(int line, logic [5:0] select);
+    results_t results;
+    foreach (results[n]) results[n] = select[n] ? fault_results[line * MBIST_SRAMS + n] : '0;
+    return results;
+  endfunction
+
+  // Load the planted faults and the model's results
+  task automatic load_faults();
+    fault_count = data_lines(FAULT_FILE);
+    if (fault_count < 0) begin
+      abort($sformatf("case file %s is missing", FAULT_FILE));
+      return;
+    end
+    if (fault_count < 2 || fault_count > MAX_FAULTS) begin
+      abort($sformatf("case file %s has %0d faults, 2 to %0d expected", FAULT_FILE, fault_count, MAX_FAULTS));
+      return;
+    end
+    expect_lines(RESULT_FILE, fault_count * MBIST_SRAMS);
+    $readmemh(FAULT_FILE, fault_words, 0, fault_count - 1);
+    $readmemh(RESULT_FILE, fault_results, 0, fault_count * MBIST_SRAMS - 1);
+    if (fault_words[0] != '0) abort($sformatf("%s does not begin with the fault-free line", FAULT_FILE));
+    for (int line = 0; line < fault_count; line++) begin
+      logic [63:0] word;
+      word = fault_words[line];
+      if (word[63:60] > 4'd6 || word[59:56] > 4'd5 || word[24:0] != '0)
+        abort($sformatf("%s line %0d holds 0x%016h, not a fault", FAULT_FILE, line, word));
+      for (int n = 0; n < MBIST_SRAMS; n++)
+        if (fault_results[line * MBIST_SRAMS + n] != '0 && (word[63:60] == 4'd0 || int'(word[59:56]) != n))
+          abort($sformatf("%s gives SRAM %0d a fail for %s", RESULT_FILE, n, fault_text(line)));
+    end
+    note($sformatf("%0d planted faults loaded", fault_count));
+  endtask
+
+  // First failing fault of a kind, else the first failing fault of any kind
+  function automatic int find_fault(int kind, int skip_sram);
+    for (int pass = 0; pass < 2; pass++)
+      for (int line = 1; line < fault_count; line++) begin
+        int sram;
+        sram = int'(fault_words[line][59:56]);
+        if ((pass == 1 || int'(fault_words[line][63:60]) == kind) && sram != skip_sram
+            && fault_results[line * MBIST_SRAMS + sram] != '0)
+          return line;
+      end
+    return -1;
+  endfunction
+
+  function automatic int fault_sram(int line);
+    return int'(fault_words[line][59:56]);
+  endfunction
+
+  task automatic plant_fault(input int line);
+    if (line <= 0) che_sram_model_pkg::planted_fault = '0;
+    else che_sram_model_pkg::planted_fault = fault_words[line];
+  endtask
+
+  // Register checks
+
+  task automatic check_mbist_cleared(input string what);
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_3F00, '1, {what, ": MBIST_CTRL"});
+    reg_expect(ADDR_MBIST_STATUS, '0, '1, {what, ": MBIST_STATUS"});
+    for (int n = 0; n < MBIST_SRAMS; n++) reg_expect(ADDR_MBIST_FAIL + 16'(n), '0, '1, {what, ": MBIST_FAIL"});
+    expect_flags('0, '1, what);
+  endtask
+
+  task automatic check_results(input results_t expected, input string what);
+    logic [5:0] fails;
+    foreach (expected[n]) fails[n] = expected[n][31];
+    reg_expect(ADDR_MBIST_STATUS, {18'h0, fails, 8'h02}, '1, {what, ": MBIST_STATUS"});
+    for (int n = 0; n < MBIST_SRAMS; n++)
+      reg_expect(ADDR_MBIST_FAIL + 16'(n), expected[n], '1, $sformatf("%s: MBIST_FAIL of SRAM %0d", what, n));
+  endtask
+
+  // Note and compare what the SRAM models saw
+  task automatic note_models();
+    foreach (rises_before[n]) begin
+      rises_before[n] = che_sram_model_pkg::enable_rises[n];
+      completions_before[n] = che_sram_model_pkg::tests_completed[n];
+    end
+  endtask
+
+  task automatic expect_no_test(input string what);
+    foreach (rises_before[n])
+      if (che_sram_model_pkg::enable_rises[n] != rises_before[n])
+        fail($sformatf("%s: SRAM %0d entered test mode", what, n));
+  endtask
+
+  // Start a test and note when the core took START
+  task automatic start_test(input logic [5:0] select, input bit check_clear);
+    logic [31:0] status;
+    note_models();
+    reg_write_word(ADDR_MBIST_CTRL, {18'h0, select, 8'h01});
+    start_low = request_core_edge;
+    start_high = ack_core_edge;
+    start_time = ack_time;
+    test_select = select;
+    if (!check_clear) return;
+
+    // Busy, with every result clear, before the first read of the test
+    reg_read_word(ADDR_MBIST_STATUS, status);
+    if (status != 32'h1) fail($sformatf("MBIST_STATUS 0x%08h right after START, 0x00000001 expected", status));
+    for (int n = 0; n < MBIST_SRAMS; n++)
+      reg_expect(ADDR_MBIST_FAIL + 16'(n), '0, '1, "MBIST_FAIL right after START");
+  endtask
+
+  // Poll MBIST_STATUS until DONE
+  // A read whose core access lies surely before START plus the busy time
+  // must show BUSY, and one surely after it DONE, so the busy time is
+  // checked to within about one read.
+  task automatic wait_done(output int cycles);
+    logic [31:0] status;
+    int reads;
+    core_wait_until(start_high + MBIST_CYCLES - 150);
+    reads = 0;
+    forever begin
+      reg_read_word(ADDR_MBIST_STATUS, status);
+      reads++;
+      if (status[1:0] == 2'b11 || status[1:0] == 2'b00)
+        fail($sformatf("MBIST_STATUS 0x%08h during the test", status));
+      if (status[0]) busy_time = ack_time;
+      if (ack_core_edge + 1 < start_low + MBIST_CYCLES && status[1:0] != 2'b01)
+        fail($sformatf("MBIST_STATUS 0x%08h read at most %0d cycles after START, still busy expected", status,
+                       ack_core_edge - start_low));
+      if (request_core_edge > start_high + MBIST_CYCLES + 1 && status[1:0] != 2'b10)
+        fail($sformatf("MBIST_STATUS 0x%08h read at least %0d cycles after START, DONE expected", status,
+                       request_core_edge - start_high));
+      if (status[1] || core_edge > start_high + MBIST_GOAL + 1000) break;
+    end
+    cycles = ack_core_edge - start_high;
+    if (!status[1]) abort($sformatf("no DONE within %0d cycles of START", core_edge - start_high));
+    if (reads < 3) fail("too few reads to judge the busy time");
+  endtask
+
+  // Check which models ran the test to its end
+  task automatic check_models(input string what);
+    for (int n = 0; n < MBIST_SRAMS; n++) begin
+      int rises;
+      int completions;
+      rises = che_sram_model_pkg::enable_rises[n] - rises_before[n];
+      completions = che_sram_model_pkg::tests_completed[n] - completions_before[n];
+      if (rises != int'(test_select[n]) || completions != int'(test_select[n]))
+        fail($sformatf("%s: SRAM %0d saw %0d test starts and %0d whole tests, %0d expected", what, n, rises,
+                       completions, test_select[n]));
+    end
+    if (che_sram_model_pkg::violations != 0)
+      fail($sformatf("%s: %0d test-pin violations at the SRAMs", what, che_sram_model_pkg::violations));
+  endtask
+
+  // Run one whole test and check its results
+  task automatic whole_test(input logic [5:0] select, input results_t expected, input string what);
+    int cycles;
+    int errors_before;
+    errors_before = errors;
+    start_test(select, 1'b1);
+    wait_done(cycles);
+    check_results(expected, what);
+    check_models(what);
+    note($sformatf("%s: SELECT 0x%02h, DONE %0d cycles after START, results %s", what, select, cycles,
+                   errors == errors_before ? "match" : "differ"));
+  endtask
+
+  task automatic core_reset(input bit register);
+    core_sync();
+    pulse_resets(1'b1, register, reset_ns);
+    repeat (3) @(negedge clk_reg);
+  endtask
+
+  // Keep the JD port busy for a number of cycles
+  task automatic jd_traffic(input int cycles);
+    core_sync();
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      jd_valid = 1'b1;
+      jd_addr = 11'($urandom());
+      jd_matrix_done = (cycle % 7 == 3);
+      @(negedge clk_core);
+    end
+    jd_valid = 1'b0;
+    jd_matrix_done = 1'b0;
+  endtask
+
+  // Fault-free memories and the busy time
+  task automatic run_mbist();
+    int cycles;
+    int lowest;
+    check_mbist_cleared("after reset");
+    plant_fault(0);
+    start_test(6'h3F, 1'b1);
+    wait_done(cycles);
+    $display("FIGURE mbist_cycles %0d", cycles);
+    $display("FIGURE mbist_start_ns %0d", longint'(start_time));
+    $display("FIGURE mbist_end_ns %0d", longint'(busy_time));
+    lowest = MBIST_CYCLES - register_latency();
+    if (cycles > MBIST_GOAL || cycles < lowest)
+      fail($sformatf("DONE seen %0d cycles after START, %0d to %0d expected", cycles, lowest, MBIST_GOAL));
+    check_results(no_fails(), "fault-free memories");
+    check_models("fault-free memories");
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_3F00, '1, "MBIST_CTRL after the test");
+    reg_expect(ADDR_STATUS, STATE_IDLE, 32'h7, "state after the test");
+    expect_flags('0, '1, "fault-free memories");
+    note($sformatf("fault-free memories pass, DONE seen %0d cycles after START", cycles));
+  endtask
+
+  // Every planted fault, with a core reset between tests
+  task automatic run_mbist_faults();
+    load_faults();
+    for (int line = 0; line < fault_count; line++) begin
+      if (line > 0) core_reset(1'b0);
+      plant_fault(line);
+      whole_test(6'h3F, fault_expected(line, 6'h3F), fault_text(line));
+    end
+    plant_fault(0);
+  endtask
+
+  // Access rules of the memory test registers
+  task automatic run_mbist_rules();
+    logic [15:0] unmapped [$] = '{16'h0042, 16'h0043, 16'h0044, 16'h0045, 16'h0046, 16'h0047, 16'h004E, 16'h004F};
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [5:0] select;
+    results_t expected;
+    int faulty;
+    int sram;
+    int strobes_idle;
+    int cycles;
+
+    load_faults();
+    check_mbist_cleared("after reset");
+    note_models();
+
+    // Fields, read-only registers and the addresses around them
+    reg_write_word(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_3F00, '1, "MBIST_CTRL written with all ones but START");
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_1500);
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_1500, '1, "SELECT written");
+    reg_write_word(ADDR_MBIST_CTRL, '0);
+    reg_expect(ADDR_MBIST_CTRL, '0, '1, "SELECT written with zero");
+    reg_write_word(ADDR_MBIST_STATUS, '1);
+    for (int n = 0; n < MBIST_SRAMS; n++) reg_write_word(ADDR_MBIST_FAIL + 16'(n), '1);
+    foreach (unmapped[i]) begin
+      reg_write_word(unmapped[i], '1);
+      reg_expect(unmapped[i], '0, '1, "unmapped address beside the memory test registers");
+    end
+    reg_expect(ADDR_MBIST_STATUS, '0, '1, "MBIST_STATUS after writes");
+    for (int n = 0; n < MBIST_SRAMS; n++) reg_expect(ADDR_MBIST_FAIL + 16'(n), '0, '1, "MBIST_FAIL after writes");
+    reg_expect(ADDR_MBIST_CTRL, '0, '1, "MBIST_CTRL after writes elsewhere");
+    expect_flags('0, '1, "register writes without START");
+    expect_no_test("register writes without START");
+    note("MBIST_CTRL holds SELECT, read-only registers ignore writes, no test without START");
+
+    // START outside IDLE
+    enter_drx();
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_2B01);
+    reg_expect(ADDR_MBIST_STATUS, '0, '1, "START in DRX");
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_2B00, '1, "SELECT taken with a refused START");
+    expect_flags(FLAG_MBIST_REFUSED, '1, "START in DRX");
+    reg_write_word(ADDR_FLAGS, '0);
+    expect_flags(FLAG_MBIST_REFUSED, '1, "FLAGS written with zero");
+    reg_write_word(ADDR_FLAGS, FLAG_WINDOW_DROPPED | FLAG_SET_OVERRUN | FLAG_SET_LATE);
+    expect_flags(FLAG_MBIST_REFUSED, '1, "FLAGS written with the other bits");
+    reg_write_word(ADDR_FLAGS, FLAG_MBIST_REFUSED);
+    expect_flags('0, '1, "MBIST_REFUSED cleared");
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_3F01);
+    expect_flags(FLAG_MBIST_REFUSED, '1, "second START in DRX");
+    expect_no_test("START in DRX");
+    core_reset(1'b0);
+    check_mbist_cleared("after rst_core_n in DRX");
+    note("START refused in DRX with MBIST_REFUSED, which is write-one-to-clear");
+
+    // Measure a strobe with words in IDLE
+    read_status(status);
+    core_sync();
+    send_slot(-1, PACE_FULL, WINDOW_CHIPS, 0);
+    read_status(value);
+    strobes_idle = int'(4'(value[11:8] - status[11:8]));
+    if (value[15:12] != '0) fail($sformatf("STATUS 0x%08h after a strobe in IDLE", value));
+
+    // Busy test with a planted fault and every kind of access
+    faulty = find_fault(4, -1);
+    if (faulty < 0) abort("no failing fault in the case");
+    sram = fault_sram(faulty);
+    plant_fault(faulty);
+    jd_quiet = 1'b1;
+    start_test(6'h3F, 1'b1);
+
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_0101);
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_3F00, '1, "START while busy");
+    expect_flags(FLAG_MBIST_REFUSED, '1, "START while busy");
+    reg_write_word(ADDR_FLAGS, FLAG_MBIST_REFUSED);
+    expect_flags('0, '1, "MBIST_REFUSED cleared while busy");
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_0500);
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_3F00, '1, "SELECT written while busy");
+    expect_flags('0, '1, "SELECT written while busy");
+    note("START and SELECT ignored while busy");
+
+    reg_write_word(ADDR_CTRL, 32'h1);
+    reg_expect(ADDR_CTRL, '0, '1, "CTRL.DRX written while busy");
+    expect_flags(FLAG_MBIST_REFUSED, '1, "CTRL.DRX written while busy");
+    reg_write_word(ADDR_FLAGS, FLAG_MBIST_REFUSED);
+    note("DRX request refused while busy");
+
+    reg_write_word(ADDR_WINDOW, 32'h0000_0155);
+    reg_write_word(ADDR_MIDAMBLE + 16'(6), 32'hC3A5_0F96);
+    reg_expect(ADDR_WINDOW, 32'h0000_0155, '1, "WINDOW written while busy");
+    reg_expect(ADDR_MIDAMBLE + 16'(6), 32'hC3A5_0F96, '1, "MIDAMBLE written while busy");
+    reg_write_word(ADDR_WINDOW, '0);
+    window_offset = 0;
+
+    read_status(status);
+    core_sync();
+    send_slot(-1, PACE_FULL, WINDOW_CHIPS, 0);
+    send_slot(-1, PACE_FULL, WINDOW_CHIPS, 0);
+    read_status(value);
+    if (value[2:0] != STATE_IDLE || value[15:12] != '0 || 4'(value[11:8] - status[11:8]) != 4'(2 * strobes_idle))
+      fail($sformatf("strobes while busy changed STATUS from 0x%08h to 0x%08h, not as in IDLE", status, value));
+    jd_traffic(200);
+    expect_flags('0, '1, "strobes, words and JD requests while busy");
+    note("strobes, words and JD requests ignored while busy");
+
+    wait_done(cycles);
+    jd_quiet = 1'b0;
+    expected = fault_expected(faulty, 6'h3F);
+    check_results(expected, fault_text(faulty));
+    check_models(fault_text(faulty));
+    reg_expect(ADDR_STATUS, STATE_IDLE, 32'h7, "state after the DRX request while busy");
+    reg_expect(ADDR_CTRL, '0, '1, "CTRL.DRX after the test");
+
+    // DONE and the results hold until the next START
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_1200);
+    reg_write_word(ADDR_FLAGS, '1);
+    reg_write_word(ADDR_WINDOW, 32'h0000_0003);
+    core_sync();
+    send_slot(-1, PACE_FULL, WINDOW_CHIPS, 0);
+    jd_traffic(50);
+    core_wait(3000);
+    check_results(expected, "results held after the test");
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_1200, '1, "SELECT written after the test");
+    note("DONE and the results hold until the next START");
+
+    // scan_mode in mid-test holds the test pins low
+    // The results of this test are not defined, so the next test must clear them.
+    start_test(6'h3F, 1'b0);
+    core_wait_until(start_high + 7000);
+    core_sync();
+    scan_mode = 1'b1;
+    core_wait(1);
+    foreach (che_sram_model_pkg::enable_level[n])
+      if (che_sram_model_pkg::enable_level[n]) fail($sformatf("SRAM %0d in test mode while scan_mode is high", n));
+    core_wait(40);
+    scan_mode = 1'b0;
+    wait_done(cycles);
+    note("scan_mode in mid-test held the test pins low, the test ran to its end");
+
+    // SELECT subsets: the faulty SRAM left out, then tested with one other
+    select = 6'h3F;
+    select[sram] = 1'b0;
+    whole_test(select, no_fails(), $sformatf("%s, SRAM %0d left out", fault_text(faulty), sram));
+    select = '0;
+    select[sram] = 1'b1;
+    select[sram == 5 ? 0 : 5] = 1'b1;
+    whole_test(select, fault_expected(faulty, select), $sformatf("%s, two SRAMs selected", fault_text(faulty)));
+
+    // No SRAM selected: the same busy time, nothing tested
+    whole_test(6'h00, no_fails(), "no SRAM selected");
+    reg_expect(ADDR_MBIST_CTRL, '0, '1, "MBIST_CTRL after a test with no SRAM");
+    plant_fault(0);
+    expect_flags('0, '1, "memory test rules");
+  endtask
+
+  // Warm-up after a completed test, with traffic while busy
+  task automatic run_mbist_warm();
+    int faulty;
+    int complete_edge;
+    int presents_before;
+    int cycles;
+    results_t expected;
+
+    load_faults();
+    faulty = find_fault(6, -1);
+    if (faulty < 0) abort("no failing fault in the case");
+    expected = fault_expected(faulty, 6'h3F);
+    load_case("small");
+    plant_fault(faulty);
+
+    // Write the case and send windows while the test runs
+    jd_quiet = 1'b1;
+    start_test(6'h3F, 1'b1);
+    program_case(1'b0);
+    core_sync();
+    for (int window = 0; window < 4; window++) send_slot(window, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
+    jd_traffic(100);
+    reg_expect(ADDR_STATUS, STATE_IDLE, 32'h0000_F007, "windows sent while busy");
+    wait_done(cycles);
+    jd_quiet = 1'b0;
+    plant_fault(0);
+    check_results(expected, fault_text(faulty));
+    check_models(fault_text(faulty));
+    expect_flags('0, '1, "windows sent while busy");
+    note("case written and windows sent while the test was busy");
+
+    // Warm-up set and live set
+    enter_drx();
+    tc_next = 0;
+    tc_end = 2;
+    capture_windows(PACE_FULL);
+    wait_set_complete(40000, complete_edge);
+    core_sync();
+    presents_before = presents;
+    start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
+    expect_presented(presents_before, "live entry after the memory test");
+    read_set(0, 0, 1'b0, 1'b1);
+    wait_slot();
+    wait_set_complete(40000, complete_edge);
+    core_sync();
+    presents_before = presents;
+    strobe_only();
+    expect_presented(presents_before, "first live strobe after the memory test");
+    read_set(1, 1, 1'b1, 1'b1);
+    wait_tc(2, 1000);
+    expect_flags('0, '1, "warm-up after the memory test");
+
+    // START in LIVE is refused, the results still hold
+    note_models();
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_2A01);
+    expect_flags(FLAG_MBIST_REFUSED, '1, "START in LIVE");
+    reg_expect(ADDR_MBIST_CTRL, 32'h0000_2A00, '1, "SELECT taken with START in LIVE");
+    check_results(expected, "results held through the warm-up");
+    reg_expect(ADDR_STATUS, STATE_LIVE, 32'h7, "state after START in LIVE");
+    expect_no_test("START in LIVE");
+    reg_write_word(ADDR_FLAGS, FLAG_MBIST_REFUSED);
+    note("START refused in LIVE, results held through the warm-up");
+  endtask
+
+  // Resets during a test
+  task automatic run_mbist_resets();
+    int first;
+    int second;
+    int last;
+    int cycles;
+
+    load_faults();
+    first = find_fault(2, -1);
+    second = find_fault(4, fault_sram(first));
+    last = find_fault(6, -1);
+    if (first < 0 || second < 0 || last < 0) abort("too few failing faults in the case");
+
+    // rst_core_n after a test clears the results
+    plant_fault(first);
+    whole_test(6'h3F, fault_expected(first, 6'h3F), fault_text(first));
+    core_reset(1'b0);
+    check_mbist_cleared("after rst_core_n with results held");
+
+    // rst_core_n alone in mid-test
+    start_test(6'h2D, 1'b0);
+    core_wait_until(start_high + 9000);
+    reg_write_word(ADDR_MBIST_CTRL, 32'h0000_3F01);
+    expect_flags(FLAG_MBIST_REFUSED, '1, "START while busy");
+    core_wait_until(start_high + 12345);
+    core_sync();
+    note("rst_core_n asserted in mid-test");
+    rst_core_n = 1'b0;
+    #1;
+    foreach (che_sram_model_pkg::enable_level[n])
+      if (che_sram_model_pkg::enable_level[n]) fail($sformatf("SRAM %0d still in test mode during rst_core_n", n));
+    #(reset_ns - 1.0);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    @(negedge clk_reg);
+    access_after_release(1'b0, ADDR_MBIST_STATUS, '0, 3, 12, "MBIST_STATUS read right after rst_core_n");
+    check_mbist_cleared("after rst_core_n in mid-test");
+    core_wait(MBIST_CYCLES - 12345 + 200);
+    reg_expect(ADDR_MBIST_STATUS, '0, '1, "MBIST_STATUS long after the stopped test");
+    foreach (rises_before[n])
+      if (che_sram_model_pkg::tests_completed[n] != completions_before[n])
+        fail($sformatf("SRAM %0d went on with the stopped test", n));
+    plant_fault(0);
+    whole_test(6'h3F, no_fails(), "new test after rst_core_n");
+
+    // rst_reg_n alone in mid-test
+    plant_fault(second);
+    start_test(6'h3F, 1'b1);
+    core_wait_until(start_high + 20000);
+    note("rst_reg_n asserted in mid-test");
+    rst_reg_n = 1'b0;
+    #(reset_ns);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    access_after_release(1'b0, ADDR_MBIST_CTRL, 32'h0000_3F00, 7, 9, "MBIST_CTRL read right after rst_reg_n");
+    reg_expect(ADDR_MBIST_STATUS, 32'h0000_0001, 32'h0000_0003, "test busy after rst_reg_n");
+    wait_done(cycles);
+    check_results(fault_expected(second, 6'h3F), {fault_text(second), " through rst_reg_n"});
+    check_models("test through rst_reg_n");
+    note($sformatf("test ran on through rst_reg_n, DONE seen %0d cycles after START", cycles));
+
+    // Both resets near the end of a test
+    plant_fault(last);
+    start_test(6'h3F, 1'b1);
+    core_wait_until(start_high + MBIST_CYCLES - 40);
+    @(negedge clk_reg);
+    note("both resets asserted near the end of the test");
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    #1;
+    foreach (che_sram_model_pkg::enable_level[n])
+      if (che_sram_model_pkg::enable_level[n]) fail($sformatf("SRAM %0d still in test mode during both resets", n));
+    #(reset_ns - 1.0);
+    @(negedge clk_reg);
+    rst_core_n = 1'b1;
+    rst_reg_n = 1'b1;
+
+    // Expect the same window as after rst_reg_n alone. The core leaves its
+    // own reset within two core cycles, before the first clk_reg edge, so
+    // the port again takes the request at the fifth edge.
+    access_after_release(1'b0, ADDR_MBIST_STATUS, '0, 7, 9, "MBIST_STATUS read right after both resets");
+    check_mbist_cleared("after both resets near the end of a test");
+    foreach (rises_before[n])
+      if (che_sram_model_pkg::tests_completed[n] != completions_before[n])
+        fail($sformatf("SRAM %0d finished the test cut by both resets", n));
+    whole_test(6'h3F, fault_expected(last, 6'h3F), {fault_text(last), " after both resets"});
+
+    // rst_core_n among the first writes of a test
+    start_test(6'h3F, 1'b0);
+    core_wait_until(start_high + 1);
+    note("rst_core_n asserted early in the test");
+    core_reset(1'b0);
+    check_mbist_cleared("after rst_core_n early in the test");
+    plant_fault(0);
+    whole_test(6'h3F, no_fails(), "new test after an early rst_core_n");
+  endtask
+
+  // Dispatch
+
+  function automatic int mbist_test_cycles(string name);
+    int faults;
+    case (name)
+      "mbist": return 50000;
+      "mbist_faults": begin
+        faults = data_lines(FAULT_FILE);
+        return 40000 * (faults > 0 ? faults : 1) + 10000;
+      end
+      "mbist_rules": return 200000;
+      "mbist_warm": return 130000;
+      "mbist_resets": return 260000;
+      default: return 60000;
+    endcase
+  endfunction
+
+  task automatic run_mbist_test(input string name, output bit known);
+    known = 1'b1;
+    case (name)
+      "mbist": run_mbist();
+      "mbist_faults": run_mbist_faults();
+      "mbist_rules": run_mbist_rules();
+      "mbist_warm": run_mbist_warm();
+      "mbist_resets": run_mbist_resets();
+      default: known = 1'b0;
+    endcase
+  endtask
diff -ruN a/tb/che_sram_model.sv b/tb/che_sram_model.sv
--- a/tb/che_sram_model.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_sram_model.sv	2026-12-24 03:07:08.715973047 +0000
@@ -0,0 +1,365 @@
+// Rouen-CHE SRAM model
+
+package che_sram_model_pkg;
+
+  // Fault planted by the testbench, a word of faults.mem, 0 for none
+  logic [63:0] planted_fault = '0;
+
+  // Falling edges of rst_core_n and changes of scan_mode, from the testbench
+  int core_resets = 0;
+  int scan_changes = 0;
+  bit scan_mode_high = 1'b0;
+
+  // What the models saw, by SRAM number
+  bit enable_level [6] = '{default: 1'b0};
+  int enable_rises [6] = '{default: 0};
+  int tests_completed [6] = '{default: 0};
+  int violations = 0;
+
+  localparam int WORDS = 512;
+  localparam int BACKGROUND_OPERATIONS = 5120;
+  localparam int TEST_OPERATIONS = 7 * BACKGROUND_OPERATIONS;
+
+  localparam int FAULT_STUCK_AT = 1;
+  localparam int FAULT_TRANSITION = 2;
+  localparam int FAULT_ALIASED = 3;
+  localparam int FAULT_COUPLING = 4;
+  localparam int FAULT_BIT_COUPLING = 5;
+  localparam int FAULT_LAST_READ = 6;
+
+  // SRAM number from an instance path
+  function automatic int sram_number(string path);
+    string names [6] = '{"u_smp_bank0", "u_smp_bank1", "u_ir_bank0", "u_ir_bank1", "u_comb_mem", "u_corr_mem"};
+    foreach (names[n])
+      for (int start = 0; start + names[n].len() <= path.len(); start++)
+        if (path.substr(start, start + names[n].len() - 1) == names[n]) return n;
+    return -1;
+  endfunction
+
+endpackage
+
+// Array, test port multiplexer, planted fault and test-pin rules
+module che_sram_model #(
+  parameter int WIDTH = 64
+) (
+  input  logic             A_CLK,
+  input  logic             A_MEN,
+  input  logic             A_WEN,
+  input  logic             A_REN,
+  input  logic [8:0]       A_ADDR,
+  input  logic [WIDTH-1:0] A_DIN,
+  input  logic             A_DLY,
+  output logic [WIDTH-1:0] A_DOUT,
+  input  logic [WIDTH-1:0] A_BM,
+  input  logic             A_BIST_CLK,
+  input  logic             A_BIST_EN,
+  input  logic             A_BIST_MEN,
+  input  logic             A_BIST_WEN,
+  input  logic             A_BIST_REN,
+  input  logic [8:0]       A_BIST_ADDR,
+  input  logic [WIDTH-1:0] A_BIST_DIN,
+  input  logic [WIDTH-1:0] A_BIST_BM
+);
+  import che_sram_model_pkg::*;
+
+  localparam int BACKGROUNDS = $clog2(WIDTH) + 1;
+  localparam int LAST_READ = BACKGROUNDS * (BACKGROUND_OPERATIONS / 2) - 1;
+
+  string path;
+  int number = -1;
+
+  logic [WIDTH-1:0] memory [WORDS];
+  logic [WIDTH-1:0] read_register;
+  bit clear_pending = 1'b0;
+  int test_reads = 0;
+
+  assign A_DOUT = read_register;
+
+  initial begin
+    path = $sformatf("%m");
+    number = sram_number(path);
+  end
+
+  // Test port multiplexer
+  wire             clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
+  wire             enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
+  wire             write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
+  wire             read    = A_BIST_EN ? A_BIST_REN  : A_REN;
+  wire [8:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [WIDTH-1:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
+  wire [WIDTH-1:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
+
+  // Fault fields
+  function automatic bit fault_here(int kind);
+    return number >= 0 && int'(planted_fault[63:60]) == kind && int'(planted_fault[59:56]) == number;
+  endfunction
+
+  function automatic int first_address();
+    return int'(planted_fault[55:47]);
+  endfunction
+
+  function automatic int first_bit();
+    return int'(planted_fault[46:41]);
+  endfunction
+
+  function automatic int second_address();
+    return int'(planted_fault[40:32]);
+  endfunction
+
+  function automatic int second_bit();
+    return int'(planted_fault[31:26]);
+  endfunction
+
+  function automatic logic fault_value();
+    return planted_fault[25];
+  endfunction
+
+  // Word that an address reaches
+  function automatic int word_of(logic [8:0] address_in);
+    if (fault_here(FAULT_ALIASED) && int'(address_in) == second_address()) return first_address();
+    return int'(address_in);
+  endfunction
+
+  task automatic write_word(logic [8:0] address_in, logic [WIDTH-1:0] value);
+    int word;
+    logic [WIDTH-1:0] old_value;
+    logic [WIDTH-1:0] new_value;
+    int faulty_bit;
+    word = word_of(address_in);
+    old_value = memory[word];
+    new_value = value;
+    faulty_bit = first_bit();
+    if (word == first_address() && faulty_bit < WIDTH) begin
+      if (fault_here(FAULT_STUCK_AT)) new_value[faulty_bit] = fault_value();
+      if (fault_here(FAULT_TRANSITION) && old_value[faulty_bit] != new_value[faulty_bit]
+          && new_value[faulty_bit] == fault_value())
+        new_value[faulty_bit] = old_value[faulty_bit];
+    end
+    memory[word] = new_value;
+
+    // Let a rising aggressor set its victim
+    if ((fault_here(FAULT_COUPLING) || fault_here(FAULT_BIT_COUPLING)) && word == first_address()
+        && faulty_bit < WIDTH && second_bit() < WIDTH && !old_value[faulty_bit] && new_value[faulty_bit])
+      memory[second_address()][second_bit()] = fault_value();
+  endtask
+
+  function automatic logic [WIDTH-1:0] read_word(logic [8:0] address_in, bit last_test_read);
+    logic [WIDTH-1:0] value;
+    int word;
+    word = word_of(address_in);
+    value = memory[word];
+    if (fault_here(FAULT_STUCK_AT) && word == first_address() && first_bit() < WIDTH)
+      value[first_bit()] = fault_value();
+    if (fault_here(FAULT_LAST_READ) && last_test_read && first_bit() < WIDTH)
+      value[first_bit()] = ~value[first_bit()];
+    return value;
+  endfunction
+
+  // Clear the array when the test enable rises
+  // The reference model starts every word at zero, while a real array
+  // starts unknown. The clear takes effect before the next access.
+  always @(posedge A_BIST_EN) begin
+    clear_pending = 1'b1;
+    if (number >= 0) enable_rises[number]++;
+  end
+
+  always @(A_BIST_EN) if (number >= 0) enable_level[number] = (A_BIST_EN === 1'b1);
+
+  // Accesses
+  always @(posedge clock) begin
+    if (clear_pending) begin
+      foreach (memory[word]) memory[word] = '0;
+      test_reads = 0;
+      clear_pending = 1'b0;
+    end
+    if (enable && write) begin
+      write_word(address, (memory[word_of(address)] & ~mask) | (data & mask));
+      if (read) read_register <= (memory[word_of(address)] & ~mask) | (data & mask);
+    end else if (enable && read) begin
+      read_register <= read_word(address, A_BIST_EN && test_reads == LAST_READ && address == 9'd511);
+      if (A_BIST_EN) test_reads++;
+    end
+  end
+
+  // Test-pin rules
+
+  // Operation of a test step, by the algorithm
+  function automatic void expected_operation(int step, output bit access, output bit is_write,
+                                             output logic [8:0] address_out, output logic [WIDTH-1:0] value);
+    int operation;
+    int background;
+    int offset;
+    int element;
+    int pair;
+    bit complement;
+    logic [WIDTH-1:0] pattern;
+
+    access = 1'b0;
+    is_write = 1'b0;
+    address_out = '0;
+    value = '0;
+    if (step < 1 || step > TEST_OPERATIONS) return;
+    operation = step - 1;
+    background = operation / BACKGROUND_OPERATIONS;
+    if (background >= BACKGROUNDS) return;
+    access = 1'b1;
+    offset = operation % BACKGROUND_OPERATIONS;
+    if (offset < WORDS) begin
+      is_write = 1'b1;
+      address_out = 9'(offset);
+      complement = 1'b0;
+    end else if (offset >= BACKGROUND_OPERATIONS - WORDS) begin
+      address_out = 9'(offset - (BACKGROUND_OPERATIONS - WORDS));
+      complement = 1'b0;
+    end else begin
+      element = 1 + (offset - WORDS) / (2 * WORDS);
+      pair = (offset - WORDS) % (2 * WORDS);
+      is_write = pair[0];
+      address_out = 9'(pair / 2);
+      if (element >= 3) address_out = 9'(WORDS - 1 - pair / 2);
+      complement = (element % 2 == 0) ^ is_write;
+    end
+    for (int i = 0; i < WIDTH; i++) pattern[i] = background == 0 ? 1'b0 : 1'(i >> (background - 1));
+    value = complement ? ~pattern : pattern;
+  endfunction
+
+  int reported = 0;
+
+  task automatic violation(string message);
+    violations++;
+    reported++;
+    if (reported <= 4) $display("BENCH FAIL: %s: %s (time %0t)", path, message, $time);
+  endtask
+
+  bit edge_seen = 1'b0;
+  logic enable_last = 1'b0;
+  bit enables_last = 1'b0;
+  int resets_last = 0;
+  int scan_last = 0;
+  int enable_changes = 0;
+  int step = 0;
+  bit disturbed = 1'b0;
+
+  always @(A_BIST_EN) enable_changes++;
+
+  // Check the test pins against the operation of this step
+  task automatic check_step();
+    bit access;
+    bit is_write;
+    logic [8:0] address_expected;
+    logic [WIDTH-1:0] value_expected;
+    expected_operation(step, access, is_write, address_expected, value_expected);
+    if (step > TEST_OPERATIONS + 1) begin
+      if (step == TEST_OPERATIONS + 2) violation("A_BIST_EN still high after the last operation's edge");
+    end else if (!access) begin
+      if (A_BIST_MEN !== 1'b0) violation($sformatf("test access at step %0d, where the port is idle", step));
+    end else if (A_BIST_MEN !== 1'b1 || A_BIST_WEN !== is_write || A_BIST_REN !== !is_write
+                 || A_BIST_ADDR !== address_expected || A_BIST_BM !== '1
+                 || (is_write && A_BIST_DIN !== value_expected)) begin
+      violation($sformatf("step %0d: MEN %b WEN %b REN %b ADDR %0d DIN %h BM %h, expected %s of %h at %0d", step,
+                          A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
+                          is_write ? "write" : "read", value_expected, address_expected));
+    end
+  endtask
+
+  always @(posedge A_CLK) begin
+    bit enables;
+    bit changed;
+    bit scan_changed;
+    bit excused;
+
+    enables = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
+
+    // MR-2: A_BIST_EN changes only with both memory enables low at the
+    // edges on either side. A core reset may drop it at once, and scan_mode
+    // gates it in either direction.
+    changed = edge_seen && (A_BIST_EN !== enable_last || enable_changes > 1);
+    scan_changed = scan_changes != scan_last;
+    excused = scan_changed || (A_BIST_EN === 1'b0 && core_resets != resets_last);
+    mr2: assert (!changed || excused || (!enables_last && !enables))
+      else $error("MR-2: %s: A_BIST_EN went %b with a memory enable high at an edge beside the change", path,
+                  A_BIST_EN);
+    if (scan_mode_high && (A_BIST_EN !== 1'b0 || A_BIST_MEN !== 1'b0))
+      violation("A_BIST_EN or A_BIST_MEN high while scan_mode is high");
+
+    // Follow the test, one operation an edge
+    // A test that scan_mode interrupted is followed no further.
+    if (A_BIST_EN === 1'b1) begin
+      if (enable_last !== 1'b1) begin
+        step = 0;
+        disturbed = scan_changed;
+      end else begin
+        step++;
+      end
+      if (A_BIST_CLK !== 1'b1) violation("A_BIST_CLK is not on the net of A_CLK");
+      if (!disturbed) check_step();
+    end else begin
+      if (enable_last === 1'b1 && scan_changed) begin
+        disturbed = 1'b1;
+      end else if (enable_last === 1'b1 && !excused && !disturbed) begin
+        if (step == TEST_OPERATIONS + 1) begin
+          if (number >= 0) tests_completed[number]++;
+        end else begin
+          violation($sformatf("A_BIST_EN fell after step %0d, not after step %0d", step, TEST_OPERATIONS + 1));
+        end
+      end
+      if (A_BIST_MEN === 1'b1) violation("A_BIST_MEN high while A_BIST_EN is low");
+    end
+
+    edge_seen = 1'b1;
+    enable_last = A_BIST_EN;
+    enables_last = enables;
+    resets_last = core_resets;
+    scan_last = scan_changes;
+    enable_changes = 0;
+  end
+
+endmodule
+
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [63:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [63:0] A_DOUT,
+  input  logic [63:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [63:0] A_BIST_DIN,
+  input  logic [63:0] A_BIST_BM
+);
+
+  che_sram_model #(.WIDTH(64)) u_model (.*);
+
+endmodule
+
+module RM_IHPSG13_1P_512x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM
+);
+
+  che_sram_model #(.WIDTH(32)) u_model (.*);
+
+endmodule
diff -ruN a/tb/che_tb_pkg.sv b/tb/che_tb_pkg.sv
--- a/tb/che_tb_pkg.sv	2026-12-24 02:04:55.953777055 +0000
+++ b/tb/che_tb_pkg.sv	2026-12-24 02:04:55.966334342 +0000
@@ -15,6 +15,9 @@
   localparam logic [15:0] ADDR_MIDAMBLE = 16'h0010;
   localparam logic [15:0] ADDR_CODE     = 16'h0020;
   localparam logic [15:0] ADDR_WSTART   = 16'h0030;
+  localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h0040;
+  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0041;
+  localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0048;
 
   localparam logic [31:0] ID_VALUE = 32'h5243_4845;
 
@@ -29,6 +32,7 @@
   localparam logic [31:0] FLAG_WINDOW_DROPPED = 32'h1;
   localparam logic [31:0] FLAG_SET_OVERRUN    = 32'h2;
   localparam logic [31:0] FLAG_SET_LATE       = 32'h4;
+  localparam logic [31:0] FLAG_MBIST_REFUSED  = 32'h8;
 
   // Slot timing
   localparam int SLOT_CYCLES   = 82944;
diff -ruN a/tb/rouen_che_tb.sv b/tb/rouen_che_tb.sv
--- a/tb/rouen_che_tb.sv	2026-12-24 02:04:55.953859029 +0000
+++ b/tb/rouen_che_tb.sv	2026-12-24 03:11:45.246188727 +0000
@@ -602,8 +602,9 @@
 
   // Raise a transfer at the register falling edge of a release
   // The request is sampled from the first edge after the release. After
-  // rst_reg_n the crossing must take it at the third, so reg_ack rises no
-  // earlier than edge five.
+  // rst_reg_n the crossing takes it from the fifth edge, once its own
+  // synchronizer sees the core out of reset, and reg_ack rises two to four
+  // edges later.
   task automatic access_after_release(input bit write, input logic [15:0] address, input logic [31:0] data,
                                       input int earliest, input int latest, input string what);
     int edges;
@@ -1423,7 +1424,7 @@
 
   // Register map, access rules and the handshake
   task automatic run_regs();
-    logic [15:0] unmapped [$] = '{16'h0009, 16'h000F, 16'h0018, 16'h001F, 16'h0040, 16'h0041, 16'h0100,
+    logic [15:0] unmapped [$] = '{16'h0009, 16'h000F, 16'h0018, 16'h001F, 16'h0047, 16'h004E, 16'h0100,
                                    16'h0110, 16'h0121, 16'h1001, 16'h8004, 16'hFFFF};
     logic [15:0] writable [$];
     logic [31:0] shadow [$];
@@ -1698,23 +1699,85 @@
     expect_flags('0, '1, "test mode");
   endtask
 
+  `include "che_mbist_tests.svh"
+
   // Run control
 
   int watchdog_cycles;
+  string tests [$];
+
+  function automatic int test_cycles(string name);
+    case (name)
+      "workload": return 700000;
+      "stalls": return 150000;
+      "jd": return 120000;
+      "resets": return 80000;
+      "peak_wrap": return 80000;
+      "backlog": return 120000;
+      "scan_mode": return 80000;
+      default: return mbist_test_cycles(name);
+    endcase
+  endfunction
+
+  task automatic run_test(input string name);
+    bit known;
+    known = 1'b1;
+    case (name)
+      "workload": run_workload();
+      "stalls": run_stalls();
+      "drx": run_drx();
+      "reset_cut": run_reset_cut();
+      "resets": run_resets();
+      "jd": run_jd();
+      "regs": run_regs();
+      "arith": run_arith();
+      "peak_wrap": run_peak_wrap();
+      "backlog": run_backlog();
+      "scan_mode": run_scan_mode();
+      default: run_mbist_test(name, known);
+    endcase
+    if (!known) abort({"unknown test ", name});
+  endtask
+
+  // Reset both domains between the tests of one run
+  task automatic restart();
+    wait (!slot_busy && !reg_busy);
+    core_sync();
+    smp_valid = 1'b0;
+    slot_strobe = 1'b0;
+    jd_valid = 1'b0;
+    jd_matrix_done = 1'b0;
+    scan_mode = 1'b0;
+    pulse_resets(1'b1, 1'b1, reset_ns);
+    repeat (3) @(negedge clk_reg);
+    expect_set = -1;
+    tc_next = 0;
+    tc_end = 0;
+    tc_spare = 0;
+    drx_entry_allowed = 1'b0;
+    reg_cut_allowed = 1'b0;
+    window_offset = 0;
+    jd_quiet = 1'b0;
+    plant_fault(0);
+  endtask
 
   initial begin
+    string name;
     if (!$value$plusargs("test=%s", test_name)) abort("no +test= given");
     void'($value$plusargs("review=%s", review));
-    case (test_name)
-      "workload": watchdog_cycles = 700000;
-      "stalls": watchdog_cycles = 150000;
-      "jd": watchdog_cycles = 120000;
-      "resets": watchdog_cycles = 80000;
-      "peak_wrap": watchdog_cycles = 80000;
-      "backlog": watchdog_cycles = 120000;
-      "scan_mode": watchdog_cycles = 80000;
-      default: watchdog_cycles = 60000;
-    endcase
+
+    // Split the comma list of tests
+    name = "";
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(name);
+        name = "";
+      end else begin
+        name = {name, test_name.substr(i, i)};
+      end
+    end
+    watchdog_cycles = 0;
+    foreach (tests[i]) watchdog_cycles += test_cycles(tests[i]);
     if (review == "") $display("run %s", test_name);
     else $display("run %s, review finding %s", test_name, review);
 
@@ -1743,22 +1806,17 @@
     rst_reg_n = 1'b1;
     repeat (3) @(negedge clk_reg);
 
-    case (test_name)
-      "workload": run_workload();
-      "stalls": run_stalls();
-      "drx": run_drx();
-      "reset_cut": run_reset_cut();
-      "resets": run_resets();
-      "jd": run_jd();
-      "regs": run_regs();
-      "arith": run_arith();
-      "peak_wrap": run_peak_wrap();
-      "backlog": run_backlog();
-      "scan_mode": run_scan_mode();
-      default: abort({"unknown test ", test_name});
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        restart();
+        note($sformatf("both resets pulsed before test %s", tests[i]));
+      end
+      run_test(tests[i]);
+    end
 
     core_wait(8);
+    if (che_sram_model_pkg::violations != 0)
+      fail($sformatf("%0d test-pin violations at the SRAMs", che_sram_model_pkg::violations));
     note($sformatf("%0d reads checked, %0d tracking runs, %0d sets presented", reads_checked, tc_pulses, presents));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
