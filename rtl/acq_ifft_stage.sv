// Radix-2 delay-feedback butterfly of the inverse pipeline.
module acq_ifft_stage #(
  parameter int DELAY = 512,
  parameter bit ROTATE = 1'b0,   // +j on the second quarter of each block
  parameter int START = 0        // count loaded with the first element of a frame
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [15:0] delayed_re,
  input  logic [15:0] delayed_im,
  output logic [15:0] feedback_re,
  output logic [15:0] feedback_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int COUNT_BITS = $clog2(DELAY) + 1;

  logic [COUNT_BITS-1:0] count;
  logic                  second_half;
  logic                  rotate_now;
  logic signed [16:0]    sum_re;
  logic signed [16:0]    sum_im;
  logic signed [16:0]    diff_re;
  logic signed [16:0]    diff_im;
  logic [15:0]           next_re;
  logic [15:0]           next_im;

  // POSITION COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(START);
    end else begin
      count <= count + 1'b1;
    end
  end

  assign second_half = count[COUNT_BITS-1];

  if (ROTATE) begin : g_rotate
    assign rotate_now = count[COUNT_BITS-2];
  end else begin : g_no_rotate
    assign rotate_now = 1'b0;
  end

  // BUTTERFLY
  assign sum_re = $signed({delayed_re[15], delayed_re}) + $signed({in_re[15], in_re});
  assign sum_im = $signed({delayed_im[15], delayed_im}) + $signed({in_im[15], in_im});
  assign diff_re = $signed({delayed_re[15], delayed_re}) - $signed({in_re[15], in_re});
  assign diff_im = $signed({delayed_im[15], delayed_im}) - $signed({in_im[15], in_im});

  always_comb begin
    if (second_half) begin
      feedback_re = diff_re[16:1];
      feedback_im = diff_im[16:1];
      next_re = sum_re[16:1];
      next_im = sum_im[16:1];
    end else begin
      feedback_re = in_re;
      feedback_im = in_im;
      if (rotate_now) begin
        next_re = -delayed_im;
        next_im = delayed_re;
      end else begin
        next_re = delayed_re;
        next_im = delayed_im;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
