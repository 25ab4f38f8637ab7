// One capture buffer: a 512x64 macro with its BIST collar and read register.
module acq_capture_buffer (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                write_enable,
  input  logic [8:0]          write_address,
  input  logic [63:0]         write_data,
  input  logic                rd_en,
  input  logic [8:0]          rd_addr,
  output logic [63:0]         rd_data,
  input  acq_pkg::mbist_bus_t mbist,
  output logic                mbist_fail);

  logic        memory_enable;
  logic        memory_enable_gated;
  logic [8:0]  address;
  logic [63:0] dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        read_issued;   // the macro read at the last edge
  logic        read_clk;

  // PORT SHARING
  assign memory_enable = write_enable || rd_en;
  assign address = write_enable ? write_address : rd_addr;

  // READ CLOCK GATE
  // The macro output changes only at the edge of a read, functional or BIST,
  // so the read registers need just the edge after it to hold the value they
  // would hold on clk. The read flag is a strobe and stays on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= rd_en || (bist_men && bist_ren);
    end
  end

  acq_clock_gate u_read_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (read_issued || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // MACRO
  acq_mbist_collar #(
    .WIDTH    (64),
    .ADDR_BITS(9),
    .WORDS    (512),
    .TWO_PORT (0)
  ) collar (
    .clk        (read_clk),
    .free_clk   (free_clk),
    .unit_enable(unit_enable),
    .gate_hold  (gate_hold),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .mbist      (mbist),
    .a_men_in   (memory_enable),
    .b_men_in   (1'b0),
    .a_men_out  (memory_enable_gated),
    .b_men_out  (),
    .a_bist_en  (bist_en),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (),
    .b_bist_men (),
    .b_bist_wen (),
    .b_bist_ren (),
    .b_bist_addr(),
    .b_bist_din (),
    .a_dout     (dout),
    .b_dout     ('0),
    .fail       (mbist_fail));

  acq_sram_512x64 memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .men      (memory_enable_gated),
    .wen      (write_enable),
    .ren      (rd_en),
    .addr     (address),
    .din      (write_data),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din));

  // READ REGISTER
  // Loaded straight from the macro, since its clock-to-output leaves no room for
  // an enable. The macro holds its output between reads.
  always_ff @(posedge read_clk) begin
    rd_data <= dout;
  end

endmodule
