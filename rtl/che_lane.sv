// Rouen-CHE correlator lane

module che_lane (
  input  logic         clk_accumulate,
  input  logic         clk_shadow,
  input  logic [63:0]  sample,
  input  logic [1:0]   code_next,
  input  logic         first,
  input  logic         shadow_load,
  input  logic [127:0] shift_in,
  output logic [127:0] shadow
);

  logic         swap_q;
  logic         negate_real_q;
  logic         negate_imag_q;
  logic [127:0] sums;
  logic [127:0] shadow_q;

  // Hold this lane's ring stage decoded, so that the wide fan-out starts at a register here.
  // Multiplying by conj(j**code) swaps I and Q for odd codes and negates as the code asks.
  always_ff @(posedge clk_accumulate) begin
    swap_q <= code_next[0];
    negate_real_q <= code_next[1];
    negate_imag_q <= code_next[1] ^ code_next[0];
  end

  // Accumulate each phase and antenna
  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic [7:0]  sample_real;
      logic [7:0]  sample_imag;
      logic [7:0]  pick_real;
      logic [7:0]  pick_imag;
      logic [15:0] term_real;
      logic [15:0] term_imag;
      logic [15:0] base_real;
      logic [15:0] base_imag;
      logic [15:0] accumulator_real_q;
      logic [15:0] accumulator_imag_q;

      assign sample_real = sample[16*(2*antenna+phase)+8 +: 8];
      assign sample_imag = sample[16*(2*antenna+phase) +: 8];
      assign pick_real = swap_q ? sample_imag : sample_real;
      assign pick_imag = swap_q ? sample_real : sample_imag;

      // Negate as ones' complement plus carry
      assign term_real = {{8{pick_real[7]}}, pick_real} ^ {16{negate_real_q}};
      assign term_imag = {{8{pick_imag[7]}}, pick_imag} ^ {16{negate_imag_q}};

      // Restart on the first word of a pass
      assign base_real = first ? 16'd0 : accumulator_real_q;
      assign base_imag = first ? 16'd0 : accumulator_imag_q;

      always_ff @(posedge clk_accumulate) begin
        accumulator_real_q <= base_real + term_real + 16'(negate_real_q);
        accumulator_imag_q <= base_imag + term_imag + 16'(negate_imag_q);
      end

      assign sums[64*phase+32*antenna+16 +: 16] = accumulator_real_q;
      assign sums[64*phase+32*antenna +: 16] = accumulator_imag_q;
    end
  end

  // The shadows load one cycle after the last word of a pass, then shift towards lane 0.
  always_ff @(posedge clk_shadow) begin
    shadow_q <= shadow_load ? sums : shift_in;
  end

  assign shadow = shadow_q;

endmodule
