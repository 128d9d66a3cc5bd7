// Rouen-CHE buffer search order

module che_search_order (
  input logic       rst_n,
  input logic [2:0] state_q,
  input logic [2:0] step,
  input logic [1:0] next_buffer,
  input logic [3:0] buffer_full
);

  localparam logic [2:0] STATE_LIVE = 3'd4;
  localparam logic [2:0] STEP_IDLE = 3'd0;

  // Require the buffer read next to be full whenever any buffer is
  // The engine takes a window only while it is idle in live operation, so
  // the search then ends at its first step and the later steps decide
  // nothing.
  always_comb begin
    if (rst_n && state_q == STATE_LIVE && step == STEP_IDLE && buffer_full != 4'b0000)
      assert (buffer_full[next_buffer]);
  end

endmodule
