// One band macro with its crossbar-side input register, read register and BIST collar.
module acq_fft_bank (
  input  logic                clk,
  input  logic                memory_clk,   // same edges as clk, for the macro's gate
  input  logic                data_clk,     // stopped while no write can be pending
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                men,
  input  logic                wen,
  input  logic [8:0]          addr,
  input  logic [63:0]         din,
  output logic [63:0]         read_data,
  input  acq_pkg::mbist_bus_t mbist,
  output logic                fail
);

  logic        men_q;
  logic        wen_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic        macro_men;
  logic [63:0] dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        unused_b_men;
  logic        unused_b_bist_en;
  logic        unused_b_bist_men;
  logic        unused_b_bist_wen;
  logic        unused_b_bist_ren;
  logic [8:0]  unused_b_bist_addr;
  logic [63:0] unused_b_bist_din;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= men;
    end
  end

  always_ff @(posedge clk) begin
    wen_q <= wen;
    addr_q <= addr;
  end

  // Write data alone is held between transforms, because the macro takes it
  // only with wen_q. The address serves the search reads as well.
  always_ff @(posedge data_clk) begin
    din_q <= din;
  end

  // COLLAR
  acq_mbist_collar #(
    .WIDTH    (64),
    .ADDR_BITS(9),
    .WORDS    (512),
    .TWO_PORT (1'b0)
  ) u_collar (
    .clk        (clk),
    .free_clk   (free_clk),
    .unit_enable(unit_enable),
    .gate_hold  (gate_hold),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .mbist      (mbist),
    .a_men_in   (men_q),
    .b_men_in   (1'b0),
    .a_men_out  (macro_men),
    .b_men_out  (unused_b_men),
    .a_bist_en  (bist_en),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (unused_b_bist_en),
    .b_bist_men (unused_b_bist_men),
    .b_bist_wen (unused_b_bist_wen),
    .b_bist_ren (unused_b_bist_ren),
    .b_bist_addr(unused_b_bist_addr),
    .b_bist_din (unused_b_bist_din),
    .a_dout     (dout),
    .b_dout     ('0),
    .fail       (fail)
  );

  // MACRO
  acq_sram_512x64 u_sram (
    .clk      (memory_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .men      (macro_men),
    .wen      (wen_q),
    .ren      (!wen_q),
    .addr     (addr_q),
    .din      (din_q),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
