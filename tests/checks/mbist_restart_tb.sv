// Memory BIST restarted soon after a stop, at the block's pins: RTL or netlist.
// A test from idle must end in mbist_done exactly as many cycles after the
// rise of mbist_en as the interface states, and each second rise must start
// a whole test that ends in mbist_done, whatever phase the controller was in
// when the enable fell.
`timescale 1ns/1ps
module mbist_restart_tb;

  localparam real CLK_PERIOD_NS = 8.138;
  localparam real SAMPLE_PERIOD_NS = 122.07;
  localparam int RESET_CYCLES = 60;
  localparam int DONE_LIMIT = 25000;       // cycles watched after a rise
  // A whole test from idle, rise of mbist_en to rise of mbist_done, as the
  // interface's Memory BIST section states it. A rise after a stop is kept
  // while the stopped test winds down, for up to nine cycles, and the whole
  // test starts as the wind-down ends.
  localparam int TEST_CYCLES = 10255;
  localparam int WIND_DOWN_MAX = 9;
  localparam int TEST_MIN = TEST_CYCLES;
  localparam int TEST_MAX = TEST_CYCLES + WIND_DOWN_MAX;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rpt_valid;
  logic [8:0] rpt_hyp;
  logic [15:0] rpt_best_mag;
  logic [9:0] rpt_best_phase;
  logic [15:0] rpt_second_mag;
  logic [9:0] rpt_second_phase;
  logic [4:0] rpt_exp;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  amur_acq dut (
    .clk, .rst_n, .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(8'h00), .reg_wdata(32'h0), .reg_ack, .reg_rdata,
    .smp_clk, .smp_rst_n, .smp_i(2'b00), .smp_q(2'b00),
    .rpt_valid, .rpt_hyp, .rpt_best_mag, .rpt_best_phase, .rpt_second_mag, .rpt_second_phase, .rpt_exp,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out, .mbist_en, .mbist_done, .mbist_fail
  );

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(SAMPLE_PERIOD_NS / 2.0) smp_clk = !smp_clk;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0.3f ns", what, $realtime);
      errors++;
    end
  endtask

  // The enable moves half a cycle away from the rising edge.
  task automatic set_enable(input logic value);
    @(negedge clk);
    mbist_en = value;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Cycles from the rise of mbist_en to the rise of mbist_done, or the limit.
  // A done that is still high from the test before must fall first.
  task automatic wait_done(output int length);
    length = 0;
    while (mbist_done === 1'b1 && length < 8) begin
      @(negedge clk);
      length++;
    end
    check(mbist_done === 1'b0, "the done of the test before falls after a stop");
    while (mbist_done !== 1'b1 && length < DONE_LIMIT) begin
      @(negedge clk);
      length++;
    end
  endtask

  task automatic end_test(input string what);
    set_enable(1'b0);
    cycles(12);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, $sformatf("%s: done and fail fall", what));
    cycles(20);
  endtask

  // A test from a rise of the enable, which falls the given number of cycles
  // after that rise and rises again the given number of cycles later.
  task automatic restart(input int fall_after, input int gap, input string what);
    int length;
    set_enable(1'b1);
    cycles(fall_after - 1);
    set_enable(1'b0);
    for (int cycle = 1; cycle < gap; cycle++) begin
      @(negedge clk);
    end
    set_enable(1'b1);
    wait_done(length);
    $display("%s: mbist_done %0d cycles after the second rise", what, length);
    check(mbist_done === 1'b1, $sformatf("%s: no mbist_done within %0d cycles of the second rise", what, length));
    check(length >= TEST_MIN && length <= TEST_MAX,
          $sformatf("%s: mbist_done %0d cycles after the second rise, a whole test after a wind-down takes %0d to %0d",
                    what, length, TEST_MIN, TEST_MAX));
    check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail %b", what, mbist_fail));
    end_test(what);
  endtask

  // +quick runs the whole test and two restarts, for the sign-off command's
  // mutants, which run every bench many times.
  initial begin
    int length;
    bit quick = $test$plusargs("quick");

    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cycles(20);

    // A whole test gives the cycle of mbist_done, from which the falls in
    // the controller's last phases are counted.
    set_enable(1'b1);
    wait_done(length);
    $display("whole test: mbist_done %0d cycles after the rise", length);
    check(mbist_done === 1'b1 && length == TEST_CYCLES,
          $sformatf("whole test: mbist_done %0d cycles after the rise, the interface states %0d",
                    length, TEST_CYCLES));
    check(mbist_fail === 1'b0, "whole test: mbist_fail");
    end_test("whole test");

    // Falls early in the test, in the March elements, and in the last
    // cycles before mbist_done, where the controller winds down; each rise
    // comes 1 to 10 cycles after its fall.
    restart(3, 1, "fall in the first cycles, rise 1 cycle later");
    restart(length - 8, 2, "fall 8 cycles before mbist_done, rise 2 cycles later");
    if (!quick) begin
      restart(5, 6, "fall in the first cycles, rise 6 cycles later");
      restart(5000, 3, "fall at cycle 5000, rise 3 cycles later");
      restart(5000, 9, "fall at cycle 5000, rise 9 cycles later");
      restart(length - 11, 5, "fall 11 cycles before mbist_done, rise 5 cycles later");
      restart(length - 4, 10, "fall 4 cycles before mbist_done, rise 10 cycles later");
      restart(length - 1, 1, "fall 1 cycle before mbist_done, rise 1 cycle later");
    end

    if (errors == 0) begin
      $display("PASS mbist_restart: every rise after a stop started a whole test that ended in mbist_done");
      $display("BENCH PASS");
    end else begin
      $display("FAIL mbist_restart: %0d errors", errors);
      $display("BENCH FAIL");
      $error("BIST restart run failed");
    end
    $finish;
  end

endmodule
