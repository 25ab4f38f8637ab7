// Four-state run of the netlist from an unknown state: both resets at their minimum length, then a register write and reads.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD_NS = 8.138;
  localparam real SAMPLE_PERIOD_NS = 122.07;
  localparam real RESET_NS = 500.0;
  localparam logic [31:0] ID_VALUE = 32'h4143_5131;
  localparam logic [31:0] SHADOW_VALUE = 32'h0000_0A05;
  localparam int RUN_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0] smp_i = '0;
  logic [1:0] smp_q = '0;
  logic rpt_valid;
  logic [8:0] rpt_hyp;
  logic [15:0] rpt_best_mag;
  logic [9:0] rpt_best_phase;
  logic [15:0] rpt_second_mag;
  logic [9:0] rpt_second_phase;
  logic [4:0] rpt_exp;
  logic [7:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  amur_acq dut (
    .clk, .rst_n, .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .smp_clk, .smp_rst_n, .smp_i, .smp_q,
    .rpt_valid, .rpt_hyp, .rpt_best_mag, .rpt_best_phase, .rpt_second_mag, .rpt_second_phase, .rpt_exp,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out, .mbist_en(1'b0), .mbist_done, .mbist_fail
  );

  // CLOCKS AND SAMPLES
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(SAMPLE_PERIOD_NS / 2.0) smp_clk = !smp_clk;

  always @(negedge smp_clk) begin
    smp_i <= smp_i + 2'd1;
    smp_q <= smp_q - 2'd1;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled on every falling clk edge once the resets have been released.
  // The scan outputs are only counted: each chain ends on a delay-line flop
  // that has no reset, so they stay unknown until a chain is flushed.
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int unknown_scan = 0;
  string phase = "reset";

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(scan_out)) begin
        unknown_scan++;
      end
      if ($isunknown({reg_ack, rpt_valid, mbist_done, mbist_fail})) begin
        errors++;
        if (errors <= 10) begin
          $display("unknown at %0.3f ns (%s): reg_ack %b rpt_valid %b mbist_done %b mbist_fail %b",
                   $realtime, phase, reg_ack, rpt_valid, mbist_done, mbist_fail);
        end
      end
    end
  end

  // REGISTER PORT
  task automatic transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge clk);
    reg_addr = address;
    reg_wr = write;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      repeat (50) @(posedge clk);
    join_any
    disable fork;
    if (reg_ack !== 1'b1) begin
      $display("no acknowledge of address %02h within 50 cycles", address);
      errors++;
    end
    @(negedge clk);
    value = reg_rdata;
    reg_req = 1'b0;
    fork
      wait (reg_ack === 1'b0);
      repeat (50) @(posedge clk);
    join_any
    disable fork;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
    if (value !== expected) begin
      $display("read of %02h gave %h, %h expected", address, value, expected);
      errors++;
    end
  endtask

  // RUN
  initial begin
    logic [31:0] value;

    // Both resets from time 0 for their minimum length, with the clocks running.
    #(RESET_NS);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge clk);

    phase = "register write and read";
    transfer(1'b1, 8'h10, SHADOW_VALUE, value);
    expect_read(8'h10, SHADOW_VALUE);
    expect_read(8'h00, ID_VALUE);
    transfer(1'b0, 8'h02, '0, value);
    if ($isunknown(value)) begin
      $display("STATUS read as %h", value);
      errors++;
    end

    // a code word first, or RUN is refused
    phase = "run";
    transfer(1'b1, 8'h0A, 32'h0, value);
    transfer(1'b1, 8'h01, 32'h1, value);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("scan_out unknown in %0d of %0d samples", unknown_scan, samples);
    if (errors != 0 || samples == 0) begin
      $display("FAIL four_state: %0d unknown or wrong readings in %0d cycles after reset", errors, samples);
      $error("four-state run failed");
    end else begin
      $display("PASS four_state: no unknown control output in %0d cycles after the resets, register write and reads correct",
               samples);
    end
    $finish;
  end

endmodule
