// Rouen-CHE sequencer

module che_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drx_request,
  output logic        drx_taken,
  output logic        drx_entry,
  output logic        capture_on,
  output logic        buffers_clear,
  output logic [1:0]  clear_ptr,
  output logic        buffer_release,
  output logic [1:0]  release_index,
  input  logic        strobe,
  input  logic        window_armed,
  input  logic [1:0]  armed_index,
  input  logic        window_done,
  input  logic [1:0]  done_index,
  input  logic [3:0]  buffer_full,
  output logic        engine_on,
  output logic        cor_start,
  output logic [1:0]  cor_buffer,
  input  logic        cor_done,
  output logic        trk_start,
  input  logic        trk_done,
  input  logic [15:0] trk_correction,
  output logic        mtx_start,
  output logic [1:0]  mtx_region,
  input  logic        mtx_done,
  output logic        set_start,
  output logic [3:0]  set_tag,
  output logic        set_warmup,
  input  logic        memories_free,
  input  logic        set_complete,
  input  logic        presented,
  output logic        present_enable,
  output logic [3:0]  slot_index,
  output logic [15:0] tc_value,
  output logic        tc_valid,
  output logic [2:0]  state
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRX  = 3'd1;
  localparam logic [2:0] STATE_WAKE = 3'd2;
  localparam logic [2:0] STATE_WARM = 3'd3;
  localparam logic [2:0] STATE_LIVE = 3'd4;

  localparam logic [3:0] WAKE_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_CORRELATE,
    STEP_TRACK,
    STEP_MATRIX_WAIT,
    STEP_MATRIX
  } step_t;

  logic [2:0]       state_q;
  step_t            step;
  logic [3:0]       wake_count;
  logic [1:0]       current;
  logic [1:0]       next_buffer;
  logic [3:0]       slot_q;
  logic [3:0][3:0]  buffer_tag;
  logic [3:0]       strobe_passed;
  logic             engine_idle;
  logic             drx_take;
  logic             live_entry;
  logic             fourth_window;
  logic             window_ready;
  logic [1:0]       window_buffer;
  logic             skip_matrix;

  // Take a DRX request
  assign engine_idle = step == STEP_IDLE || step == STEP_MATRIX_WAIT;
  assign drx_take = drx_request && (state_q == STATE_IDLE || state_q == STATE_DRX || (state_q == STATE_LIVE && engine_idle));
  assign drx_taken = drx_take;
  assign drx_entry = drx_take;

  // Enter live operation at the first strobe after the warm-up set
  assign live_entry = strobe && state_q == STATE_WARM && set_complete;
  assign present_enable = state_q == STATE_LIVE || (state_q == STATE_WARM && set_complete);

  // Clear the buffers at DRX entry and live entry
  // Live entry drops the windows armed during warm-up and restarts capture at the buffer read next.
  assign buffers_clear = drx_take || live_entry;
  assign clear_ptr = drx_take ? 2'd0 : next_buffer;
  assign capture_on = state_q != STATE_IDLE;

  // Wake up when the fourth window is written
  assign fourth_window = window_done && (buffer_full | (4'b0001 << done_index)) == 4'b1111;

  // Find the oldest full buffer, in fill order from the one read next
  always_comb begin
    window_ready = 1'b0;
    window_buffer = next_buffer;
    for (int k = 3; k >= 0; k--) begin
      if (buffer_full[next_buffer + 2'(k)]) begin
        window_ready = 1'b1;
        window_buffer = next_buffer + 2'(k);
      end
    end
  end

  // Skip the matrix phase once the set's strobe has passed
  assign skip_matrix = state_q == STATE_LIVE && strobe_passed[current];

  // Step through the states and the engine phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      step <= STEP_IDLE;
      wake_count <= 4'd0;
      current <= 2'd0;
      next_buffer <= 2'd0;
      slot_q <= 4'd0;
      buffer_tag <= '0;
      strobe_passed <= 4'b0000;
      engine_on <= 1'b0;
      cor_start <= 1'b0;
      cor_buffer <= 2'd0;
      trk_start <= 1'b0;
      mtx_start <= 1'b0;
      mtx_region <= 2'd0;
      set_start <= 1'b0;
      set_tag <= 4'd0;
      set_warmup <= 1'b0;
      buffer_release <= 1'b0;
      release_index <= 2'd0;
      tc_value <= 16'd0;
      tc_valid <= 1'b0;
    end else begin
      cor_start <= 1'b0;
      trk_start <= 1'b0;
      mtx_start <= 1'b0;
      set_start <= 1'b0;
      buffer_release <= 1'b0;
      tc_valid <= 1'b0;

      // Count slots
      if (strobe && state_q != STATE_IDLE) begin
        slot_q <= slot_q + 4'd1;
      end

      // Tag each armed window with its slot
      // A flag rather than the 4-bit tag tells that the set's strobe has passed, because a window can wait more than 16 slots.
      if (strobe) begin
        strobe_passed <= 4'b1111;
      end
      if (window_armed) begin
        buffer_tag[armed_index] <= slot_q + 4'd1;
        strobe_passed[armed_index] <= 1'b0;
      end

      // Release a correlated buffer
      if (step == STEP_CORRELATE && cor_done) begin
        buffer_release <= 1'b1;
        release_index <= current;
      end

      // Publish the timing correction
      if (step == STEP_TRACK && trk_done) begin
        tc_value <= trk_correction;
        tc_valid <= 1'b1;
      end

      if (drx_take) begin
        state_q <= STATE_DRX;
        step <= STEP_IDLE;
        next_buffer <= 2'd0;
        engine_on <= 1'b0;
      end else begin
        case (state_q)
          STATE_DRX: begin
            if (fourth_window) begin
              state_q <= STATE_WAKE;
              wake_count <= WAKE_CYCLES;
              engine_on <= 1'b1;
            end
          end

          STATE_WAKE: begin
            if (wake_count == 4'd0) begin
              state_q <= STATE_WARM;
              step <= STEP_CORRELATE;
              cor_start <= 1'b1;
              cor_buffer <= 2'd0;
              current <= 2'd0;
              next_buffer <= 2'd1;
            end else begin
              wake_count <= wake_count - 4'd1;
            end
          end

          STATE_WARM: begin
            if (live_entry) begin
              state_q <= STATE_LIVE;
            end
          end

          default: begin
          end
        endcase

        // Run the engine in warm-up and live operation
        case (step)
          STEP_IDLE: begin
            if (state_q == STATE_LIVE && window_ready) begin
              step <= STEP_CORRELATE;
              cor_start <= 1'b1;
              cor_buffer <= window_buffer;
              current <= window_buffer;
              next_buffer <= window_buffer + 2'd1;
            end
          end

          STEP_CORRELATE: begin
            if (cor_done) begin
              if (state_q == STATE_WARM && current != 2'd3) begin
                cor_start <= 1'b1;
                cor_buffer <= current + 2'd1;
                current <= current + 2'd1;
                next_buffer <= current + 2'd2;
              end else begin
                step <= STEP_TRACK;
                trk_start <= 1'b1;
              end
            end
          end

          STEP_TRACK: begin
            if (trk_done) begin
              step <= STEP_MATRIX_WAIT;
            end
          end

          // A strobe in this cycle would meet the set as it opens, so the start waits and the skip test decides.
          STEP_MATRIX_WAIT: begin
            if (skip_matrix) begin
              step <= STEP_IDLE;
            end else if (memories_free && !strobe) begin
              step <= STEP_MATRIX;
              mtx_start <= 1'b1;
              mtx_region <= current;
              set_start <= 1'b1;
              set_tag <= buffer_tag[current];
              set_warmup <= state_q == STATE_WARM;
            end
          end

          default: begin
            if (mtx_done) begin
              step <= STEP_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign slot_index = slot_q;
  assign state = state_q;

  // Check that sets are presented only in live operation
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !presented || state_q == STATE_LIVE);
  /* verilator lint_on SYNCASYNCNET */

endmodule
