// Rouen-CHE top

module rouen_che #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        slot_strobe,
  input  logic [10:0] jd_addr,
  input  logic        jd_valid,
  input  logic        jd_matrix_done,
  output logic        jd_ready,
  output logic [63:0] jd_rdata,
  output logic        jd_rvalid,
  output logic        jd_matrix_ready,
  output logic [15:0] tc_value,
  output logic        tc_valid,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The scan chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NQUAD = LANES / 4;
  localparam int NSTALL = NQUAD + 2;

  logic               rst_core_sync_n;
  logic               rst_reg_sync_n;
  logic               clk_engine;

  logic               strobe;
  logic               window_armed;
  logic [1:0]         armed_index;
  logic               window_done;
  logic [1:0]         done_index;
  logic [3:0]         buffer_full;
  logic               window_dropped;
  logic               wr_req;
  logic               wr_bank;
  logic [8:0]         wr_addr;
  logic [63:0]        wr_data;

  logic               smp_rd_en;
  logic               smp_rd_bank;
  logic [8:0]         smp_rd_addr;
  logic               smp_rd_en_next;
  logic               smp_rd_bank_next;
  logic [NSTALL-1:0]  stall;
  logic [63:0]        smp_dout0;
  logic [63:0]        smp_dout1;

  logic               ir_we;
  logic [8:0]         ir_addr;
  logic [63:0]        ir_wdata0;
  logic [63:0]        ir_wdata1;
  logic [63:0]        ir_sram_dout0;
  logic [63:0]        ir_sram_dout1;
  logic [63:0]        ir_dout0_q;
  logic [63:0]        ir_dout1_q;
  logic               ir_men0;
  logic               ir_men1;
  logic [8:0]         ir_sram_addr;

  logic               trk_rd_en;
  logic               trk_rd_bank;
  logic [8:0]         trk_rd_addr;
  logic               trk_done;
  logic [15:0]        trk_correction;
  logic               trk_phase;
  logic [6:0]         trk_tap;

  logic               mtx_rd_en;
  logic               mtx_rd_bank;
  logic [8:0]         mtx_rd_addr;
  logic               comb_en;
  logic               comb_write;
  logic [8:0]         comb_addr;
  logic [63:0]        comb_wdata;
  logic [63:0]        comb_dout;
  logic               corr_en;
  logic [8:0]         corr_addr;
  logic [31:0]        corr_wdata;
  logic               mtx_done;

  logic               memories_free;
  logic               set_complete;
  logic               presented;
  logic               set_overrun;
  logic               set_late;

  logic               acc_en;
  logic               acc_write;
  logic [15:0]        acc_addr;
  logic [31:0]        acc_wdata;
  logic [31:0]        acc_rdata;

  logic [9:0]         window_offset;
  logic [3:0]         cr_shift;
  logic [4:0]         block_shift;
  logic [3:0]         codes_minus_1;
  logic [7:0]         track_target;
  logic [3:0]         track_shift;
  logic [255:0]       midamble;
  logic [511:0]       codes;
  logic [111:0]       wstart;
  logic               drx_request;

  logic               drx_taken;
  logic               drx_entry;
  logic               capture_on;
  logic               buffers_clear;
  logic [1:0]         clear_ptr;
  logic               buffer_release;
  logic [1:0]         release_index;
  logic               engine_on;
  logic               cor_start;
  logic [1:0]         cor_buffer;
  logic               cor_done;
  logic               trk_start;
  logic               mtx_start;
  logic [1:0]         mtx_region;
  logic               set_start;
  logic [3:0]         set_tag;
  logic               set_warmup;
  logic               present_enable;
  logic [3:0]         slot_index;
  logic [2:0]         state;

  // Synchronize the resets
  che_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  che_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_reg_sync_n)
  );

  // Gate the engine clock
  che_clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (engine_on),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  // Capture windows
  che_capture u_capture (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .slot_strobe    (slot_strobe),
    .capture_on     (capture_on),
    .window_offset  (window_offset),
    .buffers_clear  (buffers_clear),
    .clear_ptr      (clear_ptr),
    .buffer_release (buffer_release),
    .release_index  (release_index),
    .strobe         (strobe),
    .window_armed   (window_armed),
    .armed_index    (armed_index),
    .window_done    (window_done),
    .done_index     (done_index),
    .buffer_full    (buffer_full),
    .window_dropped (window_dropped),
    .wr_req         (wr_req),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // Store samples
  che_sample_mem #(
    .NSTALL (NSTALL)
  ) u_sample_mem (
    .clk          (clk_core),
    .clk_engine   (clk_engine),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .wr_req       (wr_req),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (smp_rd_en),
    .rd_bank      (smp_rd_bank),
    .rd_addr      (smp_rd_addr),
    .rd_en_next   (smp_rd_en_next),
    .rd_bank_next (smp_rd_bank_next),
    .stall        (stall),
    .dout0        (smp_dout0),
    .dout1        (smp_dout1)
  );

  // Correlate windows into impulse responses
  che_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk          (clk_engine),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .start        (cor_start),
    .buffer       (cor_buffer),
    .midamble     (midamble),
    .stall        (stall),
    .dout0        (smp_dout0),
    .dout1        (smp_dout1),
    .rd_en        (smp_rd_en),
    .rd_bank      (smp_rd_bank),
    .rd_addr      (smp_rd_addr),
    .rd_en_next   (smp_rd_en_next),
    .rd_bank_next (smp_rd_bank_next),
    .ir_we        (ir_we),
    .ir_addr      (ir_addr),
    .ir_wdata0    (ir_wdata0),
    .ir_wdata1    (ir_wdata1),
    .done         (cor_done)
  );

  // Share the impulse-response banks
  // Correlator, tracker and matrix preparation run one after another, so their requests are ORed.
  assign ir_men0 = (ir_we || (trk_rd_en && !trk_rd_bank) || (mtx_rd_en && !mtx_rd_bank)) && !scan_mode;
  assign ir_men1 = (ir_we || (trk_rd_en && trk_rd_bank) || (mtx_rd_en && mtx_rd_bank)) && !scan_mode;
  assign ir_sram_addr = ir_we ? ir_addr : trk_rd_en ? trk_rd_addr : mtx_rd_addr;

  che_sram_512x64 u_ir_bank0 (
    .clk  (clk_engine),
    .men  (ir_men0),
    .wen  (ir_we),
    .ren  (!ir_we),
    .addr (ir_sram_addr),
    .din  (ir_wdata0),
    .dout (ir_sram_dout0)
  );

  che_sram_512x64 u_ir_bank1 (
    .clk  (clk_engine),
    .men  (ir_men1),
    .wen  (ir_we),
    .ren  (!ir_we),
    .addr (ir_sram_addr),
    .din  (ir_wdata1),
    .dout (ir_sram_dout1)
  );

  // Register the bank outputs at their pins
  always_ff @(posedge clk_engine) begin
    ir_dout0_q <= ir_sram_dout0;
    ir_dout1_q <= ir_sram_dout1;
  end

  // Track the timing
  che_tracker u_tracker (
    .clk        (clk_engine),
    .rst_n      (rst_core_sync_n),
    .start      (trk_start),
    .target     (track_target),
    .shift      (track_shift),
    .rd_en      (trk_rd_en),
    .rd_bank    (trk_rd_bank),
    .rd_addr    (trk_rd_addr),
    .ir_dout0   (ir_dout0_q),
    .ir_dout1   (ir_dout1_q),
    .done       (trk_done),
    .correction (trk_correction),
    .phase      (trk_phase),
    .tap        (trk_tap)
  );

  // Prepare the matrix set
  che_matrix u_matrix (
    .clk           (clk_engine),
    .rst_n         (rst_core_sync_n),
    .start         (mtx_start),
    .region        (mtx_region),
    .phase         (trk_phase),
    .tap           (trk_tap),
    .codes_minus_1 (codes_minus_1),
    .cr_shift      (cr_shift),
    .block_shift   (block_shift),
    .codes         (codes),
    .wstart        (wstart),
    .rd_en         (mtx_rd_en),
    .rd_bank       (mtx_rd_bank),
    .rd_addr       (mtx_rd_addr),
    .ir_dout0      (ir_dout0_q),
    .ir_dout1      (ir_dout1_q),
    .comb_en       (comb_en),
    .comb_write    (comb_write),
    .comb_addr     (comb_addr),
    .comb_wdata    (comb_wdata),
    .comb_dout     (comb_dout),
    .corr_en       (corr_en),
    .corr_addr     (corr_addr),
    .corr_wdata    (corr_wdata),
    .done          (mtx_done)
  );

  // Serve joint detection
  che_jd_port u_jd_port (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_mode       (scan_mode),
    .jd_addr         (jd_addr),
    .jd_valid        (jd_valid),
    .jd_matrix_done  (jd_matrix_done),
    .jd_ready        (jd_ready),
    .jd_rdata        (jd_rdata),
    .jd_rvalid       (jd_rvalid),
    .jd_matrix_ready (jd_matrix_ready),
    .comb_en         (comb_en),
    .comb_write      (comb_write),
    .comb_addr       (comb_addr),
    .comb_wdata      (comb_wdata),
    .comb_dout       (comb_dout),
    .corr_en         (corr_en),
    .corr_addr       (corr_addr),
    .corr_wdata      (corr_wdata),
    .strobe          (strobe),
    .present_enable  (present_enable),
    .slot_index      (slot_index),
    .set_start       (set_start),
    .set_tag         (set_tag),
    .set_warmup      (set_warmup),
    .set_done        (mtx_done),
    .drx_entry       (drx_entry),
    .memories_free   (memories_free),
    .set_complete    (set_complete),
    .presented       (presented),
    .set_overrun     (set_overrun),
    .set_late        (set_late)
  );

  // Cross the register port
  che_reg_cdc u_reg_cdc (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_sync_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .acc_en     (acc_en),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  // Hold the registers and tables
  che_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .acc_en         (acc_en),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .window_offset  (window_offset),
    .cr_shift       (cr_shift),
    .block_shift    (block_shift),
    .codes_minus_1  (codes_minus_1),
    .track_target   (track_target),
    .track_shift    (track_shift),
    .midamble       (midamble),
    .codes          (codes),
    .wstart         (wstart),
    .drx_request    (drx_request),
    .drx_taken      (drx_taken),
    .state          (state),
    .set_complete   (set_complete),
    .matrix_ready   (jd_matrix_ready),
    .slot_index     (slot_index),
    .buffer_full    (buffer_full),
    .tc_value       (tc_value),
    .window_dropped (window_dropped),
    .set_overrun    (set_overrun),
    .set_late       (set_late)
  );

  // Sequence the engine
  che_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .drx_request    (drx_request),
    .drx_taken      (drx_taken),
    .drx_entry      (drx_entry),
    .capture_on     (capture_on),
    .buffers_clear  (buffers_clear),
    .clear_ptr      (clear_ptr),
    .buffer_release (buffer_release),
    .release_index  (release_index),
    .strobe         (strobe),
    .window_armed   (window_armed),
    .armed_index    (armed_index),
    .window_done    (window_done),
    .done_index     (done_index),
    .buffer_full    (buffer_full),
    .engine_on      (engine_on),
    .cor_start      (cor_start),
    .cor_buffer     (cor_buffer),
    .cor_done       (cor_done),
    .trk_start      (trk_start),
    .trk_done       (trk_done),
    .trk_correction (trk_correction),
    .mtx_start      (mtx_start),
    .mtx_region     (mtx_region),
    .mtx_done       (mtx_done),
    .set_start      (set_start),
    .set_tag        (set_tag),
    .set_warmup     (set_warmup),
    .memories_free  (memories_free),
    .set_complete   (set_complete),
    .presented      (presented),
    .present_enable (present_enable),
    .slot_index     (slot_index),
    .tc_value       (tc_value),
    .tc_valid       (tc_valid),
    .state          (state)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
