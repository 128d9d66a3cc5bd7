diff -ruN a/tb/che_mbist_tests.svh b/tb/che_mbist_tests.svh
--- a/tb/che_mbist_tests.svh	2026-12-25 19:59:32.250119110 +0000
+++ b/tb/che_mbist_tests.svh	2026-12-25 20:03:11.853196789 +0000
@@ -623,6 +623,7 @@
       "gating_last_read": return 100000;
       "revision": return 60000;
       "tc_new": return 400000;
+      "overdue_sets": return 120000;
       default: return 60000;
     endcase
   endfunction
@@ -639,6 +640,7 @@
       "gating_last_read": run_gating_last_read();
       "revision": run_revision();
       "tc_new": run_tc_new();
+      "overdue_sets": run_overdue_sets();
       default: known = 1'b0;
     endcase
   endtask
diff -ruN a/tb/che_overdue_tests.svh b/tb/che_overdue_tests.svh
--- a/tb/che_overdue_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/che_overdue_tests.svh	2026-12-25 20:15:11.390028653 +0000
@@ -0,0 +1,352 @@
+// Rouen-CHE overdue set runs
+
+  localparam int OVERDUE_OFFSET = 18;
+  localparam int OVERDUE_SPACING = 250;
+  localparam int OVERDUE_S5_DELAY = 1355;
+  localparam int OVERDUE_DONE_DELAY = 10;
+  localparam int OVERDUE_MARGIN = 100;
+  localparam int OVERDUE_READ_LEAD = 300;
+
+  // Full-rate stream
+  bit stream_on = 1'b0;
+  int stream_edges [$];
+  int stream_windows [$];
+
+  // Tracking runs of a case
+  // Each entry of overdue_run_sets names the model set whose tracking run
+  // the run repeats, or is -1 for a run that the monitor judges or that no
+  // model run matches.
+  bit overdue_watch = 1'b0;
+  int overdue_run_edges [$];
+  int overdue_run_sets [$];
+
+  // Record each tracking run
+  // The falling edge inside the tc_valid cycle gives the edge that raised
+  // it, with no race against the monitor's edge count.
+  always @(negedge clk_core) begin
+    if (overdue_watch && rst_core_n && tc_valid) begin
+      int index;
+      int set;
+      index = overdue_run_edges.size();
+      overdue_run_edges.push_back(core_edge);
+      set = index < overdue_run_sets.size() ? overdue_run_sets[index] : -1;
+      if (set >= 0) begin
+        if (tc_value != case_tc[set])
+          fail($sformatf("tracking run %0d gave tc_value 0x%04h, the model's run of set %0d gives 0x%04h", index,
+                         tc_value, set, case_tc[set]));
+        else
+          note($sformatf("tracking run %0d: tc_value 0x%04h matches the model's run of set %0d", index, tc_value,
+                         set));
+      end
+    end
+  end
+
+  // Send a word every cycle
+  task automatic run_stream();
+    int window;
+    int word;
+    window = -1;
+    word = 0;
+    while (stream_on) begin
+      slot_strobe = 1'b0;
+      if (stream_edges.size() > 0 && stream_edges[0] <= core_edge + 1) begin
+        if (stream_edges[0] < core_edge + 1)
+          fail($sformatf("strobe aimed at edge %0d sent at edge %0d", stream_edges[0], core_edge + 1));
+        slot_strobe = 1'b1;
+        strobe_edge = core_edge + 1;
+        window = stream_windows.pop_front();
+        void'(stream_edges.pop_front());
+        word = 0;
+      end
+      smp_valid = 1'b1;
+      smp_data = word_data(window, word);
+      word++;
+      @(negedge clk_core);
+    end
+    slot_strobe = 1'b0;
+    smp_valid = 1'b0;
+  endtask
+
+  task automatic start_stream();
+    core_sync();
+    stream_edges.delete();
+    stream_windows.delete();
+    stream_on = 1'b1;
+    slot_busy = 1'b1;
+    fork
+      begin
+        run_stream();
+        slot_busy = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_stream();
+    stream_on = 1'b0;
+    wait (!slot_busy);
+  endtask
+
+  // Queue an aimed strobe
+  task automatic aim_strobe(input int edge_index, input int window, input string what);
+    if (edge_index < core_edge + 2)
+      abort($sformatf("%s: strobe aimed at edge %0d, but edge %0d is the earliest left", what, edge_index,
+                      core_edge + 2));
+    if (stream_edges.size() > 0 && stream_edges[$] >= edge_index)
+      abort($sformatf("%s: strobe aimed at edge %0d, not after the last one aimed", what, edge_index));
+    stream_edges.push_back(edge_index);
+    stream_windows.push_back(window);
+    note($sformatf("%s aimed at edge %0d with window %0d", what, edge_index, window));
+  endtask
+
+  // Poll a buffer's fill and release
+  // every_full tells whether a STATUS read saw all four buffers full meanwhile.
+  task automatic wait_buffer_cycle(input int buffer, input string what, output int release_edge,
+                                   output bit every_full);
+    logic [31:0] status;
+    int start;
+    bit filled;
+    start = core_edge;
+    filled = 1'b0;
+    every_full = 1'b0;
+    forever begin
+      read_status(status);
+      if (status[15:12] == 4'hF) every_full = 1'b1;
+      if (status[12 + buffer]) filled = 1'b1;
+      else if (filled) break;
+      if (core_edge - start > 20000)
+        abort($sformatf("%s: slot buffer %0d did not fill and free within 20000 cycles", what, buffer));
+    end
+    release_edge = core_edge;
+    note($sformatf("%s: slot buffer %0d seen released at edge %0d", what, buffer, release_edge));
+  endtask
+
+  // Wait for a tracking run
+  task automatic wait_run(input int index, input int timeout_cycles, input string what, output int seen_edge);
+    int start;
+    start = core_edge;
+    while (overdue_run_edges.size() <= index && core_edge - start < timeout_cycles) @(negedge clk_core);
+    if (overdue_run_edges.size() <= index)
+      abort($sformatf("%s: tracking run %0d did not come within %0d cycles", what, index, timeout_cycles));
+    seen_edge = overdue_run_edges[index];
+  endtask
+
+  // Expect the set of a strobe
+  task automatic expect_strobe_set(input int edge_index, input string what);
+    int presents_before;
+    core_wait_until(edge_index);
+    presents_before = presents;
+    expect_presented(presents_before, what);
+  endtask
+
+  // Leave a failed case
+  // The queued windows still run, so their tracking runs go unjudged.
+  task automatic leave_case(input string what);
+    note($sformatf("%s: case left at its first failing step", what));
+    stop_stream();
+    if (jd_matrix_ready) begin
+      expect_set = -1;
+      jd_done();
+    end
+    tc_spare = 1000;
+    overdue_watch = 1'b0;
+  endtask
+
+  // Windows queued behind a late set
+  // S0 presents a set and arms slot T into buffer 1, S1 to S3 fill the other
+  // buffers, S4 arms buffer 1 again during T's tracking run, and S5 follows
+  // once every set from T to T+4 is due. Windows 4 and 5 are then sent again
+  // at SA and SA+1, so that the IR regions hold windows 1 to 4 and 2 to 5,
+  // as for the model's sets 1 and 2. At K = 1 a set is the model's set at the
+  // addresses of code 0, since b_0, R0[0][0] and R1[0][0] use no other code.
+  task automatic overdue_case(input bit prompt, input string what);
+    logic [31:0] status;
+    int complete_edge;
+    int release_edge;
+    bit every_full;
+    int live_run;
+    int track_cycles;
+    int set_cycles;
+    int strobe_at;
+    int s4;
+    int s5;
+    int late_run;
+    int done_edge;
+    int presents_before;
+    int presents_kept;
+    int errors_before;
+
+    note($sformatf("overdue sets, %s", what));
+    errors_before = errors;
+
+    // Load the case at K = 1
+    load_case("workload");
+    program_case(1'b0);
+    reg_write_word(ADDR_CODES, 32'h0);
+    reg_write_word(ADDR_WINDOW, 32'(OVERDUE_OFFSET));
+    case_codes = 1;
+    window_offset = OVERDUE_OFFSET;
+    read_lanes();
+
+    // Warm up on windows 0 to 3
+    enter_drx();
+    clear_flags();
+    tc_next = 0;
+    tc_end = case_sets;
+    tc_spare = 6;
+
+    // Judge the runs that repeat the model's
+    overdue_run_edges.delete();
+    overdue_run_sets = '{-1, -1, -1, -1, -1, -1, 0, 1, 2};
+    overdue_watch = 1'b1;
+    capture_windows(PACE_FULL);
+    wait_set_complete(40000, complete_edge);
+
+    // Time a live slot
+    start_stream();
+    strobe_at = core_edge + 2;
+    aim_strobe(strobe_at, 4, "live entry");
+    fork
+      begin
+        expect_strobe_set(strobe_at, "live entry");
+        read_set(0, 0, 1'b0, 1'b1);
+      end
+      wait_buffer_cycle(0, "live slot", release_edge, every_full);
+    join
+    wait_run(1, 20000, "live slot", live_run);
+    track_cycles = live_run - release_edge;
+    wait_set_complete(20000, complete_edge);
+    set_cycles = complete_edge - live_run;
+    note($sformatf("live slot: tracking run about %0d cycles, set written within %0d cycles of tc_valid",
+                   track_cycles, set_cycles));
+    if (track_cycles < 200) abort($sformatf("a tracking run of %0d cycles leaves no room to aim S4", track_cycles));
+    expect_flags('0, '1, {what, ", before S0"});
+
+    // Send S0 to S3
+    core_sync();
+    strobe_at = core_edge + 2;
+    aim_strobe(strobe_at, 5, "S0");
+    aim_strobe(strobe_at + OVERDUE_SPACING, 0, "S1");
+    aim_strobe(strobe_at + 2 * OVERDUE_SPACING, 1, "S2");
+    aim_strobe(strobe_at + 3 * OVERDUE_SPACING, 2, "S3");
+    fork
+      begin
+        expect_strobe_set(strobe_at, "S0");
+        read_set(1, 0, 1'b0, prompt);
+        if (!prompt) note("JD holds the set presented at S0");
+      end
+      wait_buffer_cycle(1, "slot T", release_edge, every_full);
+    join
+    if (!every_full) abort("the four slot buffers were never seen full before T's window was released");
+    presents_kept = presents;
+
+    // Aim S4 into T's tracking run
+    s4 = release_edge + track_cycles / 2;
+    aim_strobe(s4, 3, "S4");
+    core_wait_until(s4 + OVERDUE_OFFSET + WINDOW_CHIPS + 4);
+    read_status(status);
+    if (status[15:12] != 4'hF)
+      abort($sformatf("S4 did not fill slot buffer 1 behind T's window (STATUS 0x%08h)", status));
+    expect_flags(FLAG_SET_OVERRUN, '1, {what, ", S1 to S4"});
+    clear_flags();
+
+    // Check S4 against the run
+    wait_run(2, 20000, "slot T", late_run);
+    if (s4 >= late_run)
+      abort($sformatf("S4 at edge %0d came after T's tracking run ended at edge %0d", s4, late_run));
+    note($sformatf("S4 at edge %0d, %0d edges after buffer 1 was seen released and %0d before T's tc_valid", s4,
+                   s4 - release_edge, late_run - s4));
+
+    // Retire the held set
+    done_edge = late_run;
+    if (!prompt) begin
+      core_wait_until(late_run + OVERDUE_DONE_DELAY);
+      done_edge = core_edge + 1;
+      jd_done();
+      note($sformatf("JD gave done at edge %0d, %0d edges after T's tc_valid", done_edge, done_edge - late_run));
+    end
+
+    // Aim S5
+    // A set begun at the end of T's run, or at done, must have had time to
+    // complete before S5, else the case cannot tell a late set from none.
+    s5 = late_run + OVERDUE_S5_DELAY;
+    if (s5 < done_edge + set_cycles + OVERDUE_MARGIN)
+      abort($sformatf("S5 at edge %0d leaves no room for a set written from edge %0d", s5, done_edge));
+    aim_strobe(s5, -1, "S5");
+
+    // Check that no set waits
+    core_wait_until(s5 - OVERDUE_READ_LEAD);
+    read_status(status);
+    if (status[15:12] != 4'hF)
+      abort($sformatf("a slot buffer was free before S5 (STATUS 0x%08h)", status));
+    if (status[5:4] != 2'b00)
+      fail($sformatf("%s: a set is complete or presented before S5, though every set since S0 is late %s", what,
+                     $sformatf("(STATUS 0x%08h)", status)));
+    expect_flags('0, '1, {what, ", before S5"});
+    if (core_edge >= s5) abort("the reads before S5 ran past it");
+
+    // Expect no set at S5
+    core_wait_until(s5);
+    presents_before = presents;
+    expect_not_presented(presents_before, {what, ", S5"});
+    if (jd_matrix_ready) begin
+      note("JD retires the set presented at S5 unread");
+      expect_set = -1;
+      jd_done();
+    end else begin
+      note("S5 presented no set");
+    end
+    expect_flags(FLAG_WINDOW_DROPPED | FLAG_SET_OVERRUN, '1, {what, ", S5"});
+    clear_flags();
+
+    // Send window 4 again
+    wait_buffer_free(2, release_edge);
+    core_sync();
+    strobe_at = core_edge + 2;
+    aim_strobe(strobe_at, 4, "SA");
+    core_wait_until(strobe_at);
+    presents_before = presents;
+    expect_not_presented(presents_before, {what, ", SA"});
+    expect_flags(FLAG_SET_OVERRUN, '1, {what, ", SA"});
+    clear_flags();
+
+    // Skip the sets of T+1 to T+4
+    wait_set_complete(40000, complete_edge);
+    if (overdue_run_edges.size() != 8)
+      fail($sformatf("%s: a set was complete after %0d tracking runs, 8 expected with T+1 to T+4 skipped", what,
+                     overdue_run_edges.size()));
+    if (presents != presents_kept)
+      fail($sformatf("%s: sets presented between S0 and SA+1: %0d, none expected", what, presents - presents_kept));
+    expect_flags('0, '1, {what, ", sets of T+1 to T+4 skipped"});
+
+    // Stop at a mismatch
+    // The sets read below would only repeat it, and the next case still runs.
+    if (errors != errors_before) begin
+      leave_case(what);
+      return;
+    end
+
+    // Read the sets of SA and SA+1
+    core_sync();
+    strobe_at = core_edge + 2;
+    aim_strobe(strobe_at, 5, "SA+1");
+    expect_strobe_set(strobe_at, "SA+1");
+    read_set(1, 1, 1'b1, 1'b1);
+    wait_set_complete(40000, complete_edge);
+    if (overdue_run_edges.size() != 9)
+      fail($sformatf("%s: the set of SA+1 was complete after %0d tracking runs, 9 expected", what,
+                     overdue_run_edges.size()));
+    core_sync();
+    strobe_at = core_edge + 2;
+    aim_strobe(strobe_at, -1, "SA+2");
+    expect_strobe_set(strobe_at, "SA+2");
+    stop_stream();
+    read_set(2, 2, 1'b0, 1'b1);
+    expect_flags('0, '1, {what, ", SA+1 and SA+2"});
+    overdue_watch = 1'b0;
+  endtask
+
+  // Both JD cases
+  task automatic run_overdue_sets();
+    overdue_case(1'b1, "JD prompt");
+    overdue_case(1'b0, "JD holding the set of S0");
+  endtask
diff -ruN a/tb/rouen_che_tb.sv b/tb/rouen_che_tb.sv
--- a/tb/rouen_che_tb.sv	2026-12-25 19:59:32.250491068 +0000
+++ b/tb/rouen_che_tb.sv	2026-12-25 20:03:11.854268378 +0000
@@ -1703,6 +1703,7 @@
   `include "che_gating_tests.svh"
   `include "che_revision_tests.svh"
   `include "che_tc_new_tests.svh"
+  `include "che_overdue_tests.svh"
 
   // Run control
 
