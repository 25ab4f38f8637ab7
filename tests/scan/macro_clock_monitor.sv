// Flags every rising edge on an SRAM macro's clock pins.
module macro_clock_monitor (
  input logic a_clk,
  input logic a_bist_clk,
  input logic b_clk,
  input logic b_bist_clk
);

  logic armed = 1'b0;

  initial begin
    #1;
    armed = 1'b1;
  end

  always @(posedge a_clk or posedge a_bist_clk or posedge b_clk or posedge b_bist_clk) begin
    if (armed) begin
      scan_shift_tb.macro_pulses++;
      $error("SRAM clock pulse in shift at %m");
    end
  end

endmodule
