// Rouen-CHE testbench package

package che_tb_pkg;

  // Register map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_FLAGS    = 16'h0003;
  localparam logic [15:0] ADDR_WINDOW   = 16'h0004;
  localparam logic [15:0] ADDR_SHIFTS   = 16'h0005;
  localparam logic [15:0] ADDR_CODES    = 16'h0006;
  localparam logic [15:0] ADDR_TRACK    = 16'h0007;
  localparam logic [15:0] ADDR_TC       = 16'h0008;
  localparam logic [15:0] ADDR_MIDAMBLE = 16'h0010;
  localparam logic [15:0] ADDR_CODE     = 16'h0020;
  localparam logic [15:0] ADDR_WSTART   = 16'h0030;

  localparam logic [31:0] ID_VALUE = 32'h5243_4845;

  // Sequencer states in STATUS
  localparam int STATE_IDLE = 0;
  localparam int STATE_DRX  = 1;
  localparam int STATE_WAKE = 2;
  localparam int STATE_WARM = 3;
  localparam int STATE_LIVE = 4;

  // FLAGS bits
  localparam logic [31:0] FLAG_WINDOW_DROPPED = 32'h1;
  localparam logic [31:0] FLAG_SET_OVERRUN    = 32'h2;
  localparam logic [31:0] FLAG_SET_LATE       = 32'h4;

  // Slot timing
  localparam int SLOT_CYCLES   = 82944;
  localparam int CHIP_CYCLES   = 96;
  localparam int SLOT_CHIPS    = 864;
  localparam int WINDOW_CHIPS  = 208;
  localparam int WARMUP_BUDGET = 28000;

  // Case storage
  localparam int MAX_WINDOWS = 8;
  localparam int MAX_SETS    = 5;
  localparam int MAX_WRITES  = 64;
  localparam int SET_WORDS   = 1024;

  // Word pacing of a slot
  typedef enum int {
    PACE_NOMINAL,
    PACE_FULL,
    PACE_EIGHT,
    PACE_ALTERNATE,
    PACE_BURSTS,
    PACE_MIXED
  } pace_t;

  // Bench state kept with the port monitor
  int errors = 0;
  int core_edge = 0;
  int reg_edge = 0;
  bit monitor_armed = 0;
  int expect_set = -1;
  int tc_next = 0;
  int tc_end = 0;
  int tc_spare = 0;
  bit drx_entry_allowed = 0;
  int reads_accepted = 0;
  int reads_returned = 0;
  int reads_checked = 0;
  int reads_dropped = 0;
  int presents = 0;
  int last_present_edge = -1;
  int last_retire_edge = -1;
  int tc_pulses = 0;

  // Loaded case
  string case_name = "";
  int case_windows = 0;
  int case_sets = 0;
  int case_codes = 0;
  int case_offset = 0;
  logic [47:0] case_writes [MAX_WRITES + 1];
  int case_write_count = 0;
  logic [63:0] case_samples [MAX_WINDOWS * WINDOW_CHIPS];
  logic [15:0] case_tc [MAX_SETS];
  logic [15:0] expect_tc [MAX_SETS];
  logic [63:0] case_set_words [MAX_SETS * SET_WORDS];

  // Report progress
  function automatic void note(string message);
    $display("[%0d] %s", core_edge, message);
  endfunction

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d)", message, core_edge);
    if (errors >= 20) begin
      $display("too many mismatches, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stop on a bench that cannot go on
  function automatic void abort(string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d)", message, core_edge);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Writable bits of each register
  function automatic logic [31:0] writable_bits(logic [15:0] address);
    if (address == ADDR_WINDOW) return 32'h0000_03FF;
    if (address == ADDR_SHIFTS) return 32'h0000_1F0F;
    if (address == ADDR_CODES) return 32'h0000_000F;
    if (address == ADDR_TRACK) return 32'h000F_00FF;
    if (address >= ADDR_MIDAMBLE && address < ADDR_MIDAMBLE + 8) return 32'hFFFF_FFFF;
    if (address >= ADDR_CODE && address < ADDR_CODE + 16) return 32'hFFFF_FFFF;
    if (address >= ADDR_WSTART && address < ADDR_WSTART + 16) return 32'h0000_007F;
    return 32'h0;
  endfunction

  // Is a JD address written for K codes
  function automatic bit jd_defined(int address, int codes);
    int entry;
    if (address < 'h200) return (address / 32 < codes) && (address % 32 < 31);
    if (address < 'h400) begin
      entry = address & 'hFF;
      return (entry / 16 < codes) && (entry % 16 < codes);
    end
    return 1;
  endfunction

  // Expected JD read data
  function automatic logic [63:0] jd_expected(int set, int address);
    if (address >= 'h400) return '0;
    return case_set_words[set * SET_WORDS + address];
  endfunction

  // Midamble chips written by the case
  function automatic void case_midamble(output logic [1:0] chips [128]);
    foreach (chips[n]) chips[n] = '0;
    for (int i = 0; i < case_write_count; i++) begin
      int register;
      register = int'(case_writes[i][47:32]) - int'(ADDR_MIDAMBLE);
      if (register >= 0 && register < 8)
        for (int j = 0; j < 16; j++) chips[16 * register + j] = case_writes[i][2 * j +: 2];
    end
  endfunction

  // Field of a register written by the case, -1 if it is not written
  function automatic int case_register(logic [15:0] address);
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[i][47:32] == address) return int'(case_writes[i][31:0]);
    return -1;
  endfunction

  // Peak position of a tracking run from its tc_value
  function automatic int peak_position(logic [15:0] tc, int target);
    int value;
    int offset;
    value = int'($signed(tc));
    offset = (value + 1) >>> 2;
    return ((offset + target) % 256 + 256) % 256;
  endfunction

  // tc_value of a tracking run whose peak moved by a number of half chips
  function automatic logic [15:0] moved_tc(logic [15:0] tc, int target, int half_chips);
    int value;
    int offset;
    int fine;
    int peak;
    value = int'($signed(tc));
    offset = (value + 1) >>> 2;
    fine = value - 4 * offset;
    peak = (peak_position(tc, target) + half_chips) % 256;
    offset = ((peak - target + 128) % 256 + 256) % 256 - 128;
    return 16'(4 * offset + fine);
  endfunction

  // Count data lines of a hex file
  function automatic int data_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r") continue;
      if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/") continue;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // Check the length of a case file
  function automatic void expect_lines(string path, int expected);
    int found;
    found = data_lines(path);
    if (found < 0) abort($sformatf("case file %s is missing", path));
    if (found != expected)
      abort($sformatf("case file %s has %0d data lines, %0d expected", path, found, expected));
  endfunction

  // Load a case written by the model
  function automatic void load_case(string name);
    string folder;
    logic [31:0] header [16];
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    expect_lines({folder, "case.hex"}, 16);
    $readmemh({folder, "case.hex"}, header);
    case_windows = int'(header[0]);
    case_sets = int'(header[1]);
    case_codes = int'(header[2]);
    case_offset = int'(header[3]);
    if (case_windows < 4 || case_windows > MAX_WINDOWS || case_sets != case_windows - 3
        || case_sets > MAX_SETS || case_codes < 1 || case_codes > 16 || case_offset > 1023)
      abort($sformatf("case %s has a bad header: %0d windows, %0d sets, %0d codes, offset %0d",
                      name, case_windows, case_sets, case_codes, case_offset));

    case_write_count = data_lines({folder, "regs.hex"}) - 1;
    if (case_write_count < 0 || case_write_count > MAX_WRITES)
      abort($sformatf("case file %sregs.hex is missing or too long", folder));
    foreach (case_writes[i]) case_writes[i] = '1;
    $readmemh({folder, "regs.hex"}, case_writes, 0, case_write_count);
    if (case_writes[case_write_count] != '1)
      abort($sformatf("case file %sregs.hex has no end marker", folder));

    expect_lines({folder, "windows.hex"}, case_windows * WINDOW_CHIPS);
    $readmemh({folder, "windows.hex"}, case_samples, 0, case_windows * WINDOW_CHIPS - 1);
    expect_lines({folder, "expect_tc.hex"}, case_sets);
    $readmemh({folder, "expect_tc.hex"}, case_tc, 0, case_sets - 1);
    expect_tc = case_tc;
    expect_lines({folder, "expect_sets.hex"}, case_sets * SET_WORDS);
    $readmemh({folder, "expect_sets.hex"}, case_set_words, 0, case_sets * SET_WORDS - 1);

    note($sformatf("case %s: %0d windows, %0d sets, K = %0d, window offset %0d, %0d register writes",
                   name, case_windows, case_sets, case_codes, case_offset, case_write_count));
  endfunction

endpackage
