// Complex multiply-accumulate

module che_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic        conj,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [11:0] b_re,
  input  logic [11:0] b_im,
  output logic [31:0] acc_re,
  output logic [31:0] acc_im
);

  // Multiply in quarters, split at bit 8 of a and bit 6 of b
  // A whole 16 x 12 product does not fit one stage at the slow corner. The
  // upper parts carry the signs and the lower parts are unsigned.
  typedef struct packed {
    logic signed [13:0] upper_upper;
    logic signed [13:0] upper_lower;
    logic signed [13:0] lower_upper;
    logic [13:0]        lower_lower;
  } quarters_t;

  function automatic quarters_t multiply(input logic [15:0] a, input logic [11:0] b, input logic complement);
    quarters_t product;
    product.upper_upper = $signed(a[15:8]) * $signed(b[11:6]);
    product.upper_lower = $signed(a[15:8]) * $signed({1'b0, b[5:0]});
    product.lower_upper = $signed({1'b0, a[7:0]}) * $signed(b[11:6]);
    product.lower_lower = a[7:0] * b[5:0];
    return product ^ {$bits(quarters_t){complement}};
  endfunction

  // Product stage
  logic      product_valid;
  logic      product_first;
  logic      product_conj;
  quarters_t re_re;
  quarters_t im_im;
  quarters_t re_im;
  quarters_t im_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_conj <= 1'b0;
    end else begin
      product_valid <= valid;
      product_first <= first;
      product_conj <= conj;
    end
  end

  // Conjugating a flips the sign of both products that hold a_im. A product
  // that is subtracted is kept complemented, so that the sum stage needs no
  // select in front of its adders.
  always_ff @(posedge clk) begin
    re_re <= multiply(a_re, b_re, 1'b0);
    im_im <= multiply(a_im, b_im, !conj);
    re_im <= multiply(a_re, b_im, 1'b0);
    im_re <= multiply(a_im, b_re, conj);
  end

  // Keep each sum in two slices, split at bit 14
  // No carry runs across the whole width in the sum stage. The accumulator
  // joins the slices, which overlap by the lower slice's three carry bits.
  typedef struct packed {
    logic signed [17:0] upper;
    logic [16:0]        lower;
  } slices_t;

  // Add a product and a product that may be complemented
  // Each complemented quarter falls one short of its negation at its lowest
  // bit. The unsigned lowest quarter also gains 2**14, which makes up for the
  // upper quarter, so the ones at bits 8, 6 and 0 go into free low bits of
  // x's first term.
  function automatic slices_t add_products(input quarters_t x, input quarters_t y, input logic subtract);
    logic [28:0] terms [8];
    slices_t     sum;
    terms[0] = (29'(x.upper_upper) << 14) | {20'd0, subtract, 1'b0, subtract, 5'd0, subtract};
    terms[1] = 29'(x.upper_lower) << 8;
    terms[2] = 29'(x.lower_upper) << 6;
    terms[3] = 29'(x.lower_lower);
    terms[4] = 29'(y.upper_upper) << 14;
    terms[5] = 29'(y.upper_lower) << 8;
    terms[6] = 29'(y.lower_upper) << 6;
    terms[7] = 29'(y.lower_lower);
    sum.upper = 18'sd0;
    sum.lower = 17'd0;
    for (int i = 0; i < 8; i++) begin
      sum.upper += 18'($signed(terms[i][28:14]));
      sum.lower += 17'(terms[i][13:0]);
    end
    return sum;
  endfunction

  // Sum stage
  logic    sum_valid;
  logic    sum_first;
  slices_t sum_re;
  slices_t sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= add_products(re_re, im_im, !product_conj);
    sum_im <= add_products(re_im, im_re, product_conj);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_re <= (sum_first ? 32'd0 : acc_re) + (32'(sum_re.upper) << 14) + 32'(sum_re.lower);
      acc_im <= (sum_first ? 32'd0 : acc_im) + (32'(sum_im.upper) << 14) + 32'(sum_im.lower);
    end
  end

endmodule
