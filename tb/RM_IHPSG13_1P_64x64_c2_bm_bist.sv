`timescale 1ns / 1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  amur_acq_sram_model #(.WIDTH(64), .ADDR_BITS(6), .TWO_PORT(1'b0), .KIND("1P_64x64")) model (
    .a_clk        (A_CLK),
    .a_men        (A_MEN),
    .a_wen        (A_WEN),
    .a_ren        (A_REN),
    .a_addr       (A_ADDR),
    .a_din        (A_DIN),
    .a_bm         (A_BM),
    .a_dout       (A_DOUT),
    .a_bist_clk   (A_BIST_CLK),
    .a_bist_en    (A_BIST_EN),
    .a_bist_men   (A_BIST_MEN),
    .a_bist_wen   (A_BIST_WEN),
    .a_bist_ren   (A_BIST_REN),
    .a_bist_addr  (A_BIST_ADDR),
    .a_bist_din   (A_BIST_DIN),
    .a_bist_bm    (A_BIST_BM),
    .b_clk        ('0),
    .b_men        ('0),
    .b_wen        ('0),
    .b_ren        ('0),
    .b_addr       ('0),
    .b_din        ('0),
    .b_bm         ('0),
    .b_dout       (),
    .b_bist_clk   ('0),
    .b_bist_en    ('0),
    .b_bist_men   ('0),
    .b_bist_wen   ('0),
    .b_bist_ren   ('0),
    .b_bist_addr  ('0),
    .b_bist_din   ('0),
    .b_bist_bm    ('0)
  );

endmodule
