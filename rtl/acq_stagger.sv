// Roots of the four shift-clock groups, each one delay step behind the last in shift.
module acq_stagger (
  input  logic       clk,
  input  logic       scan_en,
  output logic [3:0] group_clk
);

  localparam int GROUPS = 4;

  logic [GROUPS-1:0] delayed;

  // DELAY LINE
  assign delayed[0] = clk;

  for (genvar g = 1; g < GROUPS; g++) begin : g_step
    acq_delay_step u_step (
      .in (delayed[g-1]),
      .out(delayed[g])
    );
  end

  // GROUP ROOTS
  // Group 0 has a mux with clk on both inputs, so that its root carries the
  // same cell delay as the others in every mode.
  for (genvar g = 0; g < GROUPS; g++) begin : g_root
    acq_clock_mux u_mux (
      .clk0   (clk),
      .clk1   (delayed[g]),
      .select (scan_en),
      .clk_out(group_clk[g])
    );
  end

endmodule
