// Rouen-CHE buffer search proof

module che_search_check (
  input logic       clk,
  input logic       rst_n,
  input logic       smp_valid,
  input logic       slot_strobe,
  input logic [9:0] window_offset,
  input logic       drx_request,
  input logic       cor_done,
  input logic       trk_done,
  input logic       mtx_done,
  input logic       jd_matrix_done
);

  logic       strobe;
  logic       window_armed;
  logic [1:0] armed_index;
  logic       window_done;
  logic [1:0] done_index;
  logic [3:0] buffer_full;
  logic       capture_on;
  logic       buffers_clear;
  logic [1:0] clear_ptr;
  logic       buffer_release;
  logic [1:0] release_index;
  logic       drx_entry;
  logic       set_start;
  logic [3:0] set_tag;
  logic       set_warmup;
  logic       present_enable;
  logic [3:0] slot_index;
  logic       memories_free;
  logic       set_complete;
  logic       presented;

  // Capture with free sample and strobe inputs
  che_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (64'd0),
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
    .window_dropped (),
    .wr_req         (),
    .wr_bank        (),
    .wr_addr        (),
    .wr_data        ()
  );

  // Sequence with the engine's answers left free
  che_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .drx_request    (drx_request),
    .drx_taken      (),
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
    .engine_on      (),
    .cor_start      (),
    .cor_buffer     (),
    .cor_done       (cor_done),
    .trk_start      (),
    .trk_done       (trk_done),
    .trk_correction (16'd0),
    .mtx_start      (),
    .mtx_region     (),
    .mtx_done       (mtx_done),
    .set_start      (set_start),
    .set_tag        (set_tag),
    .set_warmup     (set_warmup),
    .memories_free  (memories_free),
    .set_complete   (set_complete),
    .presented      (presented),
    .present_enable (present_enable),
    .slot_index     (slot_index),
    .tc_value       (),
    .tc_valid       (),
    .state          ()
  );

  // Hold the matrix sets as the JD port does, with JD reads left out
  // The proof cuts the SRAM wrappers out, so their outputs are free.
  che_jd_port u_jd_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .jd_addr         (11'd0),
    .jd_valid        (1'b0),
    .jd_matrix_done  (jd_matrix_done),
    .jd_ready        (),
    .jd_rdata        (),
    .jd_rvalid       (),
    .jd_matrix_ready (),
    .comb_en         (1'b0),
    .comb_write      (1'b0),
    .comb_addr       (9'd0),
    .comb_wdata      (64'd0),
    .comb_dout       (),
    .corr_en         (1'b0),
    .corr_addr       (9'd0),
    .corr_wdata      (32'd0),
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
    .set_overrun     (),
    .set_late        ()
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

endmodule

// Check the search order in the sequencer
bind che_sequencer che_search_order u_search_order (
  .rst_n       (rst_n),
  .state_q     (state_q),
  .step        (step),
  .next_buffer (next_buffer),
  .buffer_full (buffer_full)
);
