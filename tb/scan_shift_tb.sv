// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD_NS = 20.0;

  // Tester clocks, in phase
  logic clk = 1'b0;

  // Functional inputs, held still
  logic [63:0] smp_data = '0;
  logic [10:0] jd_addr = '0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic jd_ready;
  logic [63:0] jd_rdata;
  logic jd_rvalid;
  logic jd_matrix_ready;
  logic [15:0] tc_value;
  logic tc_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan ports
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  rouen_che dut (
    .clk_core        (clk),
    .clk_reg         (clk),
    .rst_core_n      (1'b1),
    .rst_reg_n       (1'b1),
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
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(HALF_PERIOD_NS * 1ns) clk = ~clk;

  int unsigned length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int unsigned longest;
  int unsigned cycles;
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned seed;

  // Read the chain lengths
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length%0d", chain);
      end
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      if (!$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "no +chain_inverted%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Draw a pattern that fills and then flushes the longest chain
    cycles = 2 * longest;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int unsigned bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
      $display("chain %0d: %0d flops%s", chain, length[chain], inverted[chain] ? ", inverting" : "");
    end
    $display("shifting %0d cycles of %0.1f ns, seed %0d", cycles, 2.0 * HALF_PERIOD_NS, seed);

    // Shift and compare
    // Inputs change and outputs are read at the falling edge, half a period clear of the shift edge. After
    // rising edge k the last flop of a chain of length L holds the bit driven before edge k - L + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - int'(length[chain]) + 1;
        if (first < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][first] ^ inverted[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                     scan_out[chain], pattern[chain][first] ^ inverted[chain], first);
          end
        end
      end
      if ((cycle + 1) % 500 == 0) $display("cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    end
    if (mismatches.sum() == 0) begin
      $display("PASS scan shift: %0d chains, %0d to %0d flops", CHAINS, length.min()[0], longest);
    end else begin
      $error("%0d mismatches", mismatches.sum());
      $display("FAIL scan shift: %0d mismatches", mismatches.sum());
    end
    $finish;
  end

endmodule
