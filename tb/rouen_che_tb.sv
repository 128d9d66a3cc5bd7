// Rouen-CHE top-level testbench

module rouen_che_tb;
  import che_tb_pkg::*;

  typedef int address_list_t[$];

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  real core_half_ns = 4.069;
  real reg_half_ns = 19.23075;
  real reset_ns = 160.0;

  // Sample port and strobe
  logic [63:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic slot_strobe = 1'b0;

  // JD port
  logic [10:0] jd_addr = '0;
  logic jd_valid = 1'b0;
  logic jd_matrix_done = 1'b0;
  logic jd_ready;
  logic [63:0] jd_rdata;
  logic jd_rvalid;
  logic jd_matrix_ready;

  // Timing correction
  logic [15:0] tc_value;
  logic tc_valid;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan, held off but in the test-mode run
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rouen_che dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .slot_strobe     (slot_strobe),
    .jd_addr         (jd_addr),
    .jd_valid        (jd_valid),
    .jd_matrix_done  (jd_matrix_done),
    .jd_ready        (jd_ready),
    .jd_rdata        (jd_rdata),
    .jd_rvalid       (jd_rvalid),
    .jd_matrix_ready (jd_matrix_ready),
    .tc_value        (tc_value),
    .tc_valid        (tc_valid),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  che_port_monitor monitor (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .slot_strobe     (slot_strobe),
    .jd_addr         (jd_addr),
    .jd_valid        (jd_valid),
    .jd_matrix_done  (jd_matrix_done),
    .jd_ready        (jd_ready),
    .jd_rdata        (jd_rdata),
    .jd_rvalid       (jd_rvalid),
    .jd_matrix_ready (jd_matrix_ready),
    .tc_value        (tc_value),
    .tc_valid        (tc_valid),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // Run state
  string test_name = "";
  string review = "";
  int lanes = 0;
  int window_offset = 0;
  int strobe_edge = -1;
  int last_chip_edge = -1;
  int chip_edges [WINDOW_CHIPS];
  bit slot_busy = 1'b0;
  bit reg_busy = 1'b0;
  bit reg_cut_allowed = 1'b0;
  int mixed_gaps [10] = '{0, 2, 1, 3, 0, 0, 1, 4, 0, 1};

  // Clock generation
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(reg_half_ns) clk_reg = ~clk_reg;
  end

  // Core clock steps

  task automatic core_sync();
    @(negedge clk_core);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic core_wait_until(input int edge_index);
    while (core_edge < edge_index) @(negedge clk_core);
  endtask

  // Gap before each word of a slot
  function automatic int word_gap(pace_t pace, int word);
    int chip;
    chip = word - window_offset;
    case (pace)
      PACE_NOMINAL: return CHIP_CYCLES - 1;
      PACE_EIGHT: return 7;
      PACE_FULL: return 0;
      default: ;
    endcase
    if (chip < 1 || chip >= WINDOW_CHIPS) return 0;
    case (pace)
      PACE_ALTERNATE: return 1;
      PACE_BURSTS: return (chip % 7 == 0) ? 1 + (chip / 7) % 4 : 0;
      default: return mixed_gaps[chip % 10];
    endcase
  endfunction

  // Sample word of a window, random outside it
  function automatic logic [63:0] word_data(int window, int word);
    int chip;
    chip = word - window_offset;
    if (window >= 0 && chip >= 0 && chip < WINDOW_CHIPS) return case_samples[window * WINDOW_CHIPS + chip];
    return {$urandom(), $urandom()};
  endfunction

  // Strobe a slot and send its words
  // The task starts and ends at a falling core edge, so the next slot's
  // strobe is sampled exactly period cycles after this one.
  task automatic send_slot(input int window, input pace_t pace, input int words, input int period);
    int cycle;
    int next_word;
    int next_cycle;
    cycle = 0;
    next_word = 0;
    next_cycle = 0;
    strobe_edge = core_edge + 1;
    slot_strobe = 1'b1;
    forever begin
      if (next_word < words && cycle == next_cycle) begin
        smp_valid = 1'b1;
        smp_data = word_data(window, next_word);
        if (next_word >= window_offset && next_word < window_offset + WINDOW_CHIPS)
          chip_edges[next_word - window_offset] = core_edge + 1;
        if (window >= 0 && next_word == window_offset + WINDOW_CHIPS - 1) last_chip_edge = core_edge + 1;
        next_word++;
        next_cycle = cycle + 1 + word_gap(pace, next_word);
      end else begin
        smp_valid = 1'b0;
        smp_data = {$urandom(), $urandom()};
      end
      if (next_word >= words && cycle + 1 >= period) break;
      @(negedge clk_core);
      cycle++;
      slot_strobe = 1'b0;
    end
    @(negedge clk_core);
    slot_strobe = 1'b0;
    smp_valid = 1'b0;
  endtask

  task automatic start_slot(input int window, input pace_t pace, input int words, input int period);
    slot_busy = 1'b1;
    strobe_edge = core_edge + 1;
    fork
      begin
        send_slot(window, pace, words, period);
        slot_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_slot();
    if (slot_busy) wait (!slot_busy);
    else core_sync();
  endtask

  task automatic strobe_only();
    send_slot(-1, PACE_FULL, 0, 0);
  endtask

  // Expect the set presented one cycle after the registered strobe
  task automatic expect_presented(input int presents_before, input string what);
    core_wait_until(strobe_edge + 2);
    if (presents != presents_before + 1 || last_present_edge != strobe_edge + 1)
      fail($sformatf("%s: jd_matrix_ready did not rise at E(s+1) after the strobe at edge %0d", what, strobe_edge));
    else
      note($sformatf("%s: jd_matrix_ready rose at edge %0d, one cycle after the registered strobe", what,
                     last_present_edge));
  endtask

  task automatic expect_not_presented(input int presents_before, input string what);
    core_wait_until(strobe_edge + 4);
    if (presents != presents_before || jd_matrix_ready)
      fail($sformatf("%s: a set was presented at the strobe of edge %0d", what, strobe_edge));
  endtask

  // JD reads

  function automatic address_list_t defined_addresses();
    address_list_t list;
    for (int address = 0; address < 'h400; address++)
      if (jd_defined(address, case_codes)) list.push_back(address);
    return list;
  endfunction

  function automatic address_list_t address_list(int addresses [8]);
    address_list_t list;
    foreach (addresses[i]) if (addresses[i] >= 0) list.push_back(addresses[i]);
    return list;
  endfunction

  function automatic address_list_t shuffled(address_list_t list);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = int'($urandom_range(i, 0));
      held = list[i];
      list[i] = list[j];
      list[j] = held;
    end
    return list;
  endfunction

  function automatic int read_gap(int kind, int index);
    case (kind)
      0: return 0;
      1: return int'($urandom_range(3, 0));
      2: return mixed_gaps[index % 10];
      default: return int'($urandom_range(12, 0));
    endcase
  endfunction

  // Send reads while jd_ready is high
  // The last read goes out together with jd_matrix_done when with_done is set.
  task automatic jd_read(input address_list_t addresses, input int gap_kind, input bit with_done = 1'b0);
    int index;
    int gap;
    int waited;
    index = 0;
    gap = 0;
    waited = 0;
    while (index < addresses.size()) begin
      if (!rst_core_n) break;
      if (gap > 0) begin
        jd_valid = 1'b0;
        gap--;
      end else if (!jd_ready) begin
        jd_valid = 1'b0;
        waited++;
        if (waited > 4000) begin
          fail("jd_ready stayed low while reads were waiting");
          break;
        end
      end else begin
        jd_valid = 1'b1;
        jd_addr = 11'(addresses[index]);
        index++;
        gap = read_gap(gap_kind, index);
        if (with_done && index == addresses.size()) jd_matrix_done = 1'b1;
      end
      @(negedge clk_core);
    end
    jd_valid = 1'b0;
    jd_matrix_done = 1'b0;
    jd_addr = 11'($urandom());
  endtask

  task automatic wait_reads();
    int start;
    start = core_edge;
    while (reads_returned + reads_dropped < reads_accepted && core_edge - start < 16) @(negedge clk_core);
    if (reads_returned + reads_dropped < reads_accepted) fail("reads in flight never returned");
  endtask

  // Read every defined word of a set
  task automatic read_set(input int set, input int gap_kind, input bit random_order, input bit with_done);
    address_list_t list;
    int checked_before;
    string order_text;
    string done_text;
    list = defined_addresses();
    list.push_back('h400);
    list.push_back('h5A5);
    list.push_back('h7FF);
    if (random_order) list = shuffled(list);
    checked_before = reads_checked;
    expect_set = set;
    jd_read(list, gap_kind, with_done);
    wait_reads();
    order_text = "";
    done_text = "";
    if (random_order) order_text = ", random order";
    if (with_done) done_text = ", last read with done";
    note($sformatf("set %0d: %0d words read and compared (gap kind %0d%s%s)", set,
                   reads_checked - checked_before, gap_kind, order_text, done_text));
  endtask

  task automatic jd_done();
    jd_matrix_done = 1'b1;
    @(negedge clk_core);
    jd_matrix_done = 1'b0;
    @(negedge clk_core);
    if (jd_matrix_ready) fail("jd_matrix_ready still high after jd_matrix_done");
  endtask

  // Register port

  function automatic string transfer_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string reset_name(int kind);
    if (kind == 0) return "rst_reg_n";
    if (kind == 1) return "rst_core_n";
    return "both resets";
  endfunction

  // One register transfer
  // edges counts the register-clock edges from raising reg_req to seeing
  // reg_ack, and is -1 when rst_reg_n cut the transfer.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int edges);
    while (reg_busy) @(negedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    while (!rst_reg_n) @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    edges = 0;
    read_data = '0;
    forever begin
      @(negedge clk_reg);
      edges++;
      if (!rst_reg_n) begin
        edges = -1;
        break;
      end
      if (reg_ack) break;
      if (edges >= 60) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", transfer_name(write), address));
        break;
      end
    end
    if (edges > 0) read_data = reg_rdata;
    reg_req = 1'b0;
    if (edges > 0) begin
      @(negedge clk_reg);
      if (reg_ack && rst_reg_n) fail("reg_ack did not fall at the first edge that sampled reg_req low");
    end
    if (edges < 0 && !reg_cut_allowed) fail($sformatf("register transfer to 0x%04h cut by rst_reg_n", address));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int edges;
    reg_transfer(1'b1, address, data, unused, edges);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    int edges;
    reg_transfer(1'b0, address, '0, data, edges);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
  endtask

  task automatic wait_state(input int state, input int timeout_cycles);
    logic [31:0] status;
    int start;
    start = core_edge;
    do read_status(status);
    while (int'(status[2:0]) != state && core_edge - start < timeout_cycles);
    if (int'(status[2:0]) != state)
      fail($sformatf("state %0d not reached within %0d cycles (STATUS 0x%08h)", state, timeout_cycles, status));
  endtask

  // Poll STATUS bit 4 as fast as the register port allows
  task automatic wait_set_complete(input int timeout_cycles, output int seen_edge);
    logic [31:0] status;
    int start;
    start = core_edge;
    do read_status(status);
    while (!status[4] && core_edge - start < timeout_cycles);
    seen_edge = core_edge;
    if (!status[4]) abort($sformatf("no complete matrix set within %0d cycles (STATUS 0x%08h)", timeout_cycles, status));
    note($sformatf("matrix set complete seen at edge %0d (STATUS 0x%08h)", seen_edge, status));
  endtask

  task automatic wait_buffer_free(input int buffer, output int seen_edge);
    logic [31:0] status;
    int start;
    start = core_edge;
    do read_status(status);
    while (status[12 + buffer] && core_edge - start < 20000);
    seen_edge = core_edge;
    if (status[12 + buffer]) fail($sformatf("slot buffer %0d never became free", buffer));
  endtask

  task automatic read_flags(output logic [31:0] flags);
    reg_read_word(ADDR_FLAGS, flags);
  endtask

  task automatic expect_flags(input logic [31:0] expected, input logic [31:0] mask, input string what);
    reg_expect(ADDR_FLAGS, expected, mask, {what, ": FLAGS"});
  endtask

  task automatic clear_flags();
    reg_write_word(ADDR_FLAGS, 32'h7);
  endtask

  task automatic wait_tc(input int count, input int timeout_cycles);
    int start;
    start = core_edge;
    while (tc_next < count && core_edge - start < timeout_cycles) @(negedge clk_core);
    if (tc_next < count) fail($sformatf("tracking run %0d never gave tc_valid", tc_next));
  endtask

  // Case set-up

  function automatic bit is_table(logic [15:0] address);
    return address >= ADDR_MIDAMBLE;
  endfunction

  // Write the case's registers, or all but its tables
  task automatic program_case(input bit skip_tables);
    for (int i = 0; i < case_write_count; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = case_writes[i][47:32];
      data = case_writes[i][31:0];
      if (address == ADDR_WINDOW) window_offset = int'(data[9:0]);
      if (skip_tables && is_table(address)) continue;
      reg_write_word(address, data);
    end
    if (window_offset != case_offset)
      fail($sformatf("case %s writes WINDOW.OFFSET %0d but names %0d", case_name, window_offset, case_offset));
    if (skip_tables) note($sformatf("case %s registers written except the tables", case_name));
    else note($sformatf("case %s registers written", case_name));
  endtask

  task automatic write_tables(input bit inverted);
    for (int i = 0; i < case_write_count; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = case_writes[i][47:32];
      data = case_writes[i][31:0];
      if (is_table(address)) reg_write_word(address, inverted ? ~data : data);
    end
  endtask

  task automatic read_lanes();
    logic [31:0] status;
    read_status(status);
    lanes = int'(status[21:16]);
    if (lanes != 8 && lanes != 16 && lanes != 32) abort($sformatf("STATUS gives %0d lanes", lanes));
  endtask

  task automatic enter_drx();
    drx_entry_allowed = 1'b1;
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_state(STATE_DRX, 60000);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL.DRX after DRX entry");
    core_sync();
    drx_entry_allowed = 1'b0;
    expect_set = -1;
    if (jd_matrix_ready) fail("jd_matrix_ready high in DRX");
    note("DRX entered");
  endtask

  // Capture windows 0 to 3 in DRX
  task automatic capture_windows(input pace_t pace);
    int words;
    int period;
    words = window_offset + WINDOW_CHIPS;
    case (pace)
      PACE_NOMINAL: period = SLOT_CYCLES;
      PACE_EIGHT: period = 8 * words + 16;
      default: period = 2 * words + 16;
    endcase
    core_sync();
    for (int window = 0; window < 3; window++) send_slot(window, pace, words, period);
    last_chip_edge = -1;
    send_slot(3, pace, words, 0);
    note($sformatf("DRX windows 0 to 3 captured, last stored chip sampled at edge %0d", last_chip_edge));
  endtask

  // Count saturated fields of a set
  task automatic count_extremes(input int set);
    int combined_high;
    int combined_low;
    int block_high;
    int block_low;
    combined_high = 0;
    combined_low = 0;
    block_high = 0;
    block_low = 0;
    for (int address = 0; address < 'h400; address++) begin
      logic [63:0] word;
      if (!jd_defined(address, case_codes)) continue;
      word = jd_expected(set, address);
      for (int field = 0; field < 4; field++) begin
        logic [15:0] value;
        value = word[16 * field +: 16];
        if (address < 'h200) begin
          if (value == 16'h07FF) combined_high++;
          if (value == 16'hF800) combined_low++;
        end else if (field < 2) begin
          if (value == 16'h7FFF) block_high++;
          if (value == 16'h8000) block_low++;
        end
      end
    end
    note($sformatf("set %0d holds %0d combined fields at +2047, %0d at -2048, %0d block fields at +32767, %0d at -32768",
                   set, combined_high, combined_low, block_high, block_low));
    if (combined_high == 0 || combined_low == 0 || block_high == 0 || block_low == 0)
      fail("the arithmetic case does not saturate both ways");
  endtask

  // Reset checks

  task automatic pulse_resets(input bit core, input bit register, input real length_ns);
    if (register) begin
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
    end
    if (core) rst_core_n = 1'b0;
    #(length_ns);
    if (register) rst_reg_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  // Every register at its reset value
  task automatic check_reset_values(input string what);
    logic [31:0] status;
    reg_expect(ADDR_ID, ID_VALUE, '1, what);
    reg_expect(ADDR_CTRL, '0, '1, what);
    read_status(status);
    if (status[15:0] != '0 || status[31:22] != '0)
      fail($sformatf("%s: STATUS 0x%08h is not IDLE with empty fields", what, status));
    lanes = int'(status[21:16]);
    if (lanes != 8 && lanes != 16 && lanes != 32) fail($sformatf("%s: STATUS gives %0d lanes", what, lanes));
    for (int address = ADDR_FLAGS; address <= ADDR_TC; address++)
      reg_expect(16'(address), '0, '1, what);
    for (int i = 0; i < 8; i++) reg_expect(ADDR_MIDAMBLE + 16'(i), '0, '1, what);
    for (int i = 0; i < 16; i++) reg_expect(ADDR_CODE + 16'(i), '0, '1, what);
    for (int i = 0; i < 16; i++) reg_expect(ADDR_WSTART + 16'(i), '0, '1, what);
    if (tc_value != '0) fail($sformatf("%s: tc_value is 0x%04h", what, tc_value));
    note($sformatf("%s: every register at its reset value, %0d lanes", what, lanes));
  endtask

  // Raise a transfer at the register falling edge of a release
  // The request is sampled from the first edge after the release. After
  // rst_reg_n the crossing must take it at the third, so reg_ack rises no
  // earlier than edge five.
  task automatic access_after_release(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      input int earliest, input int latest, input string what);
    int edges;
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (!reg_ack && edges < 40);
    if (!reg_ack) fail($sformatf("%s: no reg_ack", what));
    else if (edges < earliest || edges > latest)
      fail($sformatf("%s: reg_ack seen at edge %0d after the release, expected %0d to %0d", what, edges,
                     earliest, latest));
    else note($sformatf("%s: reg_ack seen at edge %0d after the release", what, edges));
    if (!write && reg_ack && reg_rdata != data)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, reg_rdata, data));
    reg_req = 1'b0;
    @(negedge clk_reg);
    reg_busy = 1'b0;
  endtask

  // Read STATUS until a reset cuts a read
  task automatic poll_until_cut(input int reads);
    logic [31:0] status;
    int edges;
    repeat (reads) begin
      reg_transfer(1'b0, ADDR_STATUS, '0, status, edges);
      if (edges < 0) break;
    end
  endtask

  // Cut one register transfer by a reset
  // With cut 0 the reset is asserted between raising reg_req and the
  // accepting edge A. With cut n it is asserted the given fraction of a
  // period after edge A+n-1.
  task automatic cut_transfer(input int kind, input bit write, input int cut, input real fraction);
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] value;
    logic [31:0] returned;
    string name;
    bit acked;
    int ack_time;
    int release_time;
    bit core_reset;
    bit register_reset;

    target = ADDR_MIDAMBLE + 16'(3);
    other = ADDR_MIDAMBLE + 16'(5);
    old_value = $urandom();
    new_value = ~old_value;
    other_value = $urandom();
    core_reset = (kind != 0);
    register_reset = (kind != 1);
    name = $sformatf("%s cut by %s at cycle %0d + %0.3f", transfer_name(write), reset_name(kind), cut, fraction);

    reg_write_word(target, old_value);
    reg_write_word(other, other_value);
    repeat (3) @(negedge clk_reg);

    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = target;
    reg_wdata = write ? new_value : $urandom();
    acked = 1'b0;
    ack_time = -1;
    release_time = -1;
    returned = '0;

    fork
      begin
        for (int edges = 0; edges < 60; edges++) begin
          @(negedge clk_reg);
          if (register_reset && !rst_reg_n) begin
            reg_req = 1'b0;
            break;
          end
          if (reg_ack) begin
            acked = 1'b1;
            ack_time = int'($time);
            returned = reg_rdata;
            reg_req = 1'b0;
            @(negedge clk_reg);
            break;
          end
        end
        reg_req = 1'b0;
      end
      begin
        if (cut == 0) #(reg_half_ns * fraction);
        else begin
          repeat (cut) @(posedge clk_reg);
          #(2.0 * reg_half_ns * fraction);
        end
        pulse_resets(core_reset, register_reset, reset_ns);
        release_time = int'($time);
      end
    join
    reg_busy = 1'b0;
    repeat (6) @(negedge clk_reg);

    // Compare with the outcome table
    reg_read_word(target, value);
    case (kind)
      0: begin
        if (write) begin
          if (cut == 0 && value != old_value) fail({name, ": carried out although cut before edge A"});
          if (cut == 1 && value != old_value && value != new_value) fail({name, ": written in part"});
          if (cut >= 2 && value != new_value) fail({name, ": not carried out whole"});
        end else if (value != old_value) begin
          fail({name, ": register changed"});
        end
        reg_expect(other, other_value, '1, name);
      end
      1: begin
        if (!acked) fail({name, ": no reg_ack after the core left reset"});
        if (cut == 0 && acked && ack_time < release_time) fail({name, ": reg_ack before the core left reset"});
        if (write) begin
          if (cut == 0 && value != new_value) fail({name, ": held write did not land after the reset"});
          if (value != new_value && value != '0) fail({name, ": written in part"});
        end else begin
          if (cut == 0 && returned != '0) fail({name, ": held read did not return the reset value"});
          if (returned != old_value && returned != '0) fail({name, $sformatf(": read returned 0x%08h", returned)});
          if (value != '0) fail({name, ": register not cleared"});
        end
        reg_expect(other, '0, '1, name);
      end
      default: begin
        if (value != '0) fail({name, $sformatf(": register holds 0x%08h after both resets", value)});
        reg_expect(other, '0, '1, name);
      end
    endcase
  endtask

  // Runs

  // DR-5: nominal DRX capture, warm-up figure and sustained live slots
  task automatic run_workload();
    int complete_edge;
    int warmup_cycles;
    logic [31:0] status;

    load_case("workload");
    program_case(1'b0);
    read_lanes();
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = case_sets;

    // Capture four slots at the nominal rate
    core_sync();
    for (int window = 0; window < 3; window++) begin
      send_slot(window, PACE_NOMINAL, SLOT_CHIPS, SLOT_CYCLES);
      note($sformatf("DRX slot %0d sent", window));
    end
    last_chip_edge = -1;
    start_slot(3, PACE_NOMINAL, SLOT_CHIPS, SLOT_CYCLES);
    wait (last_chip_edge >= 0);
    note($sformatf("last stored midamble chip of window 3 sampled at edge %0d", last_chip_edge));

    // Measure the warm-up
    // The end is seen by polling STATUS, so the figure is rounded up to the
    // polling interval of about five register-clock cycles.
    wait_set_complete(2 * WARMUP_BUDGET, complete_edge);
    warmup_cycles = complete_edge - last_chip_edge;
    $display("FIGURE warmup_cycles %0d", warmup_cycles);
    if (warmup_cycles > WARMUP_BUDGET)
      fail($sformatf("warm-up took %0d cycles, over the specification's %0d", warmup_cycles, WARMUP_BUDGET));
    wait_slot();

    // Live entry and live slots at the slot period
    for (int set = 0; set < case_sets; set++) begin
      int presents_before;
      int window;
      window = 4 + set;
      presents_before = presents;
      if (window < case_windows) start_slot(window, PACE_NOMINAL, SLOT_CHIPS, SLOT_CYCLES);
      else start_slot(-1, PACE_FULL, 0, 0);
      expect_presented(presents_before, $sformatf("slot strobe %0d", window));
      case (set % 3)
        0: read_set(set, 0, 1'b0, 1'b0);
        1: read_set(set, 1, 1'b1, 1'b0);
        default: read_set(set, 2, 1'b0, 1'b1);
      endcase
      if (jd_matrix_ready) jd_done();
      wait_slot();
    end

    // Final state
    wait_tc(case_sets, 40000);
    reg_expect(ADDR_TC, {16'h0, case_tc[case_sets - 1]}, '1, "TC after the last tracking run");
    expect_flags('0, '1, "workload");
    read_status(status);
    if (int'(status[2:0]) != STATE_LIVE) fail($sformatf("STATUS 0x%08h is not LIVE", status));
  endtask

  // Send a window whose chips reach the sample bank from a given edge
  task automatic stall_window(input int window, input pace_t pace, input int first_chip_edge, input string what);
    int strobe_at;
    strobe_at = first_chip_edge - window_offset;
    core_sync();
    if (strobe_at <= core_edge + 1)
      note($sformatf("%s: chips start %0d cycles later than aimed", what, core_edge + 1 - strobe_at));
    core_wait_until(strobe_at - 1);
    send_slot(window, pace, window_offset + WINDOW_CHIPS, 0);
    note($sformatf("%s: chips written from edge %0d to %0d", what, chip_edges[0], chip_edges[WINDOW_CHIPS - 1]));
  endtask

  function automatic int chips_from(int edge_index);
    int count;
    count = 0;
    foreach (chip_edges[i]) if (chip_edges[i] >= edge_index) count++;
    return count;
  endfunction

  // DR-9 and DR-11: captures into the bank being correlated
  // Round 0 has no refill and gives the warm-up time without stalls. Each
  // later round refills buffers 0 and 1 so that their chips cross the start
  // of the reads of buffers 2 and 3, which share their banks.
  task automatic run_stalls();
    pace_t refill_pace [4] = '{PACE_FULL, PACE_FULL, PACE_ALTERNATE, PACE_BURSTS};
    pace_t second_pace [4] = '{PACE_FULL, PACE_FULL, PACE_ALTERNATE, PACE_MIXED};
    pace_t live_pace [4] = '{PACE_FULL, PACE_FULL, PACE_ALTERNATE, PACE_MIXED};
    int ahead [4] = '{0, 100, 151, 120};
    int baseline;

    load_case("small");
    program_case(1'b0);
    read_lanes();
    baseline = 0;

    for (int round = 0; round < 4; round++) begin
      int warm_start;
      int free_edge;
      int period;
      int third_start;
      int fourth_start;
      int complete_edge;
      int warmup;
      int presents_before;

      note($sformatf("stall round %0d", round));
      enter_drx();
      clear_flags();
      tc_next = 0;
      tc_end = 2;
      capture_windows(PACE_FULL);
      warm_start = last_chip_edge;

      // Strobe 300 cycles into warm-up, while buffer 0 is read
      if (round == 0) begin
        core_wait_until(warm_start + 299);
        send_slot(-1, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
        note("strobe 300 cycles into warm-up sent, its words must be dropped");
        expect_flags(FLAG_WINDOW_DROPPED, '1, "strobe during the read of buffer 0");
        clear_flags();
      end

      // Time the buffer reads from the first one
      // Buffer 0 becomes free about when the read of buffer 1 starts; the
      // offsets below allow for the polling interval and the wake-up.
      wait_buffer_free(0, free_edge);
      period = free_edge - warm_start - 30;
      third_start = free_edge - 12 + period;

      if (round > 0) begin
        stall_window(0, refill_pace[round], third_start - ahead[round], "window into buffer 0");
        fourth_start = third_start + period + chips_from(third_start);
        wait_buffer_free(1, free_edge);
        stall_window(1, second_pace[round], fourth_start - ahead[round] - round % 2, "window into buffer 1");
        wait_buffer_free(2, free_edge);
        core_sync();
        send_slot(2, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
      end

      // Warm-up set
      wait_set_complete(40000, complete_edge);
      warmup = complete_edge - warm_start;
      if (round == 0) begin
        baseline = warmup;
        note($sformatf("warm-up without stalls took %0d cycles", warmup));
      end else begin
        note($sformatf("warm-up with stalls took %0d cycles, %0d more than without", warmup, warmup - baseline));
        if (warmup - baseline < 100) fail("the refills stalled the correlator too little to have met its reads");
      end
      core_sync();
      presents_before = presents;
      start_slot(4, live_pace[round], window_offset + WINDOW_CHIPS, 0);
      expect_presented(presents_before, "live entry");
      read_set(0, 1, 1'b1, 1'b1);
      wait_slot();

      // Live set, read from idle behind the window's last chips
      wait_set_complete(40000, complete_edge);
      core_sync();
      presents_before = presents;
      strobe_only();
      expect_presented(presents_before, "first live strobe");
      read_set(1, 0, 1'b0, 1'b1);
      wait_tc(2, 1000);
      expect_flags('0, '1, $sformatf("stall round %0d", round));
    end
  endtask

  // DR-1: tables written during DRX capture
  task automatic run_drx();
    int complete_edge;
    int presents_before;
    int words;
    int period;

    load_case("small");
    program_case(1'b1);
    write_tables(1'b1);
    note("tables written with inverted values before DRX entry");
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 2;

    words = window_offset + WINDOW_CHIPS;
    period = 8 * words + 16;
    core_sync();
    send_slot(0, PACE_EIGHT, words, period);
    send_slot(1, PACE_EIGHT, words, period);

    // Write the tables while window 2 is captured
    start_slot(2, PACE_EIGHT, words, period);
    reg_expect(ADDR_STATUS, STATE_DRX, 32'h7, "state before the table writes");
    write_tables(1'b0);
    reg_expect(ADDR_STATUS, STATE_DRX, 32'h7, "state after the table writes");
    note("midamble, code and window-start tables written during DRX capture");
    wait_slot();
    reg_expect(ADDR_STATUS, 32'h0000_7001, 32'h0000_F007, "three windows captured in DRX");

    core_sync();
    last_chip_edge = -1;
    send_slot(3, PACE_EIGHT, words, 0);

    // Warm-up set and live set
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_EIGHT, words, 0);
    expect_presented(presents_before, "live entry");
    read_set(0, 0, 1'b0, 1'b1);
    wait_slot();
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "first live strobe");
    read_set(1, 1, 1'b1, 1'b1);
    wait_tc(2, 1000);
    expect_flags('0, '1, "DRX run");
  endtask

  // DR-2: each cycle of a register transfer cut by a reset
  // The two cycles after the accepting edge, where the core side takes the
  // held address and data, are swept in eighths of a period.
  task automatic run_reset_cut();
    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--) begin
        for (int cut = 0; cut <= 6; cut++) begin
          if (cut == 1 || cut == 2)
            for (int step = 0; step < 8; step++) cut_transfer(kind, write[0], cut, (2.0 * step + 1.0) / 16.0);
          else
            cut_transfer(kind, write[0], cut, 0.25);
        end
        note($sformatf("%s transfers cut by %s in each cycle from before A to A+6", transfer_name(write[0]),
                       reset_name(kind)));
      end
  endtask

  // DR-2: resets in mid-traffic and accesses right after them
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] written;
    int complete_edge;
    int presents_before;

    load_case("small");
    check_reset_values("after the first reset");

    // Register-port reset during warm-up
    program_case(1'b0);
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    reg_cut_allowed = 1'b1;
    fork
      poll_until_cut(4);
      begin
        repeat (7) @(posedge clk_reg);
        #(reg_half_ns / 3.0);
        note("rst_reg_n asserted during a STATUS read in warm-up");
        rst_reg_n = 1'b0;
        #(reset_ns);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    reg_cut_allowed = 1'b0;
    access_after_release(1'b0, ADDR_ID, ID_VALUE, 5, 7, "read right after rst_reg_n");
    for (int i = 0; i < case_write_count; i++)
      if (!is_table(case_writes[i][47:32]))
        reg_expect(case_writes[i][47:32], case_writes[i][31:0], '1, "register kept through rst_reg_n");
    wait_set_complete(40000, complete_edge);
    note("warm-up went on through rst_reg_n");

    // Core reset with reads, capture and a register write in flight
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_EIGHT, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry");
    written = 32'h000B_0042;
    fork
      read_set(0, 0, 1'b0, 1'b0);
      begin
        core_wait(80);
        fork
          reg_write_word(ADDR_TRACK, written);
        join_none
        wait (reg_req);
        @(posedge clk_reg);
        #(reg_half_ns / 2.0);
        note("rst_core_n asserted with reads, capture and a register write in flight");
        pulse_resets(1'b1, 1'b0, reset_ns);
      end
    join
    wait (!reg_busy);
    reg_read_word(ADDR_TRACK, value);
    if (value != written && value != '0) fail($sformatf("TRACK holds 0x%08h after a write cut by rst_core_n", value));
    wait_slot();

    // Core reset with an access right after it and core inputs at its first edges
    core_sync();
    rst_core_n = 1'b0;
    #(reset_ns);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    slot_strobe = 1'b1;
    jd_valid = 1'b1;
    jd_matrix_done = 1'b1;
    smp_valid = 1'b1;
    fork
      begin
        core_wait(2);
        slot_strobe = 1'b0;
        jd_valid = 1'b0;
        jd_matrix_done = 1'b0;
        smp_valid = 1'b0;
      end
      begin
        @(negedge clk_reg);
        access_after_release(1'b1, ADDR_WINDOW, 32'h0000_0155, 3, 12, "write right after rst_core_n");
      end
    join
    reg_expect(ADDR_WINDOW, 32'h0000_0155, '1, "write right after rst_core_n");
    reg_write_word(ADDR_WINDOW, '0);
    check_reset_values("after rst_core_n");
    if (jd_matrix_ready) fail("a set is presented after rst_core_n");

    // Recovery, then both resets in mid-traffic
    program_case(1'b0);
    enter_drx();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_EIGHT, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry after recovery");
    reg_cut_allowed = 1'b1;
    fork
      read_set(0, 1, 1'b1, 1'b0);
      poll_until_cut(3);
      begin
        core_wait(150);
        @(posedge clk_reg);
        #(reg_half_ns / 2.0);
        note("both resets asserted in mid-traffic");
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        #(reset_ns);
        @(negedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait (!reg_busy);
        access_after_release(1'b0, ADDR_ID, ID_VALUE, 5, 9, "read right after both resets");
      end
    join
    reg_cut_allowed = 1'b0;
    wait_slot();
    check_reset_values("after both resets");
  endtask

  // DR-3, DR-8 and DR-10: matrix handshake and read latency
  task automatic run_jd();
    int complete_edge;
    int presents_before;
    int accepted;
    address_list_t list;
    logic [31:0] status;

    load_case("small");
    program_case(1'b0);

    // Normal handover, latency, done with reads in flight
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    core_wait_until(last_chip_edge + 299);
    presents_before = presents;
    strobe_only();
    expect_not_presented(presents_before, "strobe during warm-up");
    expect_flags('0, FLAG_SET_OVERRUN | FLAG_SET_LATE, "strobe during warm-up");
    wait_set_complete(40000, complete_edge);
    reg_expect(ADDR_STATUS, 32'h0000_0013, 32'h0000_0037, "warm-up set complete");

    core_sync();
    presents_before = presents;
    start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry");
    reg_expect(ADDR_STATUS, 32'h0000_0024, 32'h0000_0027, "set presented in LIVE");
    expect_set = 0;
    list = defined_addresses();
    jd_read(list[0:63], 0);
    note("64 reads at full rate");
    jd_read(list[64:99], 2);
    jd_read(shuffled(list[100:$]), 3);
    jd_read(address_list('{'h400, 'h401, 'h6AA, 'h7FF, -1, -1, -1, -1}), 1);
    wait_reads();
    note("rest of set 0 read with gaps and in random order");
    jd_read(address_list('{3, 35, 'h200, 'h211, 'h300, 'h344, 7, 'h222}), 0, 1'b1);
    note("done sampled with a read, seven more in flight");
    accepted = reads_accepted;
    jd_valid = 1'b1;
    jd_addr = 11'h010;
    core_wait(4);
    jd_valid = 1'b0;
    if (reads_accepted != accepted) fail("a read was accepted after done");
    wait_reads();
    wait_slot();

    // Live set and DRX entry with ready high
    wait_tc(2, 20000);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "first live strobe");
    read_set(1, 3, 1'b1, 1'b0);
    note("DRX requested while jd_matrix_ready is high");
    enter_drx();
    core_sync();
    jd_done();
    expect_flags('0, FLAG_SET_OVERRUN | FLAG_SET_LATE, "normal handover");

    // Strobe while a set is presented, then done with the registered strobe
    clear_flags();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry");
    expect_set = 0;
    list = defined_addresses();
    jd_read(list[0:39], 0);
    wait_tc(2, 20000);
    wait_slot();
    presents_before = presents;
    strobe_only();
    core_wait(20);
    if (!jd_matrix_ready || presents != presents_before) fail("a strobe while set 0 was presented changed jd_matrix_ready");
    expect_flags(FLAG_SET_OVERRUN, FLAG_SET_OVERRUN | FLAG_SET_LATE, "strobe while presented");
    core_sync();
    jd_read(list[40:$], 1);
    wait_reads();
    note("set 0 still read as set 0 after the overrun strobe");
    clear_flags();
    core_sync();
    presents_before = presents;
    slot_strobe = 1'b1;
    strobe_edge = core_edge + 1;
    core_sync();
    slot_strobe = 1'b0;
    jd_matrix_done = 1'b1;
    core_sync();
    jd_matrix_done = 1'b0;
    core_wait(2);
    if (last_retire_edge != strobe_edge + 1) fail("done at the registered strobe's edge did not retire the set");
    core_wait(8000);
    if (presents != presents_before || jd_matrix_ready) fail("a set was presented after done met the strobe");
    expect_flags(FLAG_SET_OVERRUN, FLAG_SET_OVERRUN | FLAG_SET_LATE, "done with the registered strobe");
    reg_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_0037, "skipped live set");

    // Late done: the set misses its strobe and is never presented
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry");
    wait_tc(2, 20000);
    wait_slot();
    jd_done();
    core_wait(300);
    presents_before = presents;
    strobe_only();
    expect_not_presented(presents_before, "strobe 300 cycles after a late done");
    begin
      logic [31:0] flags;
      int start;
      start = core_edge;
      do read_flags(flags);
      while (!flags[2] && core_edge - start < 20000);
      if (flags[2:1] != 2'b11) fail($sformatf("late set gave FLAGS 0x%08h, SET_OVERRUN and SET_LATE expected", flags));
      else note("late set discarded with SET_OVERRUN and SET_LATE");
    end
    reg_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_0037, "late set discarded");
    clear_flags();
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_not_presented(presents_before, "strobe after the late set");
    expect_flags(FLAG_SET_OVERRUN, FLAG_SET_OVERRUN | FLAG_SET_LATE, "strobe with no set");

    // DRX request held through warm-up
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 2;
    capture_windows(PACE_FULL);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "DRX request during warm-up");
    read_status(status);
    if (int'(status[2:0]) != STATE_WAKE && int'(status[2:0]) != STATE_WARM)
      fail($sformatf("DRX request taken during warm-up (STATUS 0x%08h)", status));
    wait_set_complete(40000, complete_edge);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "DRX request held until live entry");
    drx_entry_allowed = 1'b1;
    core_sync();
    strobe_only();
    wait_state(STATE_DRX, 2000);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "DRX request taken after live entry");
    core_sync();
    drx_entry_allowed = 1'b0;
    if (jd_matrix_ready) fail("jd_matrix_ready high after DRX entry");
    note("DRX request held through warm-up and taken after live entry");
  endtask

  // Tracker peak at the ends of the position range
  // Rotating the basic midamble by r chips rotates every tap by r, so the
  // peak moves by 2r half chips with the same neighbours, and the channel
  // windows taken from t* give the model's matrix sets unchanged.
  task automatic run_peak_wrap();
    string cases [2] = '{"small", "arith"};
    foreach (cases[c]) begin
      logic [1:0] chips [128];
      int target;
      int peak;
      int rotation;
      int complete_edge;
      int presents_before;

      load_case(cases[c]);
      program_case(1'b0);

      // Choose the rotation that puts the warm-up peak at 255, or at 0 if it is even
      target = case_register(ADDR_TRACK) & 'hFF;
      case_midamble(chips);
      peak = peak_position(case_tc[0], target);
      rotation = ((peak % 2 == 1 ? 255 : 256) - peak) / 2 % 128;
      for (int set = 0; set < case_sets; set++) begin
        expect_tc[set] = moved_tc(case_tc[set], target, 2 * rotation);
        note($sformatf("tracking run %0d: model peak %0d moves to %0d, tc_value 0x%04h expected", set,
                       peak_position(case_tc[set], target), peak_position(expect_tc[set], target),
                       expect_tc[set]));
      end

      // Write the rotated midamble
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word;
        for (int j = 0; j < 16; j++) word[2 * j +: 2] = chips[(16 * i + j + rotation) % 128];
        reg_write_word(ADDR_MIDAMBLE + 16'(i), word);
      end
      note($sformatf("basic midamble rotated by %0d chips", rotation));

      // Warm-up set and live set
      enter_drx();
      clear_flags();
      tc_next = 0;
      tc_end = case_sets;
      capture_windows(PACE_FULL);
      wait_set_complete(40000, complete_edge);
      core_sync();
      presents_before = presents;
      if (case_windows > 4) start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
      else start_slot(-1, PACE_FULL, 0, 0);
      expect_presented(presents_before, "live entry");
      read_set(0, 0, 1'b0, 1'b1);
      wait_slot();
      if (case_sets > 1) begin
        wait_set_complete(40000, complete_edge);
        core_sync();
        presents_before = presents;
        strobe_only();
        expect_presented(presents_before, "first live strobe");
        read_set(1, 1, 1'b1, 1'b1);
      end
      wait_tc(case_sets, 1000);
    end
  endtask

  // Fill a window with one strong path at a chosen tap
  // Chips 80 to 207 carry the basic midamble advanced so that the cyclic
  // correlation peaks at the tap, in both phases and on both antennas.
  task automatic strong_window(input int window, input int tap);
    logic [1:0] chips [128];
    case_midamble(chips);
    for (int chip = 0; chip < WINDOW_CHIPS; chip++) begin
      logic [15:0] value;
      value = '0;
      if (chip >= 80)
        case (chips[(chip - 80 - tap + 128) % 128])
          2'd0: value = {8'sd100, 8'sd0};
          2'd1: value = {8'sd0, 8'sd100};
          2'd2: value = {-8'sd100, 8'sd0};
          default: value = {8'sd0, -8'sd100};
        endcase
      case_samples[window * WINDOW_CHIPS + chip] = {value, value, value, value};
    end
  endtask

  // DR-3: live windows queued behind a set that JD holds
  // JD keeps the warm-up set through two more strobes, so two live windows
  // wait for the engine. After done they must be correlated oldest first, and
  // no set may be presented before the strobe that the newest one is due at.
  task automatic run_backlog();
    int complete_edge;
    int presents_before;
    int target;

    load_case("workload");
    program_case(1'b0);
    target = case_register(ADDR_TRACK) & 'hFF;
    strong_window(6, (peak_position(case_tc[2], target) / 2 + 64) % 128);
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = case_sets;
    tc_spare = 1;
    capture_windows(PACE_FULL);
    wait_set_complete(40000, complete_edge);

    // Live entry, warm-up set held
    core_sync();
    presents_before = presents;
    start_slot(4, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    expect_presented(presents_before, "live entry");
    read_set(0, 0, 1'b0, 1'b0);
    wait_tc(2, 20000);
    wait_slot();

    // Two strobes while the set is held, each arming a window
    for (int window = 5; window <= 6; window++) begin
      presents_before = presents;
      send_slot(window, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
      if (presents != presents_before || !jd_matrix_ready)
        fail($sformatf("strobe %0d changed jd_matrix_ready while the set was held", window));
    end
    expect_flags(FLAG_SET_OVERRUN, '1, "two strobes while the set was held");
    reg_expect(ADDR_STATUS, 32'h0000_6024, 32'h0000_F027, "windows 5 and 6 queued");
    note("windows 5 and 6 queued behind the held set");

    // Release the set, the windows are correlated oldest first
    core_sync();
    jd_done();
    presents_before = presents;
    wait_tc(case_sets + 1, 40000);
    wait_set_complete(60000, complete_edge);
    if (presents != presents_before) fail("a set was presented before the next strobe");
    expect_flags(FLAG_SET_OVERRUN, '1, "queued windows");

    // The newest window's set at its strobe
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "strobe after the queued windows");
    expect_set = -1;
    jd_read(defined_addresses(), 0, 1'b1);
    wait_reads();
  endtask

  // Register map, access rules and the handshake
  task automatic run_regs();
    logic [15:0] unmapped [$] = '{16'h0009, 16'h000F, 16'h0018, 16'h001F, 16'h0040, 16'h0041, 16'h0100,
                                   16'h0110, 16'h0121, 16'h1001, 16'h8004, 16'hFFFF};
    logic [15:0] writable [$];
    logic [31:0] shadow [$];
    logic [31:0] value;
    logic [31:0] status;
    int edges;
    int start;
    int index;

    check_reset_values("after reset");

    // Read-write registers
    for (int address = ADDR_WINDOW; address <= ADDR_TRACK; address++) writable.push_back(16'(address));
    for (int i = 0; i < 8; i++) writable.push_back(ADDR_MIDAMBLE + 16'(i));
    for (int i = 0; i < 16; i++) writable.push_back(ADDR_CODE + 16'(i));
    for (int i = 0; i < 16; i++) writable.push_back(ADDR_WSTART + 16'(i));
    foreach (writable[i]) begin
      logic [31:0] mask;
      logic [31:0] pattern;
      mask = writable_bits(writable[i]);
      reg_write_word(writable[i], '1);
      reg_expect(writable[i], mask, '1, "all ones written");
      pattern = $urandom();
      reg_write_word(writable[i], pattern);
      reg_expect(writable[i], pattern & mask, '1, "random word written");
      shadow.push_back(pattern & mask);
    end
    note($sformatf("%0d read-write registers hold exactly their fields", writable.size()));

    // Read-only registers and unmapped addresses
    reg_write_word(ADDR_ID, '0);
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_TC, '1);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(ADDR_TC, '0, '1, "TC after a write");
    read_status(status);
    if (status[15:0] != '0) fail($sformatf("STATUS 0x%08h after a write", status));
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], '1);
      reg_expect(unmapped[i], '0, '1, "unmapped address");
    end
    foreach (writable[i]) reg_expect(writable[i], shadow[i], '1, "register after writes elsewhere");
    note("read-only registers ignore writes, unmapped addresses read zero and alias nothing");

    // Acknowledge timing on an idle port
    repeat (6) @(negedge clk_reg);
    reg_transfer(1'b0, ADDR_ID, '0, value, edges);
    if (edges < 3 || edges > 5) fail($sformatf("reg_ack seen %0d edges after reg_req, expected 3 to 5", edges));

    // Back-to-back transfers
    start = reg_edge;
    for (int i = 0; i < 16; i++) begin
      index = i % writable.size();
      reg_transfer(1'b0, writable[index], '0, value, edges);
      if (value != shadow[index]) fail("back-to-back read returned wrong data");
    end
    note($sformatf("16 back-to-back reads took %0d register-clock cycles", reg_edge - start));
    if (reg_edge - start > 16 * 7) fail("back-to-back transfers take more than seven cycles each");

    // reg_ack held while reg_req stays high
    @(negedge clk_reg);
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    do @(negedge clk_reg); while (!reg_ack);
    repeat (3) begin
      @(negedge clk_reg);
      if (!reg_ack || reg_rdata != ID_VALUE) fail("reg_ack or reg_rdata did not hold while reg_req stayed high");
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
    if (reg_ack) fail("reg_ack did not fall at the first edge that sampled reg_req low");
    reg_busy = 1'b0;
    note("reg_ack and reg_rdata hold while reg_req stays high");

    // CTRL and the capture fields of STATUS
    reg_write_word(ADDR_CTRL, '0);
    reg_expect(ADDR_STATUS, STATE_IDLE, 32'h7, "CTRL written with zero");
    for (int i = 0; i < writable.size(); i++) reg_write_word(writable[i], '0);
    window_offset = 3;
    reg_write_word(ADDR_WINDOW, 32'(window_offset));
    enter_drx();
    read_status(status);
    core_sync();
    send_slot(-1, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    reg_expect(ADDR_STATUS, {16'h0, 4'b0001, status[11:8] + 4'd1, 8'h01}, 32'h0000_FF07, "one window captured");
    core_sync();
    send_slot(-1, PACE_FULL, window_offset + 20, 40);
    send_slot(-1, PACE_FULL, window_offset + WINDOW_CHIPS, 0);
    reg_expect(ADDR_STATUS, {16'h0, 4'b0011, status[11:8] + 4'd3, 8'h01}, 32'h0000_FF07,
               "window cut by a strobe, then one captured");

    // FLAGS is write-one-to-clear
    expect_flags(FLAG_WINDOW_DROPPED, '1, "window cut by a strobe");
    reg_write_word(ADDR_FLAGS, '0);
    expect_flags(FLAG_WINDOW_DROPPED, '1, "FLAGS written with zero");
    reg_write_word(ADDR_FLAGS, FLAG_SET_OVERRUN | FLAG_SET_LATE);
    expect_flags(FLAG_WINDOW_DROPPED, '1, "FLAGS written with other bits");
    reg_write_word(ADDR_FLAGS, FLAG_WINDOW_DROPPED);
    expect_flags('0, '1, "FLAGS cleared");
    reg_expect(ADDR_TC, '0, '1, "TC before any tracking run");
    note("CTRL, STATUS capture fields and FLAGS checked");
  endtask

  // DR-4: arithmetic extremes
  task automatic run_arith();
    int complete_edge;
    int presents_before;

    load_case("arith");
    count_extremes(0);
    program_case(1'b0);
    read_lanes();
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = case_sets;
    capture_windows(PACE_FULL);

    // Rewrite SHIFTS while the combined responses are formed
    // The set takes SHIFTS at its start, so it must still match the case.
    // The write lands about 1,500 cycles into the combined-response phase,
    // after the wake-up, the correlation passes and the tracking run.
    begin
      logic [31:0] shifts;
      logic [31:0] changed;
      logic [31:0] status;
      shifts = 32'(case_register(ADDR_SHIFTS));
      changed = shifts;
      changed[3:0] = shifts[3:0] < 4'd8 ? shifts[3:0] + 4'd6 : shifts[3:0] - 4'd6;
      changed[12:8] = shifts[12:8] ^ 5'h0C;
      core_wait_until(last_chip_edge + 50 + 65536 / lanes + 1080 + 1500);
      reg_write_word(ADDR_SHIFTS, changed);
      read_status(status);
      if (int'(status[2:0]) != STATE_WARM || status[4])
        fail($sformatf("SHIFTS rewrite missed the set in progress (STATUS 0x%08h)", status));
      else note($sformatf("SHIFTS rewritten to 0x%08h during the set, case value 0x%08h", changed, shifts));
      wait_set_complete(40000, complete_edge);
      reg_write_word(ADDR_SHIFTS, shifts);
    end
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "live entry");
    read_set(0, 0, 1'b0, 1'b1);
    wait_tc(1, 100);
  endtask

  // Two defined JD addresses of one memory whose words differ
  function automatic address_list_t differing_pair(int first_address, int last_address);
    address_list_t list;
    for (int address = first_address; address <= last_address; address++) begin
      if (!jd_defined(address, case_codes)) continue;
      if (list.size() == 0 || jd_expected(0, address) != jd_expected(0, list[0])) list.push_back(address);
      if (list.size() == 2) break;
    end
    return list;
  endfunction

  // Read one JD word and return it
  task automatic jd_read_word(input int address, output logic [63:0] word);
    jd_read(address_list('{address, -1, -1, -1, -1, -1, -1, -1}), 0);
    wait_reads();
    word = jd_rdata;
  endtask

  // Read a JD memory in test mode
  // A disabled macro holds its output, so a read in test mode must return
  // the word that the memory gave at the read before.
  task automatic test_mode_read(input int first_address, input int last_address, input string memory);
    address_list_t pair;
    logic [63:0] word;
    logic [63:0] held;

    pair = differing_pair(first_address, last_address);
    if (pair.size() != 2) abort($sformatf("set 0 has no two differing words in the %s", memory));
    expect_set = -1;

    jd_read_word(pair[0], held);
    if (held != jd_expected(0, pair[0]))
      fail($sformatf("%s: read of 0x%03h gave 0x%016h before test mode, model 0x%016h", memory, pair[0], held,
                     jd_expected(0, pair[0])));

    scan_mode = 1'b1;
    jd_read_word(pair[1], word);
    if (word != held)
      fail($sformatf("%s: read of 0x%03h in test mode gave 0x%016h, not the held word 0x%016h, so the memory was on",
                     memory, pair[1], word, held));
    scan_mode = 1'b0;

    jd_read_word(pair[1], word);
    if (word != jd_expected(0, pair[1]))
      fail($sformatf("%s: read of 0x%03h gave 0x%016h after test mode, model 0x%016h", memory, pair[1], word,
                     jd_expected(0, pair[1])));
    note($sformatf("%s: read of 0x%03h in test mode returned the word of 0x%03h", memory, pair[1], pair[0]));
  endtask

  // Send a window with noise in place of its middle chips, in test mode
  // scan_mode is high over chips 47 to 156 and the noise fills chips 60 to
  // 139, so with the sample banks off the buffer keeps the chips it held.
  task automatic send_noise_window(input int window, input int period);
    logic [63:0] kept [WINDOW_CHIPS];
    int words;
    words = window_offset + WINDOW_CHIPS;
    for (int chip = 0; chip < WINDOW_CHIPS; chip++) begin
      kept[chip] = case_samples[window * WINDOW_CHIPS + chip];
      if (chip >= 60 && chip < 140) case_samples[window * WINDOW_CHIPS + chip] = {$urandom(), $urandom()};
    end
    fork
      send_slot(window, PACE_FULL, words, period);
      begin
        core_wait(window_offset + 50);
        scan_mode = 1'b1;
        core_wait(110);
        scan_mode = 1'b0;
      end
    join
    foreach (kept[chip]) case_samples[window * WINDOW_CHIPS + chip] = kept[chip];
    note($sformatf("window %0d sent with noise in test mode", window));
  endtask

  // Test mode: every SRAM is off while scan_mode is high
  // The first round leaves the case's windows in the sample banks. The
  // second sends windows 1 and 2, one for each bank, with noise in test
  // mode, so the warm-up set must match the model again.
  task automatic run_scan_mode();
    int complete_edge;
    int presents_before;
    int words;
    int period;

    load_case("small");
    program_case(1'b0);
    read_lanes();

    // First round, JD reads in test mode
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 1;
    capture_windows(PACE_FULL);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "live entry");
    read_set(0, 0, 1'b0, 1'b0);
    test_mode_read(0, 'h1FF, "combined-response memory");
    test_mode_read('h200, 'h3FF, "correlation memory");
    jd_done();

    // Second round, capture in test mode
    enter_drx();
    clear_flags();
    tc_next = 0;
    tc_end = 1;
    words = window_offset + WINDOW_CHIPS;
    period = 2 * words + 16;
    core_sync();
    send_slot(0, PACE_FULL, words, period);
    send_noise_window(1, period);
    send_noise_window(2, period);
    send_slot(3, PACE_FULL, words, 0);
    wait_set_complete(40000, complete_edge);
    core_sync();
    presents_before = presents;
    strobe_only();
    expect_presented(presents_before, "live entry after the test-mode capture");
    read_set(0, 1, 1'b1, 1'b1);
    wait_tc(1, 1000);
    expect_flags('0, '1, "test mode");
  endtask

  // Run control

  int watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) abort("no +test= given");
    void'($value$plusargs("review=%s", review));
    case (test_name)
      "workload": watchdog_cycles = 700000;
      "stalls": watchdog_cycles = 150000;
      "jd": watchdog_cycles = 120000;
      "resets": watchdog_cycles = 80000;
      "peak_wrap": watchdog_cycles = 80000;
      "backlog": watchdog_cycles = 120000;
      "scan_mode": watchdog_cycles = 80000;
      default: watchdog_cycles = 60000;
    endcase
    if (review == "") $display("run %s", test_name);
    else $display("run %s, review finding %s", test_name, review);

    // Watchdog
    fork
      begin
        #(2.0 * core_half_ns * watchdog_cycles);
        abort($sformatf("watchdog: run %s did not end within %0d core cycles", test_name, watchdog_cycles));
      end
    join_none

    // Both resets at the minimum length
    // For the first nanosecond, before any clock edge, scan_mode passes the
    // resets around their synchronizers. A random start can leave a
    // synchronized reset low, and flops on a gated clock would then never
    // see it fall.
    scan_mode = 1'b1;
    #0.5;
    monitor_armed = 1'b1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.5;
    scan_mode = 1'b0;
    #(reset_ns - 0.5);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "drx": run_drx();
      "reset_cut": run_reset_cut();
      "resets": run_resets();
      "jd": run_jd();
      "regs": run_regs();
      "arith": run_arith();
      "peak_wrap": run_peak_wrap();
      "backlog": run_backlog();
      "scan_mode": run_scan_mode();
      default: abort({"unknown test ", test_name});
    endcase

    core_wait(8);
    note($sformatf("%0d reads checked, %0d tracking runs, %0d sets presented", reads_checked, tc_pulses, presents));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
