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

  // Select the bank of the read
  logic [63:0] word;

  assign word = arrival_bank ? ir_dout1 : ir_dout0;

  // Square all four values
  logic        squares_valid;
  logic [30:0] ant1_i_square;
  logic [30:0] ant1_q_square;
  logic [30:0] ant0_i_square;
  logic [30:0] ant0_q_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_valid <= 1'b0;
    end else begin
      squares_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    ant1_i_square <= 31'($signed(word[63:48]) * $signed(word[63:48]));
    ant1_q_square <= 31'($signed(word[47:32]) * $signed(word[47:32]));
    ant0_i_square <= 31'($signed(word[31:16]) * $signed(word[31:16]));
    ant0_q_square <= 31'($signed(word[15:0]) * $signed(word[15:0]));
  end

  // Energy of the word
  logic        word_energy_valid;
  logic [32:0] word_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_energy_valid <= 1'b0;
    end else begin
      word_energy_valid <= squares_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_energy <= 33'(ant1_i_square) + 33'(ant1_q_square) + 33'(ant0_i_square) + 33'(ant0_q_square);
  end

  // Sum the four regions of one position
  logic [1:0]  region;
  logic        position_ready;
  logic [34:0] position_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 2'd0;
      position_ready <= 1'b0;
    end else begin
      if (word_energy_valid) begin
        region <= region + 2'd1;
      end
      position_ready <= word_energy_valid && region == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (word_energy_valid) begin
      if (region == 2'd0) begin
        position_energy <= 35'(word_energy);
      end else begin
        position_energy <= position_energy + 35'(word_energy);
      end
    end
  end

  // Keep the peak and its neighbours
  logic        greater;
  logic        late_pending;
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
      last_position <= 1'b0;
      peak_position <= 8'd0;
    end else begin
      if (position_ready) begin
        position <= position + 8'd1;
        late_pending <= greater;
        if (greater) begin
          peak_position <= position;
        end
      end
      last_position <= position_ready && position == 8'd255;
    end
  end

  // Once the search ends, the neighbours are wrapped around position 0 and the
  // peak energy register takes the threshold, because the peak is not needed again.
  always_ff @(posedge clk) begin
    if (position_ready) begin
      previous <= position_energy;
      if (position == 8'd0) begin
        first_energy <= position_energy;
      end
      if (greater) begin
        peak_energy <= position_energy;
        early <= previous;
      end
      if (late_pending) begin
        late <= position_energy;
      end
    end else if (last_position) begin
      if (peak_position == 8'd0) begin
        early <= previous;
      end
      if (late_pending) begin
        late <= first_energy;
      end
      peak_energy <= peak_energy >> shift;
    end
  end

  // Discriminate early against late
  logic        wrapped;
  logic        decided;
  logic        fine_up;
  logic        fine_down;
  logic [36:0] late_margin;
  logic [36:0] early_margin;

  assign late_margin = 37'(late) - 37'(early) - 37'(peak_energy);
  assign early_margin = 37'(early) - 37'(late) - 37'(peak_energy);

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
      fine_up <= !late_margin[36] && late_margin != 37'd0;
      fine_down <= !early_margin[36] && early_margin != 37'd0;
    end
  end

  // Correction in eighths of a chip
  logic [7:0]  offset;
  logic [15:0] fine;

  assign offset = peak_position - target;
  assign fine = fine_up ? 16'd1 : fine_down ? 16'hffff : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      correction <= 16'd0;
      phase <= 1'b0;
      tap <= 7'd0;
    end else begin
      done <= decided;
      if (decided) begin
        correction <= {{6{offset[7]}}, offset, 2'b00} + fine;
        phase <= peak_position[0];
        tap <= peak_position[7:1];
      end
    end
  end

endmodule
