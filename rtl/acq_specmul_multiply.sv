// Two-stage complex multiply of a band bin by a code element.
module acq_specmul_multiply (
  input  logic              clk,
  input  logic signed [7:0] band_re,
  input  logic signed [7:0] band_im,
  input  logic signed [7:0] code_re,
  input  logic signed [7:0] code_im,
  output logic [15:0]       product_re,
  output logic [15:0]       product_im);

  logic signed [11:0] rr_low;
  logic signed [11:0] rr_high;
  logic signed [11:0] ii_low;
  logic signed [11:0] ii_high;
  logic signed [11:0] ri_low;
  logic signed [11:0] ri_high;
  logic signed [11:0] ir_low;
  logic signed [11:0] ir_high;

  // PARTIAL PRODUCTS
  // Each code component is split into an unsigned low nibble and a signed high nibble.
  always_ff @(posedge clk) begin
    rr_low <= band_re * $signed({1'b0, code_re[3:0]});
    rr_high <= band_re * $signed(code_re[7:4]);
    ii_low <= band_im * $signed({1'b0, code_im[3:0]});
    ii_high <= band_im * $signed(code_im[7:4]);
    ri_low <= band_re * $signed({1'b0, code_im[3:0]});
    ri_high <= band_re * $signed(code_im[7:4]);
    ir_low <= band_im * $signed({1'b0, code_re[3:0]});
    ir_high <= band_im * $signed(code_re[7:4]);
  end

  // SUMS
  always_ff @(posedge clk) begin
    product_re <= 16'((16'(rr_low) + (16'(rr_high) <<< 4)) - (16'(ii_low) + (16'(ii_high) <<< 4)));
    product_im <= 16'((16'(ri_low) + (16'(ri_high) <<< 4)) + (16'(ir_low) + (16'(ir_high) <<< 4)));
  end

endmodule
