diff -ruN a/tb/che_mbist_tests.svh b/tb/che_mbist_tests.svh
--- a/tb/che_mbist_tests.svh	2026-12-25 06:44:38.763469771 +0000
+++ b/tb/che_mbist_tests.svh	2026-12-25 06:53:31.605319036 +0000
@@ -622,6 +622,7 @@
       "gating_back_to_back": return 100000;
       "gating_last_read": return 100000;
       "revision": return 60000;
+      "tc_new": return 400000;
       default: return 60000;
     endcase
   endfunction
@@ -637,6 +638,7 @@
       "gating_back_to_back": run_gating_back_to_back();
       "gating_last_read": run_gating_last_read();
       "revision": run_revision();
+      "tc_new": run_tc_new();
       default: known = 1'b0;
     endcase
   endtask
diff -ruN a/tb/che_tc_new_tests.svh b/tb/che_tc_new_tests.svh
--- a/tb/che_tc_new_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_tc_new_tests.svh	2026-12-25 07:02:04.340989748 +0000
@@ -0,0 +1,643 @@
+// Rouen-CHE TC_NEW flag runs
+
+  localparam logic [31:0] STATUS_TC_NEW = 32'h0000_0040;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFC0_0088;
+
+  // Handshake timing
+  // The interface description (Register port, Handshake) allows reg_ack two
+  // to four edges after A. At the nominal clocks the RTL gives three at every
+  // phase: the request crosses two core flops, the core takes the access at
+  // the third core edge after A, before the next register edge, and the
+  // acknowledge crosses two register flops back. The bench holds it to three.
+  localparam int ACK_EDGES = 3;
+  localparam int ACCESS_CORE_EDGES = 3;
+
+  // Aiming margin and phase bins
+  localparam realtime AIM_MARGIN_NS = 0.2;
+  localparam int PHASE_BINS = 8;
+
+  // Clock edges and times
+  bit tc_new_watch = 1'b0;
+  int watch_core_edge = 0;
+  realtime watch_core_time = 0;
+  realtime watch_core_period = 0;
+  int watch_reg_edge = 0;
+  realtime watch_reg_time = 0;
+  realtime watch_reg_period = 0;
+  bit watch_req_q = 1'b0;
+
+  // Transfer in flight
+  int accept_count = 0;
+  realtime accept_time = 0;
+  int accept_edge = 0;
+  bit accept_write = 1'b0;
+  logic [15:0] accept_address = '0;
+  bit access_due = 1'b0;
+  int access_edges_after = 0;
+  int access_edge = -1;
+  logic [15:0] access_tc = '0;
+  bit access_flag = 1'b0;
+  int accesses_lost = 0;
+  bit ack_waiting = 1'b0;
+  int ack_edges = -1;
+  int ack_histogram [int];
+  int phase_histogram [PHASE_BINS];
+
+  // TC_NEW model and tracking runs
+  bit tc_new_model = 1'b0;
+  int tc_reads_taken = 0;
+  int run_edge = -1;
+  int run_count = 0;
+  logic [15:0] run_value = '0;
+
+  // Aimed reads by offset from tc_valid
+  int tc_offsets [int];
+  int status_offsets [int];
+  int lanes_seen = 0;
+
+  // Follow the core edges
+  always @(posedge clk_core) begin
+    bit tc_read;
+    watch_core_edge++;
+    watch_core_period = $realtime - watch_core_time;
+    watch_core_time = $realtime;
+    tc_read = 1'b0;
+    if (!rst_core_n) begin
+      tc_new_model = 1'b0;
+    end else begin
+
+      // Take the core's access
+      if (access_due && $realtime > accept_time) begin
+        access_edges_after++;
+        if (access_edges_after == ACCESS_CORE_EDGES) begin
+          access_due = 1'b0;
+          access_edge = watch_core_edge;
+          access_tc = tc_value;
+          access_flag = tc_new_model;
+          tc_read = !accept_write && accept_address == ADDR_TC;
+          if (tc_read) tc_reads_taken++;
+        end
+      end
+
+      // Note a tracking run
+      if (tc_valid) begin
+        run_edge = watch_core_edge;
+        run_count++;
+        run_value = tc_value;
+      end
+
+      // Apply the rule, read first
+      if (tc_read) tc_new_model = 1'b0;
+      else if (tc_valid) tc_new_model = 1'b1;
+    end
+  end
+
+  // Clear the model as the core reset asserts
+  // A transfer whose access is still due is held through the reset and
+  // taken later, which the model does not follow.
+  always @(negedge rst_core_n) begin
+    tc_new_model = 1'b0;
+    if (tc_new_watch && access_due) begin
+      accesses_lost++;
+      access_due = 1'b0;
+    end
+  end
+
+  // Find each accepting edge A
+  // The runs raise a request only on an idle port, so A is the first edge
+  // that samples it high.
+  always @(posedge clk_reg) begin
+    watch_reg_edge++;
+    watch_reg_period = $realtime - watch_reg_time;
+    watch_reg_time = $realtime;
+    if (!rst_reg_n) begin
+      watch_req_q = 1'b0;
+      ack_waiting = 1'b0;
+    end else begin
+      if (tc_new_watch && reg_req && !watch_req_q) begin
+        realtime phase;
+        if (access_due) fail("a request was accepted while the core's access of the last one was still due");
+        accept_count++;
+        accept_time = $realtime;
+        accept_edge = watch_reg_edge;
+        accept_write = reg_write;
+        accept_address = reg_addr;
+        access_due = 1'b1;
+        access_edges_after = 0;
+        ack_waiting = 1'b1;
+        ack_edges = -1;
+        phase = $realtime - watch_core_time;
+        if (phase >= watch_core_period) phase -= watch_core_period;
+        phase_histogram[int'($floor(phase / watch_core_period * PHASE_BINS)) % PHASE_BINS]++;
+      end
+      watch_req_q = reg_req;
+    end
+  end
+
+  // Drop an access that a register reset may have stopped
+  always @(negedge rst_reg_n) begin
+    if (tc_new_watch && access_due) begin
+      accesses_lost++;
+      access_due = 1'b0;
+    end
+  end
+
+  // Count the edges to reg_ack and check the read data
+  always @(negedge clk_reg) begin
+    if (ack_waiting && rst_reg_n && reg_ack) begin
+      ack_waiting = 1'b0;
+      ack_edges = watch_reg_edge - accept_edge;
+      if (ack_histogram.exists(ack_edges)) ack_histogram[ack_edges]++;
+      else ack_histogram[ack_edges] = 1;
+      if (ack_edges != ACK_EDGES)
+        fail($sformatf("reg_ack rose %0d edges after the accepting edge A of the %s of 0x%04h, %0d expected",
+                       ack_edges, transfer_name(accept_write), accept_address, ACK_EDGES));
+      if (!accept_write && accept_address == ADDR_TC && reg_rdata != {16'h0, access_tc})
+        fail($sformatf("TC read taken at core edge %0d returned 0x%08h, tc_value was 0x%04h", access_edge,
+                       reg_rdata, access_tc));
+      if (!accept_write && accept_address == ADDR_STATUS) begin
+        if (reg_rdata[6] != access_flag)
+          fail($sformatf("STATUS read taken at core edge %0d gave TC_NEW %0d, the rule gives %0d (STATUS 0x%08h)",
+                         access_edge, reg_rdata[6], access_flag, reg_rdata));
+        if ((reg_rdata & STATUS_RESERVED) != '0 || (lanes_seen != 0 && int'(reg_rdata[21:16]) != lanes_seen))
+          fail($sformatf("STATUS 0x%08h has reserved bits set or another LANES field", reg_rdata));
+      end
+    end
+  end
+
+  // Time of a core edge, past or to come
+  function automatic realtime core_edge_time(int edge_index);
+    return watch_core_time + (edge_index - watch_core_edge) * watch_core_period;
+  endfunction
+
+  // Find the register edge A whose access the core takes at a given edge
+  // A must lie in the core cycle that ends two edges before the target, and
+  // none is returned as -1.
+  function automatic realtime aim_time(int target);
+    realtime first;
+    realtime last;
+    realtime candidate;
+    first = core_edge_time(target - ACCESS_CORE_EDGES) + AIM_MARGIN_NS;
+    last = core_edge_time(target - ACCESS_CORE_EDGES + 1) - AIM_MARGIN_NS;
+    candidate = watch_reg_time + watch_reg_period * $ceil((first - watch_reg_time) / watch_reg_period);
+    if (candidate <= last) return candidate;
+    return -1.0;
+  endfunction
+
+  // Transfers
+
+  // Transfer and expect A and the access
+  task automatic watched_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                  output logic [31:0] read_data, input string what);
+    int accepts_before;
+    int lost_before;
+    int edges;
+    accepts_before = accept_count;
+    lost_before = accesses_lost;
+    reg_transfer(write, address, data, read_data, edges);
+    if (accept_count != accepts_before + 1 || access_due || accesses_lost != lost_before)
+      fail($sformatf("%s: the %s of 0x%04h was not seen accepted and taken once", what, transfer_name(write),
+                     address));
+  endtask
+
+  // Read STATUS and check TC_NEW
+  // An expected value of -1 leaves the check to the model.
+  task automatic expect_tc_new(input int expected, input string what, input bit show = 1'b1);
+    logic [31:0] status;
+    watched_transfer(1'b0, ADDR_STATUS, '0, status, what);
+    if (expected >= 0 && status[6] != expected[0])
+      fail($sformatf("%s: TC_NEW %0d, expected %0d (STATUS 0x%08h)", what, status[6], expected, status));
+    else if (show)
+      note($sformatf("%s: TC_NEW %0d", what, status[6]));
+  endtask
+
+  // Read TC
+  task automatic read_tc(output logic [15:0] value, input string what);
+    logic [31:0] data;
+    watched_transfer(1'b0, ADDR_TC, '0, data, what);
+    value = data[15:0];
+  endtask
+
+  // Poll STATUS for a tracking run
+  task automatic poll_for_run(input int runs_before, input int timeout_cycles, input string what);
+    int start;
+    start = core_edge;
+    while (run_count <= runs_before && core_edge - start < timeout_cycles) expect_tc_new(-1, what, 1'b0);
+    if (run_count <= runs_before) abort($sformatf("%s: no tracking run within %0d cycles", what, timeout_cycles));
+    expect_tc_new(1, $sformatf("%s, tracking run at edge %0d", what, run_edge));
+  endtask
+
+  // Wait for the port after a reset
+  task automatic settle();
+    repeat (8) @(negedge clk_reg);
+  endtask
+
+  // Capture four windows and warm up
+  task automatic warm_up(input string what);
+    int runs_before;
+    program_case(1'b0);
+    enter_drx();
+    clear_flags();
+    tc_next = 0;
+    tc_end = 1;
+    tc_spare = 1000;
+    runs_before = run_count;
+    capture_windows(PACE_FULL);
+    poll_for_run(runs_before, 40000, what);
+  endtask
+
+  // Live windows of one path each
+  real path_level = 60.0;
+  int paths_sent = 0;
+
+  // Fill the next live window
+  // As in the strong window, chips 80 to 207 carry the basic midamble
+  // advanced to the tap. Each path is 5% stronger than the last and at
+  // another tap, so that it wins the tracker's sum over the four most recent
+  // windows and every live run gives a new tc_value.
+  task automatic next_path_window(output int window);
+    logic [1:0] chips [128];
+    logic signed [7:0] level;
+    int tap;
+    if (path_level > 127.0) abort("no stronger path is left for another live window");
+    window = MAX_WINDOWS - 1;
+    tap = (17 + 37 * paths_sent) % 128;
+    level = 8'(int'(path_level));
+    case_midamble(chips);
+    for (int chip = 0; chip < WINDOW_CHIPS; chip++) begin
+      logic [15:0] value;
+      value = '0;
+      if (chip >= 80)
+        case (chips[(chip - 80 - tap + 128) % 128])
+          2'd0: value = {level, 8'sd0};
+          2'd1: value = {8'sd0, level};
+          2'd2: value = {-level, 8'sd0};
+          default: value = {8'sd0, -level};
+        endcase
+      case_samples[window * WINDOW_CHIPS + chip] = {value, value, value, value};
+    end
+    paths_sent++;
+    path_level = path_level * 1.05;
+  endtask
+
+  // Strobe a live window and retire the set
+  task automatic strobe_window(input int delay, input string what);
+    int presents_before;
+    int window;
+    next_path_window(window);
+    core_wait(delay);
+    presents_before = presents;
+    start_slot(window, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
+    expect_presented(presents_before, what);
+    jd_done();
+    wait_slot();
+  endtask
+
+  // Run one live slot
+  task automatic live_slot(input string what);
+    int complete_edge;
+    int runs_before;
+    runs_before = run_count;
+    wait_set_complete(40000, complete_edge);
+    core_sync();
+    strobe_window(0, what);
+    poll_for_run(runs_before, 40000, what);
+  endtask
+
+  // Access rules and rst_reg_n
+  task automatic tc_new_rules();
+    logic [31:0] unused;
+    logic [31:0] patterns [$] = '{'1, STATUS_TC_NEW, ~STATUS_TC_NEW, '0};
+
+    // After the first resets
+    expect_tc_new(0, "after the resets before the test");
+    foreach (patterns[i]) begin
+      watched_transfer(1'b1, ADDR_STATUS, patterns[i], unused, "STATUS write");
+      expect_tc_new(0, $sformatf("after a write of 0x%08h to STATUS", patterns[i]), 1'b0);
+    end
+    note("writes to STATUS leave TC_NEW at 0");
+
+    // Set by the warm-up run
+    load_case("small");
+    read_lanes();
+    lanes_seen = lanes;
+    warm_up("warm-up");
+    expect_tc_new(1, "second read after the warm-up run");
+
+    // Writes and other reads
+    foreach (patterns[i]) begin
+      watched_transfer(1'b1, ADDR_STATUS, patterns[i], unused, "STATUS write");
+      expect_tc_new(1, $sformatf("after a write of 0x%08h to STATUS", patterns[i]), 1'b0);
+    end
+    note("writes to STATUS leave TC_NEW at 1");
+    foreach (patterns[i]) begin
+      watched_transfer(1'b1, ADDR_TC, patterns[i], unused, "TC write");
+      expect_tc_new(1, $sformatf("after a write of 0x%08h to TC", patterns[i]), 1'b0);
+    end
+    note("writes to TC leave TC_NEW at 1");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      logic [15:0] address;
+      address = ADDR_TC ^ (16'h1 << bit_index);
+      watched_transfer(1'b0, address, '0, unused, "read near TC");
+      expect_tc_new(1, $sformatf("after a read of 0x%04h", address), 1'b0);
+    end
+    note("reads of the 16 addresses one bit away from TC leave TC_NEW at 1");
+
+    // rst_reg_n alone keeps it
+    wait (!reg_busy);
+    @(negedge clk_reg);
+    pulse_resets(1'b0, 1'b1, reset_ns);
+    settle();
+    expect_tc_new(1, "after rst_reg_n");
+  endtask
+
+  // Cut a TC read by rst_reg_n
+  // Cut before A the read is not carried out and the flag stays. Cut a
+  // quarter cycle after A+2 the core has taken the read at the third core
+  // edge after A, so the flag is clear although reg_ack never came.
+  task automatic cut_tc_read(input bit after_access, input string what);
+    logic [31:0] unused;
+    int edges;
+    int accepts_before;
+    int reads_before;
+    accepts_before = accept_count;
+    reads_before = tc_reads_taken;
+    reg_cut_allowed = 1'b1;
+    fork
+      reg_transfer(1'b0, ADDR_TC, '0, unused, edges);
+      begin
+        wait (reg_req);
+        if (after_access) begin
+          wait (accept_count == accepts_before + 1);
+          repeat (2) @(posedge clk_reg);
+          #(reg_half_ns / 2.0);
+        end else begin
+          #(reg_half_ns / 2.0);
+        end
+        pulse_resets(1'b0, 1'b1, reset_ns);
+      end
+    join
+    reg_cut_allowed = 1'b0;
+    settle();
+    if (edges >= 0) fail($sformatf("%s: reg_ack came %0d edges after reg_req", what, edges));
+    if (after_access && (accept_count != accepts_before + 1 || tc_reads_taken != reads_before + 1))
+      fail($sformatf("%s: the read was not accepted and taken before the cut", what));
+    if (!after_access && accept_count != accepts_before)
+      fail($sformatf("%s: the read was accepted", what));
+    expect_tc_new(after_access ? 0 : 1, what);
+  endtask
+
+  // Cut reads and a live run
+  task automatic tc_new_cut();
+    logic [15:0] value;
+    logic [15:0] again;
+    cut_tc_read(1'b0, "TC read cut by rst_reg_n before A");
+    cut_tc_read(1'b1, "TC read cut by rst_reg_n at A+2, without reg_ack");
+
+    // Live run and its reads
+    live_slot("live entry");
+    read_tc(value, "TC read after the live run");
+    if (value != run_value) fail($sformatf("TC read 0x%04h after the run, tc_value 0x%04h", value, run_value));
+    expect_tc_new(0, "after a TC read");
+    read_tc(again, "second TC read");
+    if (again != value) fail($sformatf("second TC read 0x%04h, first 0x%04h", again, value));
+    expect_tc_new(0, "after a second TC read of the same value");
+  endtask
+
+  // Aim a read at an edge around a tracking run
+  // The strobe is delayed, by up to 15 cycles, until a register edge A lies
+  // in the core cycle that puts the access on the target edge, clear of
+  // the core edges. The reads around it come at random gaps, each with a STATUS read.
+  task automatic aimed_slot(input int run_delay, input int offset, input bit status_read,
+                            input string what);
+    logic [15:0] value;
+    logic [15:0] old_value;
+    logic [31:0] data;
+    logic [31:0] status;
+    realtime aim;
+    int complete_edge;
+    int runs_before;
+    int delay;
+    int target;
+    int aimed_edge;
+
+    // Choose the strobe's delay
+    runs_before = run_count;
+    old_value = run_value;
+    wait_set_complete(40000, complete_edge);
+    core_sync();
+    delay = -1;
+    for (int k = 0; k < 16 && delay < 0; k++)
+      if (aim_time(core_edge + 1 + k + run_delay + offset) >= 0) delay = k;
+    if (delay < 0) abort($sformatf("%s: no strobe delay puts a register edge in the aimed core cycle", what));
+    target = core_edge + 1 + delay + run_delay + offset;
+    strobe_window(delay, what);
+    aim = aim_time(target);
+
+    // Reads before the run
+    while ((aim - $realtime) / watch_reg_period > 24.0) begin
+      read_tc(value, what);
+      expect_tc_new(-1, what, 1'b0);
+      repeat ($urandom_range(4, 0)) @(negedge clk_reg);
+    end
+
+    // Raise the aimed request
+    // The request rises at the next falling edge, so A is two rising edges
+    // after this one.
+    do @(negedge clk_reg);
+    while (watch_reg_time + 2.0 * watch_reg_period < aim - 0.001);
+    if (watch_reg_time + 2.0 * watch_reg_period > aim + 0.001)
+      abort($sformatf("%s: the aimed request missed its register edge", what));
+    watched_transfer(1'b0, status_read ? ADDR_STATUS : ADDR_TC, '0, data, {what, ", aimed read"});
+    aimed_edge = access_edge;
+    if (aimed_edge != target)
+      fail($sformatf("%s: aimed read taken at core edge %0d, aimed at %0d", what, aimed_edge, target));
+    if (!status_read) watched_transfer(1'b0, ADDR_STATUS, '0, status, {what, ", STATUS after the aimed read"});
+
+    // Reads after the run
+    while (run_count == runs_before && core_edge - complete_edge < 40000) begin
+      read_tc(value, what);
+      expect_tc_new(-1, what, 1'b0);
+    end
+    repeat (4) begin
+      repeat ($urandom_range(6, 0)) @(negedge clk_reg);
+      read_tc(value, what);
+      expect_tc_new(-1, what, 1'b0);
+    end
+    if (run_count != runs_before + 1)
+      fail($sformatf("%s: %0d tracking runs in one slot", what, run_count - runs_before));
+
+    // Judge the aimed read
+    offset = aimed_edge - run_edge;
+    if (status_read) begin
+      if (status_offsets.exists(offset)) status_offsets[offset]++;
+      else status_offsets[offset] = 1;
+      if (data[6] != (offset > 0))
+        fail($sformatf("%s: STATUS read %0d edges from tc_valid gave TC_NEW %0d", what, offset, data[6]));
+      else
+        note($sformatf("%s: STATUS read taken %0d edges from the edge sampling tc_valid gave TC_NEW %0d", what,
+                       offset, data[6]));
+      return;
+    end
+    if (tc_offsets.exists(offset)) tc_offsets[offset]++;
+    else tc_offsets[offset] = 1;
+    if (run_value == old_value)
+      abort($sformatf("%s: the run gave tc_value 0x%04h again, so old and new cannot be told", what, run_value));
+    if (offset >= 0 && (data[15:0] != run_value || status[6]))
+      fail($sformatf("%s: TC read %0d edges from tc_valid returned 0x%04h, TC_NEW %0d after; new value 0x%04h and %s",
+                     what, offset, data[15:0], status[6], run_value, "TC_NEW 0 expected"));
+    else if (offset < 0 && (data[15:0] != old_value || !status[6]))
+      fail($sformatf("%s: TC read %0d edges from tc_valid returned 0x%04h, TC_NEW %0d after; old value 0x%04h and %s",
+                     what, offset, data[15:0], status[6], old_value, "TC_NEW 1 expected"));
+    else
+      note($sformatf("%s: TC read taken %0d edges from the edge sampling tc_valid returned 0x%04h, TC_NEW %0d after it",
+                     what, offset, data[15:0], status[6]));
+  endtask
+
+  // Aimed reads around tc_valid
+  task automatic tc_new_spacings();
+    int tc_targets [$] = '{-3, -2, -1, 0, 1, 2, 3};
+    int status_targets [$] = '{-1, 0, 1};
+    int run_delay;
+    logic [15:0] value;
+
+    // Time the tracking run from the strobe
+    live_slot("timing slot");
+    run_delay = run_edge - strobe_edge;
+    note($sformatf("tracking run sampled %0d core edges after the strobe", run_delay));
+    read_tc(value, "TC read after the timing slot");
+    expect_tc_new(0, "after the timing slot's read");
+
+    // Aim one read in each slot
+    foreach (tc_targets[i])
+      aimed_slot(run_delay, tc_targets[i], 1'b0,
+                 $sformatf("TC read aimed %0d edges from tc_valid", tc_targets[i]));
+    foreach (status_targets[i])
+      aimed_slot(run_delay, status_targets[i], 1'b1,
+                 $sformatf("STATUS read aimed %0d edges from tc_valid", status_targets[i]));
+  endtask
+
+  // Two runs between TC reads
+  task automatic tc_new_two_runs();
+    logic [15:0] value;
+    int runs_before;
+    runs_before = run_count;
+    live_slot("first of two runs");
+    live_slot("second of two runs");
+    if (run_count != runs_before + 2) fail($sformatf("%0d tracking runs in two slots", run_count - runs_before));
+    read_tc(value, "TC read after two runs");
+    if (value != run_value) fail($sformatf("TC read 0x%04h after two runs, the last gave 0x%04h", value, run_value));
+    expect_tc_new(0, "one TC read after two runs");
+  endtask
+
+  // Core resets
+  task automatic tc_new_core_resets();
+    logic [15:0] value;
+    int runs_before;
+
+    // rst_core_n alone in live operation
+    runs_before = run_count;
+    live_slot("slot before rst_core_n");
+    wait (!reg_busy);
+    core_sync();
+    pulse_resets(1'b1, 1'b0, reset_ns);
+    settle();
+    expect_tc_new(0, "after rst_core_n");
+    read_tc(value, "TC read after rst_core_n");
+    if (value != '0) fail($sformatf("TC read 0x%04h after rst_core_n", value));
+    expect_tc_new(0, "after rst_core_n and a TC read");
+
+    // Both resets after warm-up
+    warm_up("warm-up after rst_core_n");
+    wait (!reg_busy);
+    core_sync();
+    pulse_resets(1'b1, 1'b1, reset_ns);
+    settle();
+    expect_tc_new(0, "after both resets");
+  endtask
+
+  // Sweep the clock phases of A
+  task automatic tc_new_ack_sweep(input int requests);
+    logic [15:0] addresses [$] = '{ADDR_ID, ADDR_STATUS, ADDR_TC, ADDR_REVISION, ADDR_WINDOW, ADDR_MIDAMBLE};
+    logic [31:0] data;
+    int accepts_before;
+    accepts_before = accept_count;
+    for (int i = 0; i < requests; i++) begin
+      logic [15:0] address;
+      bit write;
+      repeat ($urandom_range(9, 0)) @(negedge clk_reg);
+      address = addresses[$urandom_range(addresses.size() - 1, 0)];
+      write = (address == ADDR_WINDOW || address == ADDR_MIDAMBLE) && $urandom_range(1, 0) == 1;
+      watched_transfer(write, address, $urandom(), data, "acknowledge sweep");
+    end
+    note($sformatf("%0d requests at random gaps, reg_ack checked at edge A+%0d", accept_count - accepts_before,
+                   ACK_EDGES));
+  endtask
+
+  // Report the handshake edges
+  task automatic report_acks();
+    int total;
+    string text;
+    total = 0;
+    foreach (ack_histogram[edges]) begin
+      note($sformatf("reg_ack rose %0d edges after A in %0d transfers", edges, ack_histogram[edges]));
+      total += ack_histogram[edges];
+    end
+    text = "";
+    foreach (phase_histogram[bin]) text = {text, $sformatf(" %0d", phase_histogram[bin])};
+    note($sformatf("%0d transfers measured; A after the last core edge, in %0d bins of the core cycle:%s", total,
+                   PHASE_BINS, text));
+    foreach (phase_histogram[bin])
+      if (phase_histogram[bin] == 0)
+        fail($sformatf("no accepting edge in phase bin %0d of %0d of the core cycle", bin, PHASE_BINS));
+  endtask
+
+  // Report the aimed edges
+  task automatic report_offsets();
+    for (int offset = -3; offset <= 3; offset++) begin
+      int count;
+      count = tc_offsets.exists(offset) ? tc_offsets[offset] : 0;
+      note($sformatf("TC reads taken %0d edges from the edge sampling tc_valid: %0d", offset, count));
+      if (count == 0) fail($sformatf("no TC read was taken %0d edges from the edge sampling tc_valid", offset));
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      int count;
+      count = status_offsets.exists(offset) ? status_offsets[offset] : 0;
+      note($sformatf("STATUS reads taken %0d edges from the edge sampling tc_valid: %0d", offset, count));
+      if (count == 0) fail($sformatf("no STATUS read was taken %0d edges from the edge sampling tc_valid", offset));
+    end
+  endtask
+
+  // TC_NEW through resets, accesses and tracking runs
+  task automatic run_tc_new();
+    settle();
+    core_sync();
+    if (watch_core_edge != core_edge) abort("the core edge counts differ");
+    if (ACCESS_CORE_EDGES * watch_core_period >= watch_reg_period)
+      abort($sformatf("a core period of %0.3f ns puts the access after the register edge that follows A",
+                      watch_core_period));
+    ack_histogram.delete();
+    tc_offsets.delete();
+    status_offsets.delete();
+    foreach (phase_histogram[bin]) phase_histogram[bin] = 0;
+    path_level = 60.0;
+    paths_sent = 0;
+    tc_new_watch = 1'b1;
+    tc_new_model = 1'b0;
+
+    tc_new_ack_sweep(400);
+    tc_new_rules();
+    tc_new_cut();
+    tc_new_spacings();
+    tc_new_two_runs();
+    tc_new_core_resets();
+    tc_new_ack_sweep(600);
+
+    wait (!reg_busy);
+    tc_new_watch = 1'b0;
+    note($sformatf("%0d TC reads taken, %0d tracking runs seen", tc_reads_taken, run_count));
+    if (accesses_lost != 0)
+      fail($sformatf("%0d accesses were cut by a reset before the core took them", accesses_lost));
+    report_offsets();
+    report_acks();
+  endtask
diff -ruN a/tb/rouen_che_tb.sv b/tb/rouen_che_tb.sv
--- a/tb/rouen_che_tb.sv	2026-12-25 06:44:38.763792706 +0000
+++ b/tb/rouen_che_tb.sv	2026-12-25 06:53:31.605753871 +0000
@@ -1702,6 +1702,7 @@
   `include "che_mbist_tests.svh"
   `include "che_gating_tests.svh"
   `include "che_revision_tests.svh"
+  `include "che_tc_new_tests.svh"
 
   // Run control
 
