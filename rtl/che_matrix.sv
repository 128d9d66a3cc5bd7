// Matrix preparation

module che_matrix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   region,
  input  logic         phase,
  input  logic [6:0]   tap,
  input  logic [3:0]   codes_minus_1,
  input  logic [3:0]   cr_shift,
  input  logic [4:0]   block_shift,
  input  logic [511:0] codes,
  input  logic [111:0] wstart,
  output logic         rd_en,
  output logic         rd_bank,
  output logic [8:0]   rd_addr,
  input  logic [63:0]  ir_dout0,
  input  logic [63:0]  ir_dout1,
  output logic         comb_en,
  output logic         comb_write,
  output logic [8:0]   comb_addr,
  output logic [63:0]  comb_wdata,
  // The upper four bits of each field only repeat the sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  comb_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         corr_en,
  output logic [8:0]   corr_addr,
  output logic [31:0]  corr_wdata,
  output logic         done
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    COMBINE,
    DRAIN,
    ROW,
    LAG0,
    LAG1,
    FINISH
  } state_t;

  // A read on its way to the operand registers
  typedef struct packed {
    logic       combine;
    logic       lag;
    logic       load;
    logic       lag1;
    logic       first;
    logic       last;
    logic [1:0] code;
    logic [8:0] entry;
    logic       twin;
  } read_t;

  // A term on its way to the accumulators
  typedef struct packed {
    logic       complete;
    logic       combine;
    logic [8:0] entry;
    logic       twin;
  } term_t;

  // First and last code chip q of combined-response chip n
  function automatic logic [3:0] lowest_step(input logic [4:0] chip);
    return chip[4] ? chip[3:0] + 4'd1 : 4'd0;
  endfunction

  function automatic logic [3:0] highest_step(input logic [4:0] chip);
    return chip[4] ? 4'd15 : chip[3:0];
  endfunction

  // Sequence of reads
  state_t      state;
  logic [3:0]  code;
  logic [3:0]  next_code;
  logic [3:0]  column;
  logic [4:0]  chip;
  logic [3:0]  step;
  logic [31:0] code_bits;
  logic [6:0]  window_base;
  logic        advance_code;
  logic        ir_read;
  logic        comb_read;
  logic [8:0]  read_address;
  read_t       next_request;
  logic [3:0]  last_code;
  logic [3:0]  cr_shift_q;
  logic [4:0]  block_shift_q;
  logic [1:0]  region_q;
  logic [6:0]  tap_q;
  logic [15:0] cr_half;
  logic [15:0] cr_half_less;
  logic [31:0] guard_mask;
  logic [31:0] sticky_mask;

  assign next_code = code + 4'd1;

  // Hold the settings for the whole set
  // The rounding constants are decoded once for the set, so that no decoder
  // sits in front of the rounding adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_code <= 4'd0;
      cr_shift_q <= 4'd0;
      block_shift_q <= 5'd0;
      region_q <= 2'd0;
      tap_q <= 7'd0;
      rd_bank <= 1'b0;
      cr_half <= 16'd0;
      cr_half_less <= 16'd0;
      guard_mask <= 32'd0;
      sticky_mask <= 32'd0;
    end else if (start && state == IDLE) begin
      last_code <= codes_minus_1;
      cr_shift_q <= cr_shift;
      block_shift_q <= block_shift;
      region_q <= region;
      tap_q <= tap;
      rd_bank <= phase;
      cr_half <= (16'd1 << cr_shift) >> 1;
      cr_half_less <= ((16'd1 << cr_shift) - 16'd1) >> 1;
      guard_mask <= (32'd1 << block_shift) >> 1;
      sticky_mask <= ((32'd1 << block_shift) - 32'd1) >> 1;
    end
  end

  // Choose the read of this cycle
  always_comb begin
    next_request = '0;
    ir_read = 1'b0;
    comb_read = 1'b0;
    read_address = {code, chip};
    case (state)
      COMBINE: begin
        ir_read = 1'b1;
        read_address = {region_q, window_base + 7'(chip - 5'(step))};
        next_request.combine = 1'b1;
        next_request.first = step == lowest_step(chip);
        next_request.last = step == highest_step(chip);
        next_request.code = code_bits[2 * step +: 2];
        next_request.entry = {code, chip};
      end
      ROW: begin
        comb_read = 1'b1;
        next_request.load = 1'b1;
      end
      LAG0: begin
        comb_read = 1'b1;
        read_address = {column, chip};
        next_request.lag = 1'b1;
        next_request.first = chip == 5'd0;
        next_request.last = chip == 5'd30;
        next_request.entry = {1'b0, code, column};
        next_request.twin = code != column;
      end
      LAG1: begin
        comb_read = 1'b1;
        read_address = {column, chip};
        next_request.lag = 1'b1;
        next_request.lag1 = 1'b1;
        next_request.first = chip == 5'd0;
        next_request.last = chip == 5'd14;
        next_request.entry = {1'b1, code, column};
      end
      default: begin
      end
    endcase
  end

  assign advance_code = state == SETUP || (state == COMBINE && next_request.last && chip == 5'd30 && code != last_code);

  // The last combined-response write must reach the memory before the first
  // row read, so DRAIN waits eight cycles. FINISH waits eleven cycles, until the
  // last correlation write has been presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      code <= 4'd0;
      column <= 4'd0;
      chip <= 5'd0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          // Start one below code 0, so that SETUP advances to it like any later code
          if (start) begin
            state <= SETUP;
            code <= 4'hf;
          end
        end
        SETUP: begin
          state <= COMBINE;
          code <= next_code;
          chip <= 5'd0;
          step <= 4'd0;
        end
        COMBINE: begin
          if (!next_request.last) begin
            step <= step + 4'd1;
          end else if (chip != 5'd30) begin
            chip <= chip + 5'd1;
            step <= lowest_step(chip + 5'd1);
          end else begin
            chip <= 5'd0;
            step <= 4'd0;
            if (code == last_code) begin
              state <= DRAIN;
            end else begin
              code <= next_code;
            end
          end
        end
        DRAIN: begin
          if (chip == 5'd7) begin
            state <= ROW;
            code <= 4'd0;
            chip <= 5'd0;
          end else begin
            chip <= chip + 5'd1;
          end
        end
        ROW: begin
          if (chip == 5'd30) begin
            state <= LAG0;
            column <= code;
            chip <= 5'd0;
          end else begin
            chip <= chip + 5'd1;
          end
        end
        LAG0: begin
          if (chip != 5'd30) begin
            chip <= chip + 5'd1;
          end else begin
            chip <= 5'd0;
            if (column == last_code) begin
              state <= LAG1;
              column <= 4'd0;
            end else begin
              column <= column + 4'd1;
            end
          end
        end
        LAG1: begin
          if (chip != 5'd14) begin
            chip <= chip + 5'd1;
          end else begin
            chip <= 5'd0;
            if (column != last_code) begin
              column <= column + 4'd1;
            end else if (code != last_code) begin
              state <= ROW;
              code <= next_code;
            end else begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (chip == 5'd10) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            chip <= chip + 5'd1;
          end
        end
      endcase
    end
  end

  // Code and channel window of the next code
  always_ff @(posedge clk) begin
    if (advance_code) begin
      code_bits <= codes[32 * next_code +: 32];
      window_base <= tap_q + wstart[7 * next_code +: 7];
    end
  end

  // Impulse-response reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
    end else begin
      rd_en <= ir_read;
      if (ir_read) begin
        rd_addr <= read_address;
      end
    end
  end

  // Follow each read to its data, two cycles on
  read_t request;
  read_t request_delay;
  read_t arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      request_delay <= '0;
      arrival <= '0;
    end else begin
      request <= next_request;
      request_delay <= request;
      arrival <= request_delay;
    end
  end

  // Row buffer, chips 0 to 15 then 16 to 30
  logic [47:0] row_low [16];
  logic [47:0] row_high [15];
  logic [47:0] comb_word;
  logic [47:0] row_head;
  logic [47:0] row_feed;

  assign comb_word = {comb_dout[59:48], comb_dout[43:32], comb_dout[27:16], comb_dout[11:0]};
  assign row_head = arrival.lag1 ? row_high[0] : row_low[0];

  // Reads never pause in the block phase, so the buffer shifts every cycle
  // and needs no hold. A row loads as one 31-word chain, a lag-0 entry turns all
  // 31 words once, and a lag-1 entry turns chips 16 to 30 once. Zeros fill the
  // buffer when it is idle, so that it stops toggling.
  always_comb begin
    if (arrival.load) begin
      row_feed = comb_word;
    end else if (arrival.lag1) begin
      row_feed = row_high[0];
    end else if (arrival.lag) begin
      row_feed = row_low[0];
    end else begin
      row_feed = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      row_low[i] <= row_low[i + 1];
    end
    row_low[15] <= row_high[0];
    for (int i = 0; i < 14; i++) begin
      row_high[i] <= row_high[i + 1];
    end
    row_high[14] <= row_feed;
  end

  // Operands, antenna 0 to u_cmac0 and antenna 1 to u_cmac1
  logic [63:0] ir_word;
  logic [11:0] code_re;
  logic [11:0] code_im;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_conj;
  logic [15:0] ant0_a_re;
  logic [15:0] ant0_a_im;
  logic [15:0] ant1_a_re;
  logic [15:0] ant1_a_im;
  logic [11:0] ant0_b_re;
  logic [11:0] ant0_b_im;
  logic [11:0] ant1_b_re;
  logic [11:0] ant1_b_im;

  assign ir_word = rd_bank ? ir_dout1 : ir_dout0;
  assign code_re = arrival.code[0] ? 12'd0 : arrival.code[1] ? 12'hfff : 12'd1;
  assign code_im = !arrival.code[0] ? 12'd0 : arrival.code[1] ? 12'hfff : 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_conj <= 1'b0;
    end else begin
      operand_valid <= arrival.combine || arrival.lag;
      operand_first <= arrival.first;
      operand_conj <= arrival.lag;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.combine) begin
      ant0_a_re <= ir_word[31:16];
      ant0_a_im <= ir_word[15:0];
      ant1_a_re <= ir_word[63:48];
      ant1_a_im <= ir_word[47:32];
      ant0_b_re <= code_re;
      ant0_b_im <= code_im;
      ant1_b_re <= code_re;
      ant1_b_im <= code_im;
    end else begin
      ant0_a_re <= 16'($signed(row_head[23:12]));
      ant0_a_im <= 16'($signed(row_head[11:0]));
      ant1_a_re <= 16'($signed(row_head[47:36]));
      ant1_a_im <= 16'($signed(row_head[35:24]));
      ant0_b_re <= comb_word[23:12];
      ant0_b_im <= comb_word[11:0];
      ant1_b_re <= comb_word[47:36];
      ant1_b_im <= comb_word[35:24];
    end
  end

  // Multiply-accumulate
  logic [31:0] ant0_acc_re;
  logic [31:0] ant0_acc_im;
  logic [31:0] ant1_acc_re;
  logic [31:0] ant1_acc_im;

  che_cmac u_cmac0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (operand_valid),
    .first  (operand_first),
    .conj   (operand_conj),
    .a_re   (ant0_a_re),
    .a_im   (ant0_a_im),
    .b_re   (ant0_b_re),
    .b_im   (ant0_b_im),
    .acc_re (ant0_acc_re),
    .acc_im (ant0_acc_im)
  );

  che_cmac u_cmac1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (operand_valid),
    .first  (operand_first),
    .conj   (operand_conj),
    .a_re   (ant1_a_re),
    .a_im   (ant1_a_im),
    .b_re   (ant1_b_re),
    .b_im   (ant1_b_im),
    .acc_re (ant1_acc_re),
    .acc_im (ant1_acc_im)
  );

  // Track the entry of each term through the MAC stages
  term_t operand_term;
  term_t product_term;
  term_t sum_term;
  term_t acc_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_term <= '0;
      product_term <= '0;
      sum_term <= '0;
      acc_term <= '0;
    end else begin
      operand_term.complete <= (arrival.combine || arrival.lag) && arrival.last;
      operand_term.combine <= arrival.combine;
      operand_term.entry <= arrival.entry;
      operand_term.twin <= arrival.twin;
      product_term <= operand_term;
      sum_term <= product_term;
      acc_term <= sum_term;
    end
  end

  // Bias combined responses for rounding half away from zero
  logic               response_valid;
  logic [8:0]         response_entry;
  logic signed [20:0] ant0_re_biased;
  logic signed [20:0] ant0_im_biased;
  logic signed [20:0] ant1_re_biased;
  logic signed [20:0] ant1_im_biased;

  // A combined response fits 21 bits, so the upper accumulator bits are not needed
  function automatic logic signed [20:0] bias_away(input logic [20:0] sum, input logic [15:0] half, input logic [15:0] half_less);
    return sum + (sum[20] ? 21'(half_less) : 21'(half));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= acc_term.complete && acc_term.combine;
    end
  end

  always_ff @(posedge clk) begin
    response_entry <= acc_term.entry;
    ant0_re_biased <= bias_away(ant0_acc_re[20:0], cr_half, cr_half_less);
    ant0_im_biased <= bias_away(ant0_acc_im[20:0], cr_half, cr_half_less);
    ant1_re_biased <= bias_away(ant1_acc_re[20:0], cr_half, cr_half_less);
    ant1_im_biased <= bias_away(ant1_acc_im[20:0], cr_half, cr_half_less);
  end

  // Shift and saturate to 12 bits, sign-extended into the 16-bit field
  function automatic logic [15:0] response_field(input logic signed [20:0] biased, input logic [3:0] shift_by);
    logic signed [20:0] shifted;
    shifted = biased >>> shift_by;
    if (shifted > 21'sd2047) begin
      return 16'h07ff;
    end
    if (shifted < -21'sd2048) begin
      return 16'hf800;
    end
    return {{4{shifted[11]}}, shifted[11:0]};
  endfunction

  // Combined-memory port, writes in the first phase and reads in the blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_en <= 1'b0;
      comb_write <= 1'b0;
      comb_addr <= 9'd0;
    end else begin
      comb_en <= response_valid || comb_read;
      comb_write <= response_valid;
      comb_addr <= response_valid ? response_entry : read_address;
    end
  end

  always_ff @(posedge clk) begin
    comb_wdata[63:48] <= response_field(ant1_re_biased, cr_shift_q);
    comb_wdata[47:32] <= response_field(ant1_im_biased, cr_shift_q);
    comb_wdata[31:16] <= response_field(ant0_re_biased, cr_shift_q);
    comb_wdata[15:0] <= response_field(ant0_im_biased, cr_shift_q);
  end

  // Add both antennas of a block entry
  // The halves are added apart, and the next stage carries into the upper one.
  logic               summed;
  logic [8:0]         summed_entry;
  logic               summed_twin;
  logic [16:0]        block_re_lower;
  logic [16:0]        block_im_lower;
  logic [15:0]        block_re_upper;
  logic [15:0]        block_im_upper;
  logic signed [31:0] block_re;
  logic signed [31:0] block_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed <= 1'b0;
    end else begin
      summed <= acc_term.complete && !acc_term.combine;
    end
  end

  always_ff @(posedge clk) begin
    summed_entry <= acc_term.entry;
    summed_twin <= acc_term.twin;
    block_re_lower <= 17'(ant0_acc_re[15:0]) + 17'(ant1_acc_re[15:0]);
    block_im_lower <= 17'(ant0_acc_im[15:0]) + 17'(ant1_acc_im[15:0]);
    block_re_upper <= ant0_acc_re[31:16] + ant1_acc_re[31:16];
    block_im_upper <= ant0_acc_im[31:16] + ant1_acc_im[31:16];
  end

  assign block_re = {block_re_upper + 16'(block_re_lower[16]), block_re_lower[15:0]};
  assign block_im = {block_im_upper + 16'(block_im_lower[16]), block_im_lower[15:0]};

  // Shift, keeping the guard bit and a sticky bit for ties to even
  logic               shifted;
  logic [8:0]         shifted_entry;
  logic               shifted_twin;
  logic signed [31:0] quotient_re;
  logic signed [31:0] quotient_im;
  logic               guard_re;
  logic               guard_im;
  logic               sticky_re;
  logic               sticky_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else begin
      shifted <= summed;
    end
  end

  always_ff @(posedge clk) begin
    shifted_entry <= summed_entry;
    shifted_twin <= summed_twin;
    quotient_re <= block_re >>> block_shift_q;
    quotient_im <= block_im >>> block_shift_q;
    guard_re <= |(block_re & guard_mask);
    guard_im <= |(block_im & guard_mask);
    sticky_re <= |(block_re & sticky_mask);
    sticky_im <= |(block_im & sticky_mask);
  end

  // Round half to even
  logic               rounded;
  logic [8:0]         rounded_entry;
  logic               rounded_twin;
  logic signed [32:0] rounded_re;
  logic signed [32:0] rounded_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= 1'b0;
    end else begin
      rounded <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    rounded_entry <= shifted_entry;
    rounded_twin <= shifted_twin;
    rounded_re <= 33'(quotient_re) + 33'(guard_re && (sticky_re || quotient_re[0]));
    rounded_im <= 33'(quotient_im) + 33'(guard_im && (sticky_im || quotient_im[0]));
  end

  // Saturate to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Write the entry, then its lag-0 twin. Rounding half to even is symmetric,
  // so the negated wide rounded sum is the rounding of the negated sum. The twin
  // is saturated from that wide value, never negated after saturation, because
  // +32767 and -32768 are not each other's negation.
  logic        twin_pending;
  logic [15:0] twin_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_en <= 1'b0;
      corr_addr <= 9'd0;
      twin_pending <= 1'b0;
    end else begin
      corr_en <= rounded || twin_pending;
      twin_pending <= rounded && rounded_twin;
      if (rounded) begin
        corr_addr <= rounded_entry;
      end else if (twin_pending) begin
        corr_addr <= {1'b0, corr_addr[3:0], corr_addr[7:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rounded) begin
      corr_wdata <= {saturate16(34'(rounded_re)), saturate16(34'(rounded_im))};
      twin_im <= saturate16(-34'(rounded_im));
    end else if (twin_pending) begin
      corr_wdata[15:0] <= twin_im;
    end
  end

endmodule
