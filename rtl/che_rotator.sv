// Rouen-CHE code rotator

module che_rotator #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic [255:0]         midamble,
  output logic [2*LANES-1:0]   code_next
);

  // Stage s sits at bits 2s+1:2s
  logic [255:0] ring_q;
  logic [255:0] start_state;
  logic [255:0] ring_next;

  // Start stage s with chip (128 - s) mod 128
  for (genvar stage = 0; stage < 128; stage++) begin : g_stage
    assign start_state[2*stage +: 2] = midamble[2*((128-stage)%128) +: 2];
  end

  // Rotate by one stage, stage 127 wrapping to stage 0
  assign ring_next = load ? start_state : {ring_q[253:0], ring_q[255:254]};

  always_ff @(posedge clk) begin
    ring_q <= ring_next;
  end

  // Lane l keeps its own copy of stage l, loaded with what stage l takes next.
  assign code_next = ring_next[2*LANES-1:0];

endmodule
