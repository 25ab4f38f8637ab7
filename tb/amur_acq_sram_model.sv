`timescale 1ns / 1ps

module amur_acq_sram_model #(
  parameter int    WIDTH = 64,
  parameter int    ADDR_BITS = 9,
  parameter bit    TWO_PORT = 1'b0,
  parameter string KIND = ""
) (
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_din,
  input  logic [WIDTH-1:0]     a_bm,
  output logic [WIDTH-1:0]     a_dout,
  input  logic                 a_bist_clk,
  input  logic                 a_bist_en,
  input  logic                 a_bist_men,
  input  logic                 a_bist_wen,
  input  logic                 a_bist_ren,
  input  logic [ADDR_BITS-1:0] a_bist_addr,
  input  logic [WIDTH-1:0]     a_bist_din,
  input  logic [WIDTH-1:0]     a_bist_bm,
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_din,
  input  logic [WIDTH-1:0]     b_bm,
  output logic [WIDTH-1:0]     b_dout,
  input  logic                 b_bist_clk,
  input  logic                 b_bist_en,
  input  logic                 b_bist_men,
  input  logic                 b_bist_wen,
  input  logic                 b_bist_ren,
  input  logic [ADDR_BITS-1:0] b_bist_addr,
  input  logic [WIDTH-1:0]     b_bist_din,
  input  logic [WIDTH-1:0]     b_bist_bm
);

  localparam int STUCK_ADDRESS = 5;

  logic [WIDTH-1:0] memory [0:(1 << ADDR_BITS)-1];
  logic [WIDTH-1:0] stuck_mask = '0;

  // STUCK BIT
  // +sram_stuck=1P_256x64,2P_512x32 makes bit 0 of word 5 read as 1 in every
  // macro of the kinds named.
  function automatic bit names_kind(string list);
    for (int k = 0; k + KIND.len() <= list.len(); k++)
      if (list.substr(k, k + KIND.len() - 1) == KIND) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string list;
    if ($value$plusargs("sram_stuck=%s", list))
      if (names_kind(list)) stuck_mask[0] = 1'b1;
  end

  function automatic logic [WIDTH-1:0] stored(logic [ADDR_BITS-1:0] address, logic [WIDTH-1:0] value);
    return (address == STUCK_ADDRESS) ? (value | stuck_mask) : value;
  endfunction

  // PORT A
  wire                 a_clock   = a_bist_en ? a_bist_clk : a_clk;
  wire                 a_enable  = a_bist_en ? a_bist_men : a_men;
  wire                 a_write   = a_bist_en ? a_bist_wen : a_wen;
  wire                 a_read    = a_bist_en ? a_bist_ren : a_ren;
  wire [ADDR_BITS-1:0] a_address = a_bist_en ? a_bist_addr : a_addr;
  wire [WIDTH-1:0]     a_data    = a_bist_en ? a_bist_din : a_din;
  wire [WIDTH-1:0]     a_mask    = a_bist_en ? a_bist_bm : a_bm;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) a_dout <= stored(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
    end else if (a_enable && a_read) begin
      a_dout <= stored(a_address, memory[a_address]);
    end
  end

  // PORT B
  if (TWO_PORT) begin : port_b
    wire                 b_clock   = b_bist_en ? b_bist_clk : b_clk;
    wire                 b_enable  = b_bist_en ? b_bist_men : b_men;
    wire                 b_write   = b_bist_en ? b_bist_wen : b_wen;
    wire                 b_read    = b_bist_en ? b_bist_ren : b_ren;
    wire [ADDR_BITS-1:0] b_address = b_bist_en ? b_bist_addr : b_addr;
    wire [WIDTH-1:0]     b_data    = b_bist_en ? b_bist_din : b_din;
    wire [WIDTH-1:0]     b_mask    = b_bist_en ? b_bist_bm : b_bm;

    always @(posedge b_clock) begin
      if (b_enable && b_write) begin
        memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
        if (b_read) b_dout <= stored(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      end else if (b_enable && b_read) begin
        b_dout <= stored(b_address, memory[b_address]);
      end
    end
  end else begin : no_port_b
    assign b_dout = '0;
  end

endmodule
