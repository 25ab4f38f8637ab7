// One step of the shift-clock stagger, twelve kit delay cells in series.
module acq_delay_step (
  input  logic in,
  output logic out
);

  localparam int CELLS = 12;

  logic [CELLS:0] tap;

  assign tap[0] = in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  assign out = tap[CELLS];

endmodule
