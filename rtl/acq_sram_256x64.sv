// Single-port 256x64 kit SRAM with its clock gate and test-mode blocking.
module acq_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,      // quiets the BIST rule check through reset
  input  logic        scan_en,
  input  logic        test_mode,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,   // valid in the cycle after the read

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic macro_clk;
  logic macro_men;
  logic macro_bist_en;
  logic macro_bist_men;

  // CLOCK
  acq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!scan_en),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  // ENABLES
  assign macro_men = men & !test_mode;
  assign macro_bist_en = bist_en & !test_mode;
  assign macro_bist_men = bist_men & !test_mode;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (macro_men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (macro_bist_en),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({64{1'b1}})
  );

  // BIST ENABLE RULE
  // The macro allows no functional access in the cycle before or after a
  // change of its BIST enable. Checked one cycle late, so that the cycle
  // after the access is known.
  property quiet_around_bist_switch;
    @(posedge clk) disable iff (!rst_n) $past(macro_men) |-> macro_bist_en == $past(macro_bist_en)
                                     && $past(macro_bist_en) == $past(macro_bist_en, 2)
                                     && $past(macro_bist_en, 2) == $past(macro_bist_en, 3);
  endproperty

  assert property (quiet_around_bist_switch)
    else $error("acq_sram_256x64: functional access next to a BIST enable change");

endmodule
