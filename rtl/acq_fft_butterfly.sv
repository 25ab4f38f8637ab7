// Radix-2 DIF butterfly of the forward transform with its own twiddle CORDIC.
module acq_fft_butterfly (
  input  logic              clk,
  input  logic [13:0]       angle,        // six cycles ahead of the inputs
  input  logic signed [6:0] a_re,
  input  logic signed [6:0] a_im,
  input  logic signed [6:0] b_re,
  input  logic signed [6:0] b_im,
  output logic signed [7:0] sum_re,       // four cycles after the inputs
  output logic signed [7:0] sum_im,
  output logic signed [7:0] product_re,
  output logic signed [7:0] product_im
);

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [6:0]  a_re_q;
  logic signed [6:0]  a_im_q;
  logic signed [6:0]  b_re_q;
  logic signed [6:0]  b_im_q;
  logic signed [7:0]  add_re;
  logic signed [7:0]  add_im;
  logic signed [7:0]  diff_re;
  logic signed [7:0]  diff_im;
  logic signed [7:0]  add_re_d;
  logic signed [7:0]  add_im_d;
  logic signed [14:0] high_re_cos;        // upper five bits of the difference times the twiddle
  logic signed [14:0] high_im_sin;
  logic signed [14:0] high_re_sin;
  logic signed [14:0] high_im_cos;
  logic signed [13:0] low_re_cos;         // lower three bits, unsigned, times the twiddle
  logic signed [13:0] low_im_sin;
  logic signed [13:0] low_re_sin;
  logic signed [13:0] low_im_cos;
  logic signed [16:0] full_re;
  logic signed [16:0] full_im;

  // TWIDDLE
  acq_cordic u_cordic (
    .clk   (clk),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    add_re <= 8'(a_re_q) + 8'(b_re_q);
    add_im <= 8'(a_im_q) + 8'(b_im_q);
    diff_re <= 8'(a_re_q) - 8'(b_re_q);
    diff_im <= 8'(a_im_q) - 8'(b_im_q);
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    add_re_d <= add_re;
    add_im_d <= add_im;
    high_re_cos <= $signed(diff_re[7:3]) * cosine;
    high_im_sin <= $signed(diff_im[7:3]) * sine;
    high_re_sin <= $signed(diff_re[7:3]) * sine;
    high_im_cos <= $signed(diff_im[7:3]) * cosine;
    low_re_cos <= $signed({1'b0, diff_re[2:0]}) * cosine;
    low_im_sin <= $signed({1'b0, diff_im[2:0]}) * sine;
    low_re_sin <= $signed({1'b0, diff_re[2:0]}) * sine;
    low_im_cos <= $signed({1'b0, diff_im[2:0]}) * cosine;
  end

  // PRODUCT SUMS, ROUNDED TO NEAREST
  assign full_re = (17'(high_re_cos) <<< 3) + 17'(low_re_cos) - (17'(high_im_sin) <<< 3) - 17'(low_im_sin) + 17'sd128;
  assign full_im = (17'(high_re_sin) <<< 3) + 17'(low_re_sin) + (17'(high_im_cos) <<< 3) + 17'(low_im_cos) + 17'sd128;

  always_ff @(posedge clk) begin
    sum_re <= add_re_d;
    sum_im <= add_im_d;
    product_re <= 8'(full_re >>> 8);
    product_im <= 8'(full_im >>> 8);
  end

endmodule
