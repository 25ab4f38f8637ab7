// Delay cell of the shift stagger, at its fast-corner delay unless DELAY_CELL_NS is set.
`ifndef DELAY_CELL_NS
`define DELAY_CELL_NS 0.25
`endif

module sg13g2_dlygate4sd3_1 (
  input  A,
  output X
);

  reg delayed;
  reg started = 1'b0;

  // A nonblocking delay, because with a delayed continuous assignment the
  // simulator moved the stagger's root muxes only at the next delay-cell
  // event after a scan_en change (0.16 ns late in the mode-change run).
  always @(A) delayed <= #(`DELAY_CELL_NS) A;

  // Transparent for the first delay, so that a cell whose input never
  // changes still gives that input and not its random initial value.
  initial begin
    #(`DELAY_CELL_NS);
    delayed = A;
    started = 1'b1;
  end

  assign X = started ? delayed : A;

endmodule
