// Rouen-CHE sample capture

module che_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        slot_strobe,
  input  logic        capture_on,
  input  logic [9:0]  window_offset,
  input  logic        buffers_clear,
  input  logic [1:0]  clear_ptr,
  input  logic        buffer_release,
  input  logic [1:0]  release_index,
  output logic        strobe,
  output logic        window_armed,
  output logic [1:0]  armed_index,
  output logic        window_done,
  output logic [1:0]  done_index,
  output logic [3:0]  buffer_full,
  output logic        window_dropped,
  output logic        wr_req,
  output logic        wr_bank,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam int LAST_CHIP = 207;

  logic        strobe_q;
  logic        valid_q;
  logic [63:0] data_q;
  logic        capturing_q;
  logic [9:0]  skip_q;
  logic [7:0]  chip_q;
  logic [1:0]  buffer_q;
  logic [1:0]  arm_pointer_q;
  logic [3:0]  full_q;
  logic        wr_req_q;
  logic        wr_bank_q;
  logic [8:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        window_done_q;
  logic [1:0]  done_index_q;

  logic [3:0]  release_mask;
  logic [3:0]  full_kept;
  logic [1:0]  arm_pointer;
  logic        in_progress;
  logic        next_full;
  logic        arm;
  logic        active;
  logic [9:0]  skip;
  logic [7:0]  chip;
  logic [1:0]  buffer;
  logic        counting;
  logic        store;
  logic        last_store;
  logic [3:0]  done_mask;

  // Sample the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      strobe_q <= slot_strobe;
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  // A clear or release in the strobe cycle counts before the strobe looks for a free buffer.
  assign release_mask = buffer_release ? 4'(1 << release_index) : 4'b0000;
  assign full_kept = buffers_clear ? 4'b0000 : full_q & ~release_mask;
  assign arm_pointer = buffers_clear ? clear_ptr : arm_pointer_q;
  assign in_progress = capturing_q & ~buffers_clear;
  assign next_full = full_kept[arm_pointer];

  // Arm or drop at the strobe
  assign arm = strobe_q & capture_on & ~next_full;
  assign window_armed = arm;
  assign armed_index = arm_pointer;
  assign window_dropped = strobe_q & capture_on & (in_progress | next_full);

  // A strobe restarts the count, and the word sampled with it is word 0.
  assign active = strobe_q ? arm : in_progress;
  assign skip = strobe_q ? window_offset : skip_q;
  assign chip = strobe_q ? 8'd0 : chip_q;
  assign buffer = strobe_q ? arm_pointer : buffer_q;

  // Store words OFFSET to OFFSET + 207
  assign counting = active & valid_q;
  assign store = counting & (skip == 10'd0);
  assign last_store = store & (chip == 8'(LAST_CHIP));
  assign done_mask = last_store ? 4'(1 << buffer) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q <= 1'b0;
      skip_q <= '0;
      chip_q <= '0;
      buffer_q <= '0;
      arm_pointer_q <= '0;
      full_q <= '0;
    end else begin
      capturing_q <= active & ~last_store;
      skip_q <= (counting && skip != 10'd0) ? skip - 10'd1 : skip;
      chip_q <= store ? chip + 8'd1 : chip;
      buffer_q <= buffer;
      arm_pointer_q <= last_store ? buffer + 2'd1 : arm_pointer;
      full_q <= full_kept | done_mask;
    end
  end

  // Register the write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req_q <= 1'b0;
      wr_bank_q <= 1'b0;
      wr_addr_q <= '0;
      window_done_q <= 1'b0;
      done_index_q <= '0;
    end else begin
      wr_req_q <= store;
      wr_bank_q <= buffer[0];
      wr_addr_q <= {buffer[1], chip};
      window_done_q <= last_store;
      done_index_q <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    wr_data_q <= data_q;
  end

  assign strobe = strobe_q;
  assign window_done = window_done_q;
  assign done_index = done_index_q;
  assign buffer_full = full_q;
  assign wr_req = wr_req_q;
  assign wr_bank = wr_bank_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

endmodule
