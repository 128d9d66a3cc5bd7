// Rouen-CHE JD port

module che_jd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [10:0] jd_addr,
  input  logic        jd_valid,
  input  logic        jd_matrix_done,
  output logic        jd_ready,
  output logic [63:0] jd_rdata,
  output logic        jd_rvalid,
  output logic        jd_matrix_ready,
  input  logic        comb_en,
  input  logic        comb_write,
  input  logic [8:0]  comb_addr,
  input  logic [63:0] comb_wdata,
  output logic [63:0] comb_dout,
  input  logic        corr_en,
  input  logic [8:0]  corr_addr,
  input  logic [31:0] corr_wdata,
  input  logic        strobe,
  input  logic        present_enable,
  input  logic [3:0]  slot_index,
  input  logic        set_start,
  input  logic [3:0]  set_tag,
  input  logic        set_warmup,
  input  logic        set_done,
  input  logic        drx_entry,
  output logic        memories_free,
  output logic        set_complete,
  output logic        presented,
  output logic        set_overrun,
  output logic        set_late
);

  typedef enum logic [1:0] {
    SET_EMPTY,
    SET_WRITING,
    SET_COMPLETE,
    SET_PRESENTED
  } set_state_t;

  localparam logic [1:0] SOURCE_COMB = 2'b00;
  localparam logic [1:0] SOURCE_CORR = 2'b01;

  set_state_t  set_state;
  set_state_t  set_state_next;
  logic [3:0]  set_slot;
  logic [3:0]  set_slot_next;
  logic        set_warmup_q;
  logic        strobe_passed;
  logic        strobe_passed_next;
  logic        ready_q;
  logic        ready_next;
  logic        overrun_next;
  logic        late_next;
  logic [1:0]  retire_wait;

  logic        read_valid;
  logic [10:0] read_addr;
  logic        jd_comb_read;
  logic        jd_corr_read;
  logic        valid_memory;
  logic        valid_dout;
  logic [1:0]  source_memory;
  logic [1:0]  source_dout;
  logic        rvalid_q;
  logic [63:0] rdata_q;

  logic        comb_men;
  logic        comb_wen;
  logic [8:0]  comb_sram_addr;
  logic [63:0] comb_sram_dout;
  logic [63:0] comb_dout_q;
  logic        corr_men;
  logic [8:0]  corr_sram_addr;
  logic [31:0] corr_sram_dout;
  logic [31:0] corr_dout_q;

  // Apply done, start, strobe, completion and DRX entry in that order
  always_comb begin
    set_state_next = set_state;
    set_slot_next = set_slot;
    strobe_passed_next = strobe_passed;
    overrun_next = 1'b0;
    late_next = 1'b0;

    // Retire the presented set
    if (jd_matrix_done && set_state == SET_PRESENTED) begin
      set_state_next = SET_EMPTY;
    end

    // Open a set for writing
    if (set_start && set_state_next == SET_EMPTY) begin
      set_state_next = SET_WRITING;
      set_slot_next = set_tag;
      strobe_passed_next = 1'b0;
    end

    // Apply the registered strobe
    if (strobe && present_enable) begin
      if (set_state_next == SET_COMPLETE && set_slot == slot_index) begin
        set_state_next = SET_PRESENTED;
      end else begin
        overrun_next = 1'b1;
        strobe_passed_next = 1'b1;
        if (set_state_next == SET_COMPLETE) begin
          set_state_next = SET_EMPTY;
        end
      end
    end

    // Complete or discard the written set
    // Strobes are not applied during warm-up, so the warm-up set is never late.
    if (set_done && set_state_next == SET_WRITING) begin
      if (strobe_passed_next) begin
        set_state_next = SET_EMPTY;
        late_next = 1'b1;
      end else begin
        set_state_next = SET_COMPLETE;
        // The warm-up set is due at the first strobe after it completes, so it takes the index that follows this edge.
        if (set_warmup_q) begin
          set_slot_next = slot_index + {3'b000, strobe};
        end
      end
    end

    // Drop everything at DRX entry
    if (drx_entry) begin
      set_state_next = SET_EMPTY;
    end
  end

  assign ready_next = set_state_next == SET_PRESENTED;

  // Register the set state and its outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state <= SET_EMPTY;
      set_slot <= 4'd0;
      set_warmup_q <= 1'b0;
      strobe_passed <= 1'b0;
      ready_q <= 1'b0;
      presented <= 1'b0;
      set_overrun <= 1'b0;
      set_late <= 1'b0;
    end else begin
      set_state <= set_state_next;
      set_slot <= set_slot_next;
      strobe_passed <= strobe_passed_next;
      ready_q <= ready_next;
      presented <= ready_next && !ready_q;
      set_overrun <= overrun_next;
      set_late <= late_next;
      if (set_start) begin
        set_warmup_q <= set_warmup;
      end
    end
  end

  // Hold matrix writes off while a read accepted with done is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_wait <= 2'd0;
    end else if (ready_q && !ready_next) begin
      retire_wait <= 2'd3;
    end else if (retire_wait != 2'd0) begin
      retire_wait <= retire_wait - 2'd1;
    end
  end

  assign memories_free = set_state == SET_EMPTY && retire_wait == 2'd0;
  assign set_complete = set_state == SET_COMPLETE;
  assign jd_ready = ready_q;
  assign jd_matrix_ready = ready_q;

  // Accept reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= jd_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= jd_addr;
  end

  assign jd_comb_read = read_valid && read_addr[10:9] == SOURCE_COMB;
  assign jd_corr_read = read_valid && read_addr[10:9] == SOURCE_CORR;

  // Give the port to an accepted read, else to matrix preparation
  assign comb_men = (jd_comb_read || comb_en) && !scan_mode;
  assign comb_wen = comb_write && !jd_comb_read;
  assign comb_sram_addr = jd_comb_read ? read_addr[8:0] : comb_addr;

  assign corr_men = (jd_corr_read || corr_en) && !scan_mode;
  assign corr_sram_addr = jd_corr_read ? read_addr[8:0] : corr_addr;

  che_sram_512x64 u_comb_mem (
    .clk  (clk),
    .men  (comb_men),
    .wen  (comb_wen),
    .ren  (!comb_wen),
    .addr (comb_sram_addr),
    .din  (comb_wdata),
    .dout (comb_sram_dout)
  );

  che_sram_512x32 u_corr_mem (
    .clk  (clk),
    .men  (corr_men),
    .wen  (!jd_corr_read),
    .ren  (jd_corr_read),
    .addr (corr_sram_addr),
    .din  (corr_wdata),
    .dout (corr_sram_dout)
  );

  // Register the memory outputs at their pins
  always_ff @(posedge clk) begin
    comb_dout_q <= comb_sram_dout;
    corr_dout_q <= corr_sram_dout;
  end

  assign comb_dout = comb_dout_q;

  // Track each read to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_memory <= 1'b0;
      valid_dout <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      valid_memory <= read_valid;
      valid_dout <= valid_memory;
      rvalid_q <= valid_dout;
    end
  end

  always_ff @(posedge clk) begin
    source_memory <= read_addr[10:9];
    source_dout <= source_memory;
  end

  // Load the output register straight from the data-out registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 64'd0;
    end else if (valid_dout) begin
      case (source_dout)
        SOURCE_COMB: rdata_q <= comb_dout_q;
        SOURCE_CORR: rdata_q <= {32'd0, corr_dout_q};
        default:     rdata_q <= 64'd0;
      endcase
    end
  end

  assign jd_rdata = rdata_q;
  assign jd_rvalid = rvalid_q;

  // Check the port sharing
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !set_start || memories_free);
  assert property (@(posedge clk) disable iff (!rst_n) !(jd_comb_read && comb_en));
  assert property (@(posedge clk) disable iff (!rst_n) !(jd_corr_read && corr_en));
  /* verilator lint_on SYNCASYNCNET */

endmodule
