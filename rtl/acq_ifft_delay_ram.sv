// Delay line of the inverse pipeline in a two-port SRAM, written on port A and read on port B.
module acq_ifft_delay_ram #(
  parameter int DELAY = 512      // 512 or 256, the depth of the macro
) (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                enable,    // a frame is in flight
  input  logic [31:0]         in_data,
  output logic [31:0]         out_data,
  input  acq_pkg::mbist_bus_t mbist,
  output logic                mbist_fail
);

  localparam int ADDR_BITS = $clog2(DELAY);

  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 a_men;
  logic                 b_men;
  logic                 a_bist_en;
  logic                 a_bist_men;
  logic                 a_bist_wen;
  logic                 a_bist_ren;
  logic [ADDR_BITS-1:0] a_bist_addr;
  logic [31:0]          a_bist_din;
  logic                 b_bist_en;
  logic                 b_bist_men;
  logic                 b_bist_wen;
  logic                 b_bist_ren;
  logic [ADDR_BITS-1:0] b_bist_addr;
  logic [31:0]          b_bist_din;
  logic [31:0]          a_dout;
  logic [31:0]          b_dout;
  logic                 read_check_due;
  logic                 read_check_clk;

  // ADDRESSES
  // The read runs two words ahead of the write, because the macro and the
  // read register together add two cycles to the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= ADDR_BITS'(2);
    end else begin
      write_addr <= write_addr + 1'b1;
      read_addr <= read_addr + 1'b1;
    end
  end

  // MACRO
  if (DELAY == 512) begin : g_512
    acq_sram_2p512x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .a_men      (a_men),
      .a_wen      (1'b1),
      .a_ren      (1'b0),
      .a_addr     (write_addr),
      .a_din      (in_data),
      .a_dout     (a_dout),
      .a_bist_en  (a_bist_en),
      .a_bist_men (a_bist_men),
      .a_bist_wen (a_bist_wen),
      .a_bist_ren (a_bist_ren),
      .a_bist_addr(a_bist_addr),
      .a_bist_din (a_bist_din),
      .b_men      (b_men),
      .b_wen      (1'b0),
      .b_ren      (1'b1),
      .b_addr     (read_addr),
      .b_din      ('0),
      .b_dout     (b_dout),
      .b_bist_en  (b_bist_en),
      .b_bist_men (b_bist_men),
      .b_bist_wen (b_bist_wen),
      .b_bist_ren (b_bist_ren),
      .b_bist_addr(b_bist_addr),
      .b_bist_din (b_bist_din)
    );
  end else begin : g_256
    acq_sram_2p256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .a_men      (a_men),
      .a_wen      (1'b1),
      .a_ren      (1'b0),
      .a_addr     (write_addr),
      .a_din      (in_data),
      .a_dout     (a_dout),
      .a_bist_en  (a_bist_en),
      .a_bist_men (a_bist_men),
      .a_bist_wen (a_bist_wen),
      .a_bist_ren (a_bist_ren),
      .a_bist_addr(a_bist_addr),
      .a_bist_din (a_bist_din),
      .b_men      (b_men),
      .b_wen      (1'b0),
      .b_ren      (1'b1),
      .b_addr     (read_addr),
      .b_din      ('0),
      .b_dout     (b_dout),
      .b_bist_en  (b_bist_en),
      .b_bist_men (b_bist_men),
      .b_bist_wen (b_bist_wen),
      .b_bist_ren (b_bist_ren),
      .b_bist_addr(b_bist_addr),
      .b_bist_din (b_bist_din)
    );
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    out_data <= b_dout;
  end

  // COLLAR READ CLOCK
  // The collar's read registers feed only its compare, which takes them on
  // the edge after a BIST read is issued, so they are clocked on that edge
  // alone. Between reads they keep a stale word that nothing uses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check_due <= 1'b0;
    end else begin
      read_check_due <= (a_bist_men | b_bist_men) & a_bist_ren & !a_bist_wen;
    end
  end

  acq_clock_gate u_collar_read_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (read_check_due || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (read_check_clk)
  );

  // BIST COLLAR
  acq_mbist_collar #(
    .WIDTH    (32),
    .ADDR_BITS(ADDR_BITS),
    .WORDS    (DELAY),
    .TWO_PORT (1'b1)
  ) u_collar (
    .clk        (read_check_clk),
    .free_clk   (free_clk),
    .unit_enable(unit_enable),
    .gate_hold  (gate_hold),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .mbist      (mbist),
    .a_men_in   (enable),
    .b_men_in   (enable),
    .a_men_out  (a_men),
    .b_men_out  (b_men),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din (a_bist_din),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din (b_bist_din),
    .a_dout     (a_dout),
    .b_dout     (b_dout),
    .fail       (mbist_fail)
  );

endmodule
