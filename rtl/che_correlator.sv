// Rouen-CHE correlator

module che_correlator #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [1:0]         buffer,
  input  logic [255:0]       midamble,
  // The last stall copy serves the data-out registers alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES/4+1:0] stall,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]        dout0,
  input  logic [63:0]        dout1,
  output logic               rd_en,
  output logic               rd_bank,
  output logic [8:0]         rd_addr,
  output logic               rd_en_next,
  output logic               rd_bank_next,
  output logic               ir_we,
  output logic [8:0]         ir_addr,
  output logic [63:0]        ir_wdata0,
  output logic [63:0]        ir_wdata1,
  output logic               done
);

  localparam int QUADS = LANES / 4;
  localparam int PASSES = 128 / LANES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int LANE_BITS = $clog2(LANES);

  // Copy QUADS of the stall and run registers serves the ring and the counters.
  localparam int CONTROL = QUADS;

  // Window chips 80 to 207
  localparam logic [7:0] FIRST_CHIP = 8'd80;

  logic                 control_clk;
  logic                 ring_clk;
  logic                 write_clk;
  logic [QUADS-1:0]     quad_clk;
  logic [LANES-1:0]     lane_clk;
  logic [LANES-1:0]     shadow_clk;

  logic                 rd_en_q;
  logic                 rd_bank_q;
  logic [8:0]           rd_addr_q;
  logic [1:0]           buffer_q;
  logic [6:0]           word_q;
  logic [6:0]           chip_q;
  logic [PASS_BITS-1:0] pass_q;
  logic                 valid1_q;
  logic                 bank1_q;
  logic                 first1_q;
  logic                 last1_q;
  logic                 valid2_q;
  logic                 bank2_q;
  logic                 first2_q;
  logic                 last2_q;
  logic                 valid3_q;
  logic                 last3_q;
  logic [QUADS:0]       run_q;

  logic                 shadow_load_q;
  logic                 drain_q;
  logic [LANE_BITS-1:0] drain_lane_q;
  logic [PASS_BITS-1:0] write_pass_q;
  logic                 ir_we_q;
  logic                 ir_final_q;
  logic [8:0]           ir_addr_q;
  logic [127:0]         ir_data_q;
  logic                 done_q;

  logic                 rd_en_d;
  logic                 rd_bank_d;
  logic [1:0]           buffer_d;
  logic [6:0]           word_d;
  logic [6:0]           chip_d;
  logic [PASS_BITS-1:0] pass_d;
  logic                 word_last;
  logic                 pass_last;
  logic [QUADS-1:0]     quad_enable;
  logic                 ring_enable;
  logic                 shadow_enable;
  logic                 drain_end;
  logic [63:0]          quad_sample [QUADS];
  logic [QUADS-1:0]     quad_first;
  logic [2*LANES-1:0]   codes;
  logic [127:0]         shadow [LANES+1];

  // Gate the counters and control pipeline
  che_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall[CONTROL]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Count read addresses
  assign word_last = &word_q;
  assign pass_last = &pass_q;

  always_comb begin
    rd_en_d = rd_en_q;
    rd_bank_d = rd_bank_q;
    buffer_d = buffer_q;
    word_d = word_q;
    chip_d = chip_q;
    pass_d = pass_q;
    if (start) begin
      rd_en_d = 1'b1;
      rd_bank_d = buffer[0];
      buffer_d = buffer;
      word_d = '0;
      chip_d = '0;
      pass_d = '0;
    end else if (rd_en_q) begin
      rd_en_d = ~(word_last & pass_last);
      word_d = word_q + 7'd1;
      pass_d = pass_q + PASS_BITS'(word_last);

      // Each pass starts LANES chips after the one before.
      chip_d = chip_q + (word_last ? 7'(LANES + 1) : 7'd1);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_bank_q <= 1'b0;
      rd_addr_q <= '0;
      buffer_q <= '0;
      word_q <= '0;
      chip_q <= '0;
      pass_q <= '0;
    end else begin
      rd_en_q <= rd_en_d;
      rd_bank_q <= rd_bank_d;
      rd_addr_q <= {buffer_d[1], FIRST_CHIP + {1'b0, chip_d}};
      buffer_q <= buffer_d;
      word_q <= word_d;
      chip_q <= chip_d;
      pass_q <= pass_d;
    end
  end

  assign rd_en = rd_en_q;
  assign rd_bank = rd_bank_q;
  assign rd_addr = rd_addr_q;

  // The stall check needs what R0 will present next, and a stall now holds R0.
  assign rd_en_next = stall[CONTROL] ? rd_en_q : rd_en_d;
  assign rd_bank_next = stall[CONTROL] ? rd_bank_q : rd_bank_d;

  // Stage the R1 to R3 control
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      bank1_q <= 1'b0;
      first1_q <= 1'b0;
      last1_q <= 1'b0;
      valid2_q <= 1'b0;
      bank2_q <= 1'b0;
      first2_q <= 1'b0;
      last2_q <= 1'b0;
      valid3_q <= 1'b0;
      last3_q <= 1'b0;
      run_q <= '0;
    end else begin
      valid1_q <= rd_en_q;
      bank1_q <= rd_bank_q;
      first1_q <= (word_q == 7'd0);
      last1_q <= word_last;
      valid2_q <= valid1_q;
      bank2_q <= bank1_q;
      first2_q <= first1_q;
      last2_q <= last1_q;
      valid3_q <= valid2_q;
      last3_q <= last2_q;
      run_q <= {(QUADS+1){start | rd_en_q | valid1_q | valid2_q}};
    end
  end

  // Distribute R3 words to each lane quad
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    logic [63:0] dist_q;
    logic first_q;

    assign quad_enable[quad] = run_q[quad] & ~stall[quad];

    che_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (quad_enable[quad]),
      .test_enable (scan_en),
      .gated_clk   (quad_clk[quad])
    );

    always_ff @(posedge quad_clk[quad]) begin
      dist_q <= bank2_q ? dout1 : dout0;
      first_q <= first2_q;
    end

    assign quad_sample[quad] = dist_q;
    assign quad_first[quad] = first_q;
  end

  // The code ring reloads until the first word reaches R3, then turns once per word.
  assign ring_enable = run_q[CONTROL] & ~stall[CONTROL];

  che_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  che_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk       (ring_clk),
    .load      (~valid3_q),
    .midamble  (midamble),
    .code_next (codes)
  );

  // Accumulate in the R4 lanes
  assign shadow_enable = shadow_load_q | drain_q;
  assign shadow[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    che_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (quad_enable[lane/4]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    che_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[lane])
    );

    che_lane u_lane (
      .clk_accumulate (lane_clk[lane]),
      .clk_shadow     (shadow_clk[lane]),
      .sample         (quad_sample[lane/4]),
      .code_next      (codes[2*lane +: 2]),
      .first          (quad_first[lane/4]),
      .shadow_load    (shadow_load_q),
      .shift_in       (shadow[lane+1]),
      .shadow         (shadow[lane])
    );
  end

  // Drain the shadow chain, one lane per cycle
  assign drain_end = (drain_lane_q == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load_q <= 1'b0;
      drain_q <= 1'b0;
      drain_lane_q <= '0;
      write_pass_q <= '0;
      ir_we_q <= 1'b0;
      ir_final_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      shadow_load_q <= valid3_q & last3_q & ~stall[CONTROL];
      drain_q <= shadow_load_q | (drain_q & ~drain_end);
      drain_lane_q <= drain_lane_q + LANE_BITS'(drain_q);
      write_pass_q <= write_pass_q + PASS_BITS'(drain_q & drain_end);
      ir_we_q <= drain_q;
      ir_final_q <= drain_q & drain_end & (&write_pass_q);
      done_q <= ir_final_q;
    end
  end

  // Register the IR write
  che_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (drain_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ir_addr_q <= {buffer_q, write_pass_q, drain_lane_q};
    ir_data_q <= shadow[0];
  end

  assign ir_we = ir_we_q;
  assign ir_addr = ir_addr_q;
  assign ir_wdata0 = ir_data_q[63:0];
  assign ir_wdata1 = ir_data_q[127:64];
  assign done = done_q;

  // A slot may start only after the last IR write of the slot before
  always_ff @(posedge clk) begin
    if (start) begin
      assert (!(run_q[CONTROL] | shadow_load_q | drain_q | ir_we_q));
    end
  end

endmodule
