// Twiddle multiplier between two stage pairs of the inverse pipeline.
module acq_ifft_twiddle #(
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

  logic [GROUP_BITS-1:0]  count;      // position nine cycles ahead of the data
  logic [OFFSET_BITS-1:0] offset;
  logic [GROUP_BITS-1:0]  step;
  logic [13:0]            angle;
  logic signed [9:0]      cosine;
  logic signed [9:0]      sine;
  logic signed [25:0]     re_cos;
  logic signed [25:0]     im_sin;
  logic signed [25:0]     re_sin;
  logic signed [25:0]     im_cos;
  logic signed [26:0]     product_re;
  logic signed [26:0]     product_im;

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

  // PRODUCTS
  always_ff @(posedge clk) begin
    re_cos <= $signed(in_re) * cosine;
    im_sin <= $signed(in_im) * sine;
    re_sin <= $signed(in_re) * sine;
    im_cos <= $signed(in_im) * cosine;
  end

  // SUMS
  assign product_re = 27'(re_cos) - 27'(im_sin);
  assign product_im = 27'(re_sin) + 27'(im_cos);

  always_ff @(posedge clk) begin
    out_re <= product_re[23:8];
    out_im <= product_im[23:8];
  end

endmodule
