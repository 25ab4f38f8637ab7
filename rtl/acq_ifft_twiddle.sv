// Twiddle multiplier between two stage pairs of the inverse pipeline.
//
// The twiddle of each position of a frame is fixed, and after quadrant
// folding the stage can set only 2^(GROUP_BITS - 2) residual angles, so the
// cosine and sine come from a constant table of the CORDIC's own outputs
// (acq_cordic) for those residuals. The table is built at elaboration by
// cordic_entry, which repeats the CORDIC's integer iteration bit for bit.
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
  localparam int RESIDUALS = 1 << OFFSET_BITS;

  // ONE TABLE ENTRY
  // The CORDIC's iteration for the quadrant-0 angle residual << (14 - GROUP_BITS):
  // x0 = 622, twelve iterations in 13-bit arithmetic, rounding (x + 2) >>> 2.
  // Returns {cosine, sine}, ten bits each.
  function automatic logic [19:0] cordic_entry(int residual);
    logic signed [16:0] atan [12];
    logic signed [12:0] x;
    logic signed [12:0] y;
    logic signed [12:0] x_next;
    logic signed [16:0] z;
    logic signed [12:0] rounded_x;
    logic signed [12:0] rounded_y;
    atan = '{17'sd8192, 17'sd4836, 17'sd2555, 17'sd1297, 17'sd651, 17'sd326,
             17'sd163, 17'sd81, 17'sd41, 17'sd20, 17'sd10, 17'sd5};
    x = 13'sd622;
    y = 13'sd0;
    z = 17'(residual << (16 - GROUP_BITS));
    for (int k = 0; k < 12; k++) begin
      if (z >= 0) begin
        x_next = x - (y >>> k);
        y = y + (x >>> k);
        z = z - atan[k];
      end else begin
        x_next = x + (y >>> k);
        y = y - (x >>> k);
        z = z + atan[k];
      end
      x = x_next;
    end
    rounded_x = (x + 13'sd2) >>> 2;
    rounded_y = (y + 13'sd2) >>> 2;
    return {rounded_x[9:0], rounded_y[9:0]};
  endfunction

  function automatic logic [20*RESIDUALS-1:0] cordic_table();
    logic [20*RESIDUALS-1:0] entries;
    for (int residual = 0; residual < RESIDUALS; residual++) begin
      entries[20*residual +: 20] = cordic_entry(residual);
    end
    return entries;
  endfunction

  localparam logic [20*RESIDUALS-1:0] TABLE = cordic_table();

  logic [GROUP_BITS-1:0]  count;      // position acq_pkg::TWIDDLE_LEAD cycles ahead of the data
  logic [OFFSET_BITS-1:0] offset;
  logic [GROUP_BITS-1:0]  step;
  logic [GROUP_BITS-1:0]  angle;      // quadrant in the top two bits, residual below
  logic [19:0]            entry;
  logic signed [9:0]      entry_cosine;
  logic signed [9:0]      entry_sine;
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
  // The angle is step / 2^GROUP_BITS of a turn, and step is at most
  // 3 * (2^(GROUP_BITS - 2) - 1), so the quadrant is 0, 1 or 2.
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
    angle <= step;
  end

  // TABLE READ AND QUADRANT
  // Quadrants 1 and 2 are folded as acq_cordic folds them; the CORDIC's
  // rounding of a negated result equals the negated rounding.
  assign entry = TABLE[20*angle[OFFSET_BITS-1:0] +: 20];
  assign entry_cosine = entry[19:10];
  assign entry_sine = entry[9:0];

  always_ff @(posedge clk) begin
    case (angle[GROUP_BITS-1:GROUP_BITS-2])
      2'd0: begin
        cosine <= entry_cosine;
        sine <= entry_sine;
      end
      2'd1: begin
        cosine <= -entry_sine;
        sine <= entry_cosine;
      end
      default: begin
        cosine <= -entry_cosine;
        sine <= -entry_sine;
      end
    endcase
  end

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
