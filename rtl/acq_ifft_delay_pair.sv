// Delay line of 128 in the single-port 64x64 SRAM, two samples a word.
module acq_ifft_delay_pair (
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

  logic        write_phase;   // write on this cycle, read on the next
  logic [5:0]  addr;
  logic [31:0] held_in;       // earlier sample of the word being written
  logic [63:0] read_word;
  logic [31:0] held_out;      // later sample of the word read last
  logic        men;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] dout;
  logic        read_check_due;
  logic        read_check_clk;

  // ADDRESS SEQUENCE
  // A word written at address n is read back 125 cycles later, which gives
  // the sequence write n, read n + 2, write n + 1, read n + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      addr <= '0;
    end else begin
      write_phase <= !write_phase;
      if (write_phase) begin
        addr <= addr + 6'd2;
      end else begin
        addr <= addr - 6'd1;
      end
    end
  end

  // WRITE PAIRING
  always_ff @(posedge clk) begin
    held_in <= in_data;
  end

  // MACRO
  acq_sram_64x64 u_sram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .men      (men),
    .wen      (write_phase),
    .ren      (!write_phase),
    .addr     (addr),
    .din      ({in_data, held_in}),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    read_word <= dout;
    held_out <= read_word[63:32];
  end

  assign out_data = write_phase ? held_out : read_word[31:0];

  // COLLAR READ CLOCK
  // The collar's read register feeds only its compare, which takes it on the
  // edge after a BIST read is issued, so it is clocked on that edge alone.
  // Between reads it keeps a stale word that nothing uses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check_due <= 1'b0;
    end else begin
      read_check_due <= bist_men & bist_ren & !bist_wen;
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
    .WIDTH    (64),
    .ADDR_BITS(6),
    .WORDS    (64),
    .TWO_PORT (1'b0)
  ) u_collar (
    .clk        (read_check_clk),
    .free_clk   (free_clk),
    .unit_enable(unit_enable),
    .gate_hold  (gate_hold),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .mbist      (mbist),
    .a_men_in   (enable),
    .b_men_in   (1'b0),
    .a_men_out  (men),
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
    .fail       (mbist_fail)
  );

endmodule
