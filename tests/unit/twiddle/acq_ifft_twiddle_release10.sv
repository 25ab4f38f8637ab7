// Release 1.0 twiddle multiplier (rtl/acq_ifft_twiddle.sv at c8c2ae4), kept as the reference of the twiddle bench.
module acq_ifft_twiddle_release10 #(
  parameter int GROUP_BITS = 10,  // log2 of the group size of the stage pair
  parameter int START = 0         // count loaded with the first element of a frame
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int OFFSET_BITS = GROUP_BITS - 2;

  logic [GROUP_BITS-1:0]  count;      // position CORDIC_LATENCY + 1 cycles ahead of the data
  logic [OFFSET_BITS-1:0] offset;
  logic [GROUP_BITS-1:0]  step;
  logic [13:0]            angle;
  logic signed [9:0]      cosine;
  logic signed [9:0]      sine;
  logic signed [8:0]      re_low;
  logic signed [8:0]      im_low;
  logic [15:0]            re_high_cos;   // products of the high bytes, modulo 2^16
  logic [15:0]            im_high_sin;
  logic [15:0]            re_high_sin;
  logic [15:0]            im_high_cos;
  logic signed [17:0]     re_low_cos;    // products of the unsigned low bytes
  logic signed [17:0]     im_low_sin;
  logic signed [17:0]     re_low_sin;
  logic signed [17:0]     im_low_cos;
  logic signed [18:0]     low_re;
  logic signed [18:0]     low_im;

  // POSITION COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= GROUP_BITS'(START);
    end else begin
      count <= count + 1'b1;
    end
  end

  // ANGLE
  assign offset = count[OFFSET_BITS-1:0];

  always_comb begin
    case ({count[GROUP_BITS-2], count[GROUP_BITS-1]})
      2'd0: step = '0;
      2'd1: step = GROUP_BITS'(offset);
      2'd2: step = GROUP_BITS'({offset, 1'b0});
      default: step = GROUP_BITS'(offset) + GROUP_BITS'({offset, 1'b0});
    endcase
  end

  always_ff @(posedge clk) begin
    angle <= 14'({step, {(14 - GROUP_BITS){1'b0}}});
  end

  acq_cordic u_cordic (
    .clk   (clk),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  // PARTIAL PRODUCTS
  // Each product is split at the low byte of the data, so that neither
  // pipeline stage holds a whole multiplier. The high-byte products are kept
  // modulo 2^16 because the result fits in 16 bits.
  assign re_low = $signed({1'b0, in_re[7:0]});
  assign im_low = $signed({1'b0, in_im[7:0]});

  always_ff @(posedge clk) begin
    re_high_cos <= 16'($signed(in_re[15:8]) * cosine);
    im_high_sin <= 16'($signed(in_im[15:8]) * sine);
    re_high_sin <= 16'($signed(in_re[15:8]) * sine);
    im_high_cos <= 16'($signed(in_im[15:8]) * cosine);
    re_low_cos <= 18'(re_low * cosine);
    im_low_sin <= 18'(im_low * sine);
    re_low_sin <= 18'(re_low * sine);
    im_low_cos <= 18'(im_low * cosine);
  end

  // SUMS
  // (high * 256 + low) >>> 8 equals high + (low >>> 8) exactly.
  assign low_re = 19'(re_low_cos) - 19'(im_low_sin);
  assign low_im = 19'(re_low_sin) + 19'(im_low_cos);

  always_ff @(posedge clk) begin
    out_re <= re_high_cos - im_high_sin + 16'(low_re >>> 8);
    out_im <= re_high_sin + im_high_cos + 16'(low_im >>> 8);
  end

endmodule
