// Flop delay line of the inverse pipeline behind its own coarse clock gate.
module acq_ifft_delay_flops #(
  parameter int DELAY = 64
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,    // a frame is in flight
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic        gated_clk;
  logic [31:0] line [DELAY];

  // CLOCK GATE
  acq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // SHIFT REGISTER
  always_ff @(posedge gated_clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_data = line[DELAY-1];

endmodule
