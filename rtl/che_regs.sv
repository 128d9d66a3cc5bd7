// Rouen-CHE registers

module che_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_en,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,
  output logic [9:0]   window_offset,
  output logic [3:0]   cr_shift,
  output logic [4:0]   block_shift,
  output logic [3:0]   codes_minus_1,
  output logic [7:0]   track_target,
  output logic [3:0]   track_shift,
  output logic [255:0] midamble,
  output logic [511:0] codes,
  output logic [111:0] wstart,
  output logic         drx_request,
  input  logic         drx_taken,
  input  logic [2:0]   state,
  input  logic         set_complete,
  input  logic         matrix_ready,
  input  logic [3:0]   slot_index,
  input  logic [3:0]   buffer_full,
  input  logic [15:0]  tc_value,
  input  logic         window_dropped,
  input  logic         set_overrun,
  input  logic         set_late
);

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
  localparam logic [5:0]  LANES_FIELD = 6'(LANES);

  logic       write_access;
  logic [2:0] flags;
  logic [2:0] flags_clear;

  assign write_access = acc_en && acc_write;

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_offset <= 10'd0;
      cr_shift <= 4'd0;
      block_shift <= 5'd0;
      codes_minus_1 <= 4'd0;
      track_target <= 8'd0;
      track_shift <= 4'd0;
    end else if (write_access) begin
      case (acc_addr)
        ADDR_WINDOW: begin
          window_offset <= acc_wdata[9:0];
        end
        ADDR_SHIFTS: begin
          cr_shift <= acc_wdata[3:0];
          block_shift <= acc_wdata[12:8];
        end
        ADDR_CODES: begin
          codes_minus_1 <= acc_wdata[3:0];
        end
        ADDR_TRACK: begin
          track_target <= acc_wdata[7:0];
          track_shift <= acc_wdata[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Hold a DRX request until the sequencer takes it
  // A write in the cycle that takes an older request leaves a new one pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drx_request <= 1'b0;
    end else if (write_access && acc_addr == ADDR_CTRL && acc_wdata[0]) begin
      drx_request <= 1'b1;
    end else if (drx_taken) begin
      drx_request <= 1'b0;
    end
  end

  // Set and clear the flags, setting first
  assign flags_clear = write_access && acc_addr == ADDR_FLAGS ? acc_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 3'b000;
    end else begin
      flags <= (flags & ~flags_clear) | {set_late, set_overrun, window_dropped};
    end
  end

  // Write the midamble table through one clock gate per register
  for (genvar i = 0; i < 8; i++) begin : g_midamble
    logic        load;
    logic        clk_load;
    logic [31:0] word;

    assign load = write_access && acc_addr == ADDR_MIDAMBLE + 16'(i);

    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_load)
    );

    always_ff @(posedge clk_load or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= acc_wdata;
      end
    end

    assign midamble[32*i +: 32] = word;
  end

  // Write the code table
  for (genvar k = 0; k < 16; k++) begin : g_code
    logic        load;
    logic        clk_load;
    logic [31:0] word;

    assign load = write_access && acc_addr == ADDR_CODE + 16'(k);

    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_load)
    );

    always_ff @(posedge clk_load or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= acc_wdata;
      end
    end

    assign codes[32*k +: 32] = word;
  end

  // Write the window starts
  for (genvar k = 0; k < 16; k++) begin : g_wstart
    logic       load;
    logic       clk_load;
    logic [6:0] start;

    assign load = write_access && acc_addr == ADDR_WSTART + 16'(k);

    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_load)
    );

    always_ff @(posedge clk_load or negedge rst_n) begin
      if (!rst_n) begin
        start <= 7'd0;
      end else begin
        start <= acc_wdata[6:0];
      end
    end

    assign wstart[7*k +: 7] = start;
  end

  // Read the addressed register
  always_comb begin
    acc_rdata = 32'd0;
    if (acc_addr[15:6] == 10'd0) begin
      case (acc_addr[5:4])
        2'b00: begin
          case (acc_addr)
            ADDR_ID:     acc_rdata = ID_VALUE;
            ADDR_CTRL:   acc_rdata = {31'd0, drx_request};
            ADDR_STATUS: acc_rdata = {10'd0, LANES_FIELD, buffer_full, slot_index, 2'b00, matrix_ready, set_complete, 1'b0, state};
            ADDR_FLAGS:  acc_rdata = {29'd0, flags};
            ADDR_WINDOW: acc_rdata = {22'd0, window_offset};
            ADDR_SHIFTS: acc_rdata = {19'd0, block_shift, 4'd0, cr_shift};
            ADDR_CODES:  acc_rdata = {28'd0, codes_minus_1};
            ADDR_TRACK:  acc_rdata = {12'd0, track_shift, 8'd0, track_target};
            ADDR_TC:     acc_rdata = {16'd0, tc_value};
            default:     acc_rdata = 32'd0;
          endcase
        end
        2'b01: begin
          if (!acc_addr[3]) begin
            acc_rdata = midamble[{acc_addr[2:0], 5'd0} +: 32];
          end
        end
        2'b10: begin
          acc_rdata = codes[{acc_addr[3:0], 5'd0} +: 32];
        end
        default: begin
          acc_rdata = {25'd0, wstart[7*acc_addr[3:0] +: 7]};
        end
      endcase
    end
  end

endmodule
