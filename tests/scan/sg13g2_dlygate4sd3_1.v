// Delay cell of the shift stagger, at its fast-corner delay.
module sg13g2_dlygate4sd3_1 (
  input  A,
  output X
);

  // 0.25 ns a cell gives the 2.25 ns step between shift groups.
  assign #0.25 X = A;

endmodule
