// Two-port 512x32 kit SRAM with its clock gate and test-mode blocking.
module acq_sram_2p512x32 (
  input  logic        clk,
  input  logic        rst_n,      // quiets the BIST rule check through reset
  input  logic        scan_en,
  input  logic        test_mode,

  // PORT A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,   // valid in the cycle after the read

  // PORT A BIST
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,

  // PORT B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,   // valid in the cycle after the read

  // PORT B BIST
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic macro_clk;
  logic macro_a_men;
  logic macro_b_men;
  logic macro_a_bist_en;
  logic macro_b_bist_en;
  logic macro_a_bist_men;
  logic macro_b_bist_men;

  // CLOCK
  acq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!scan_en),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  // ENABLES
  assign macro_a_men = a_men & !test_mode;
  assign macro_b_men = b_men & !test_mode;
  assign macro_a_bist_en = a_bist_en & !test_mode;
  assign macro_b_bist_en = b_bist_en & !test_mode;
  assign macro_a_bist_men = a_bist_men & !test_mode;
  assign macro_b_bist_men = b_bist_men & !test_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (macro_a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (macro_a_bist_en),
    .A_BIST_MEN (macro_a_bist_men),
    .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN (a_bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (macro_clk),
    .B_MEN      (macro_b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (b_din),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (macro_clk),
    .B_BIST_EN  (macro_b_bist_en),
    .B_BIST_MEN (macro_b_bist_men),
    .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN (b_bist_din),
    .B_BIST_BM  ({32{1'b1}})
  );

  // BIST ENABLE RULE
  // The macro allows no functional access in the cycle before or after a
  // change of a port's BIST enable. Checked one cycle late, so that the
  // cycle after the access is known.
  property quiet_around_bist_switch(logic bist_en, logic men);
    @(posedge clk) disable iff (!rst_n) $past(men) |-> bist_en == $past(bist_en)
                               && $past(bist_en) == $past(bist_en, 2)
                               && $past(bist_en, 2) == $past(bist_en, 3);
  endproperty

  assert property (quiet_around_bist_switch(macro_a_bist_en, macro_a_men))
    else $error("acq_sram_2p512x32: port A access next to a BIST enable change");

  assert property (quiet_around_bist_switch(macro_b_bist_en, macro_b_men))
    else $error("acq_sram_2p512x32: port B access next to a BIST enable change");

endmodule
