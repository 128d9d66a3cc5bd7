// Timing tracker

module che_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  target,
  input  logic [3:0]  shift,
  output logic        rd_en,
  output logic        rd_bank,
  output logic [8:0]  rd_addr,
  input  logic [63:0] ir_dout0,
  input  logic [63:0] ir_dout1,
  output logic        done,
  output logic [15:0] correction,
  output logic        phase,
  output logic [6:0]  tap
);

  // Read order: tap, then phase (the bank), then region
  logic       reading;
  logic [9:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 10'd0;
      rd_en <= 1'b0;
      rd_bank <= 1'b0;
      rd_addr <= 9'd0;
    end else begin
      if (start && !reading) begin
        reading <= 1'b1;
      end else if (read_index == 10'd1023) begin
        reading <= 1'b0;
      end

      if (reading) begin
        read_index <= read_index + 10'd1;
      end

      rd_en <= reading;
      rd_bank <= read_index[2];
      rd_addr <= {read_index[1:0], read_index[9:3]};
    end
  end

  // Follow each read to its data, two cycles on
  logic delay_valid;
  logic delay_bank;
  logic arrival_valid;
  logic arrival_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_bank <= 1'b0;
      arrival_valid <= 1'b0;
      arrival_bank <= 1'b0;
    end else begin
      delay_valid <= rd_en;
      delay_bank <= rd_bank;
      arrival_valid <= delay_valid;
      arrival_bank <= delay_bank;
    end
  end

  // Take the word of the read bank
  logic        word_valid;
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= arrival_bank ? ir_dout1 : ir_dout0;
  end

  // Square in parts, split at bit 8
  // A whole 16-bit square does not fit one stage at the slow corner. The
  // upper byte carries the sign and the lower byte is unsigned.
  typedef struct packed {
    logic [14:0]        upper;
    logic signed [15:0] middle;
    logic [15:0]        lower;
  } square_t;

  function automatic square_t square(input logic [15:0] value);
    square_t parts;
    parts.upper = 15'($signed(value[15:8]) * $signed(value[15:8]));
    parts.middle = $signed(value[15:8]) * $signed({1'b0, value[7:0]});
    parts.lower = value[7:0] * value[7:0];
    return parts;
  endfunction

  // Square all four values
  logic    squares_valid;
  square_t squares [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_valid <= 1'b0;
    end else begin
      squares_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      squares[i] <= square(word[16 * i +: 16]);
    end
  end

  // Sum energies in two slices, split at bit 16
  // No carry runs across the whole width while the energies are summed, and
  // the slices are joined once for each position. A square is
  // upper * 2**16 + middle * 2**9 + lower, so its middle part is split
  // between the slices.
  typedef struct packed {
    logic signed [17:0] upper;
    logic [18:0]        lower;
  } word_energy_t;

  function automatic word_energy_t add_squares(input square_t parts [4]);
    word_energy_t sum;
    sum.upper = 18'sd0;
    sum.lower = 19'd0;
    for (int i = 0; i < 4; i++) begin
      sum.upper += 18'(parts[i].upper) + 18'($signed(parts[i].middle[15:7]));
      sum.lower += 19'(parts[i].lower) + 19'({parts[i].middle[6:0], 9'd0});
    end
    return sum;
  endfunction

  // Energy of the word
  logic         word_energy_valid;
  word_energy_t word_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_energy_valid <= 1'b0;
    end else begin
      word_energy_valid <= squares_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_energy <= add_squares(squares);
  end

  // Sum the four regions of one position
  logic [1:0]         region;
  logic               sums_ready;
  logic [20:0]        region_energy_lower;
  logic signed [19:0] region_energy_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 2'd0;
      sums_ready <= 1'b0;
    end else begin
      if (word_energy_valid) begin
        region <= region + 2'd1;
      end
      sums_ready <= word_energy_valid && region == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (word_energy_valid) begin
      if (region == 2'd0) begin
        region_energy_lower <= 21'(word_energy.lower);
        region_energy_upper <= 20'(word_energy.upper);
      end else begin
        region_energy_lower <= region_energy_lower + 21'(word_energy.lower);
        region_energy_upper <= region_energy_upper + 20'(word_energy.upper);
      end
    end
  end

  // Join the slices
  // The upper slice alone can be negative, but the energy is not.
  logic        position_ready;
  logic [34:0] position_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_ready <= 1'b0;
    end else begin
      position_ready <= sums_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      position_energy <= {19'(region_energy_upper + 20'(region_energy_lower[20:16])), region_energy_lower[15:0]};
    end
  end

  // Keep the peak and its neighbours
  logic        greater;
  logic        late_pending;
  logic        peak_at_start;
  logic        last_position;
  logic [7:0]  position;
  logic [7:0]  peak_position;
  logic [34:0] peak_energy;
  logic [34:0] previous;
  logic [34:0] first_energy;
  logic [34:0] early;
  logic [34:0] late;

  // Position 0 is always taken and later ties lose, so the first position of
  // largest energy wins.
  assign greater = position == 8'd0 || position_energy > peak_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
      late_pending <= 1'b0;
      peak_at_start <= 1'b0;
      last_position <= 1'b0;
      peak_position <= 8'd0;
    end else begin
      if (position_ready) begin
        position <= position + 8'd1;
        late_pending <= greater;
        if (greater) begin
          peak_position <= position;
          peak_at_start <= position == 8'd0;
        end
      end
      last_position <= position_ready && position == 8'd255;
    end
  end

  // The neighbours wrap around position 0. A peak still at position 0 takes
  // position 255 as its early neighbour when that arrives, and a peak at
  // position 255 takes position 0 as its late one. Once the search ends, the
  // peak energy register takes the threshold, because the peak is not needed
  // again.
  always_ff @(posedge clk) begin
    if (position_ready) begin
      previous <= position_energy;
      if (position == 8'd0) begin
        first_energy <= position_energy;
      end
      if (greater) begin
        peak_energy <= position_energy;
        early <= previous;
      end else if (position == 8'd255 && peak_at_start) begin
        early <= position_energy;
      end
      if (late_pending) begin
        late <= position_energy;
      end
    end else if (last_position) begin
      if (late_pending) begin
        late <= first_energy;
      end
      peak_energy <= peak_energy >> shift;
    end
  end

  // Subtract the other neighbour and the threshold in two slices
  // The slices are split at bit 18 and joined in the next cycle, so that no
  // carry runs across the whole width in one cycle.
  typedef struct packed {
    logic signed [18:0] upper;
    logic signed [19:0] lower;
  } excess_t;

  function automatic excess_t subtract_slices(input logic [34:0] energy, input logic [34:0] other,
                                              input logic [34:0] limit);
    excess_t excess;
    excess.upper = 19'(energy[34:18]) - 19'(other[34:18]) - 19'(limit[34:18]);
    excess.lower = 20'(energy[17:0]) - 20'(other[17:0]) - 20'(limit[17:0]);
    return excess;
  endfunction

  // The lower slice is above -2**19, so it carries -2, -1 or 0 into the upper one
  function automatic logic signed [36:0] join_slices(input excess_t excess);
    return {excess.upper + 19'($signed(excess.lower[19:18])), excess.lower[17:0]};
  endfunction

  // Discriminate early against late
  logic               wrapped;
  logic               decided;
  logic               fine_up;
  logic               fine_down;
  logic signed [36:0] late_excess;
  logic signed [36:0] early_excess;
  excess_t            late_slices;
  excess_t            early_slices;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped <= 1'b0;
      decided <= 1'b0;
    end else begin
      wrapped <= last_position;
      decided <= wrapped;
    end
  end

  always_ff @(posedge clk) begin
    if (wrapped) begin
      late_slices <= subtract_slices(late, early, peak_energy);
      early_slices <= subtract_slices(early, late, peak_energy);
    end
  end

  assign late_excess = join_slices(late_slices);
  assign early_excess = join_slices(early_slices);
  assign fine_up = late_excess > 37'sd0;
  assign fine_down = early_excess > 37'sd0;

  // Correction in eighths of a chip
  // The fine step of +1 or -1 is set in the two low bits, so it needs no adder
  // after the comparison. A step down takes the offset less one.
  logic [7:0] offset;
  logic [8:0] offset_less;

  assign offset = peak_position - target;
  assign offset_less = 9'($signed(offset)) - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      correction <= 16'd0;
      phase <= 1'b0;
      tap <= 7'd0;
    end else begin
      done <= decided;
      if (decided) begin
        if (fine_up) begin
          correction <= {{6{offset[7]}}, offset, 2'b01};
        end else if (fine_down) begin
          correction <= {{5{offset_less[8]}}, offset_less, 2'b11};
        end else begin
          correction <= {{6{offset[7]}}, offset, 2'b00};
        end
        phase <= peak_position[0];
        tap <= peak_position[7:1];
      end
    end
  end

endmodule
