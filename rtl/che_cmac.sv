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

  // Product stage
  logic               product_valid;
  logic               product_first;
  logic               product_conj;
  logic signed [27:0] re_re;
  logic signed [27:0] im_im;
  logic signed [27:0] re_im;
  logic signed [27:0] im_re;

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

  // A whole 16 x 12 product fits one stage at the slow corner (about 4.2 ns),
  // so the partial products are not split across stages.
  always_ff @(posedge clk) begin
    re_re <= $signed(a_re) * $signed(b_re);
    im_im <= $signed(a_im) * $signed(b_im);
    re_im <= $signed(a_re) * $signed(b_im);
    im_re <= $signed(a_im) * $signed(b_re);
  end

  // Sum stage
  logic               sum_valid;
  logic               sum_first;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
    end
  end

  // Conjugating a flips the sign of both products that hold a_im
  always_ff @(posedge clk) begin
    if (product_conj) begin
      sum_re <= 29'(re_re) + 29'(im_im);
      sum_im <= 29'(re_im) - 29'(im_re);
    end else begin
      sum_re <= 29'(re_re) - 29'(im_im);
      sum_im <= 29'(re_im) + 29'(im_re);
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        acc_re <= 32'(sum_re);
        acc_im <= 32'(sum_im);
      end else begin
        acc_re <= acc_re + 32'(sum_re);
        acc_im <= acc_im + 32'(sum_im);
      end
    end
  end

endmodule
