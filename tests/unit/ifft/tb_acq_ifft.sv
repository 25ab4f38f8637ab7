// Unit testbench of acq_ifft against the reference model's cycle trace.
`timescale 1ns / 1ps

module tb_acq_ifft;

  localparam real PERIOD = 8.138;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                flush = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic [15:0]         in_re = '0;
  logic [15:0]         in_im = '0;
  acq_pkg::frame_tag_t in_tag = '0;
  logic                out_valid;
  logic                out_first;
  logic                out_last;
  logic [9:0]          out_index;
  logic [15:0]         out_re;
  logic [15:0]         out_im;
  acq_pkg::frame_tag_t out_tag;
  acq_pkg::mbist_bus_t mbist = '0;
  logic [2:0]          mbist_fail;

  always #(PERIOD / 2) clk = !clk;

  acq_ifft dut (
    .clk       (clk),
    .middle_clk(clk),
    .late_clk  (clk),
    .free_clk  (clk),
    .free_middle_clk(clk),
    .free_late_clk(clk),
    .unit_enable(1'b1),
    .gate_hold (!rst_n),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag),
    .mbist     (mbist),
    .mbist_fail(mbist_fail)
  );

  string  vectors;
  int     stimulus_file;
  int     expected_file;
  int     cycle;
  int     errors;
  int     outputs;
  int     frames;
  int     fields;
  int     stim_flush;
  int     stim_valid;
  int     stim_first;
  logic [15:0] stim_re;
  logic [15:0] stim_im;
  logic [46:0] stim_tag;
  int     want_valid;
  int     want_index;
  logic [15:0] want_re;
  logic [15:0] want_im;
  logic [46:0] want_tag;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // CHECK ONE CYCLE
  task automatic check_outputs();
    fields = $fscanf(expected_file, "%d %d %h %h %h\n", want_valid, want_index, want_re, want_im, want_tag);
    if (fields != 5) begin
      $fatal(1, "expected trace ends at cycle %0d", cycle);
    end
    if (out_valid !== 1'(want_valid)) begin
      fail($sformatf("out_valid %b, expected %0d", out_valid, want_valid));
    end
    if (out_first !== 1'(want_valid && want_index == 0)) begin
      fail($sformatf("out_first %b", out_first));
    end
    if (out_last !== 1'(want_valid && want_index == 1023)) begin
      fail($sformatf("out_last %b", out_last));
    end
    if (mbist_fail !== 3'b000) begin
      fail($sformatf("mbist_fail %b", mbist_fail));
    end
    if (want_valid) begin
      outputs++;
      if (want_index == 0) begin
        frames++;
      end
      if (out_index !== 10'(want_index)) begin
        fail($sformatf("out_index %0d, expected %0d", out_index, want_index));
      end
      if (out_re !== want_re || out_im !== want_im) begin
        fail($sformatf("element %0d: %h %h, expected %h %h", want_index, out_re, out_im, want_re, want_im));
      end
      if (out_tag !== want_tag) begin
        fail($sformatf("out_tag %h, expected %h", out_tag, want_tag));
      end
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    stimulus_file = $fopen({vectors, "/stimulus.txt"}, "r");
    expected_file = $fopen({vectors, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", vectors);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    errors = 0;
    outputs = 0;
    frames = 0;

    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus_file, "%d %d %d %h %h %h\n", stim_flush, stim_valid, stim_first, stim_re, stim_im, stim_tag);
      if (fields != 6) begin
        break;
      end
      check_outputs();
      flush = 1'(stim_flush);
      in_valid = 1'(stim_valid);
      in_first = 1'(stim_first);
      in_re = stim_re;
      in_im = stim_im;
      in_tag = stim_tag;
      cycle++;
    end

    $display("%0d cycles, %0d frames begun, %0d outputs checked, %0d errors", cycle, frames, outputs, errors);
    if (errors != 0 || outputs == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
