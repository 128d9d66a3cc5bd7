// Four-state reset testbench

`timescale 1ns/1ps

module reset_known_tb;

  localparam real CORE_HALF_NS = 4.069;
  localparam real REG_HALF_NS = 19.23075;
  localparam real RESET_NS = 160.0;
  localparam int IDLE_CYCLES = 200;
  localparam int ACK_TIMEOUT = 20;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Functional inputs, idle
  logic [63:0] smp_data = '0;
  logic [10:0] jd_addr = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // Outputs
  logic jd_ready;
  logic [63:0] jd_rdata;
  logic jd_rvalid;
  logic jd_matrix_ready;
  logic [15:0] tc_value;
  logic tc_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  rouen_che dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .smp_data        (smp_data),
    .smp_valid       (1'b0),
    .slot_strobe     (1'b0),
    .jd_addr         (jd_addr),
    .jd_valid        (1'b0),
    .jd_matrix_done  (1'b0),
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
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  always #(CORE_HALF_NS * 1ns) clk_core = ~clk_core;
  always #(REG_HALF_NS * 1ns) clk_reg = ~clk_reg;

  int errors = 0;
  int checks = 0;
  int idle_errors;
  bit reading = 1'b0;

  // Control outputs, all low after reset
  function automatic logic [20:0] controls();
    return {jd_ready, jd_rvalid, jd_matrix_ready, tc_valid, reg_ack, tc_value};
  endfunction

  function automatic string control_text();
    return $sformatf("jd_ready %b, jd_rvalid %b, jd_matrix_ready %b, tc_valid %b, reg_ack %b, tc_value %h",
                     jd_ready, jd_rvalid, jd_matrix_ready, tc_valid, reg_ack, tc_value);
  endfunction

  task automatic check_controls(input string phase);
    checks++;
    if ($isunknown(controls()) || (!reading && controls() != '0)) begin
      errors++;
      if (errors <= 10) $display("%0.1f ns, %s: %s", $realtime, phase, control_text());
    end
  endtask

  // Read one register through the handshake
  task automatic read_register(input string name, input logic [15:0] address);
    int edges = 0;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("%s: no acknowledge within %0d clk_reg edges (reg_ack %b)", name, ACK_TIMEOUT, reg_ack);
    end else if ($isunknown(reg_rdata)) begin
      errors++;
      $display("%s: read %h, which has unknown bits", name, reg_rdata);
    end else begin
      $display("%s: read %h", name, reg_rdata);
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACK_TIMEOUT);
  endtask

  initial begin
    // Assert both resets for the minimum length
    $display("both resets asserted for %0.1f ns", RESET_NS);
    #(RESET_NS * 1ns);
    check_controls("in reset");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("both resets released at %0.1f ns", $realtime);

    // Check the idle outputs
    idle_errors = errors;
    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
      check_controls("after reset");
    end
    $display("%0d core cycles checked, %0d with unknown or nonzero controls", IDLE_CYCLES, errors - idle_errors);

    // Read the sequencer's state and flags
    reading = 1'b1;
    fork
      begin
        read_register("STATUS", 16'h0002);
        read_register("FLAGS", 16'h0003);
        read_register("CTRL", 16'h0001);
        read_register("TC", 16'h0008);
        reading = 1'b0;
      end
      while (reading) begin
        @(negedge clk_core);
        check_controls("register reads");
      end
    join

    $display("%0d checks, last %s", checks, control_text());
    if (errors == 0) begin
      $display("PASS reset: every control output known after both resets");
    end else begin
      $error("%0d failed checks", errors);
      $display("FAIL reset: %0d failed checks", errors);
    end
    $finish;
  end

endmodule
