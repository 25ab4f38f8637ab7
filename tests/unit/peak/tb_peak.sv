module tb_peak;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [9:0] in_index;
  logic [15:0] in_re;
  logic [15:0] in_im;
  acq_pkg::frame_tag_t in_tag;
  logic rpt_valid;
  logic [8:0] rpt_hyp;
  logic [15:0] rpt_best_mag;
  logic [15:0] rpt_second_mag;
  logic [9:0] rpt_best_phase;
  logic [9:0] rpt_second_phase;
  logic [4:0] rpt_exp;
  logic [31:0] rpt_sample0;

  logic [99:0] stimulus [MAX_CYCLES];
  logic [98:0] expected [MAX_CYCLES];
  logic [98:0] observed;
  string vectors;
  int errors = 0;
  int reports = 0;
  int cycle;

  acq_peak dut (
    .free_clk   (clk),
    .unit_enable(1'b1),
    .gate_hold  (!rst_n),
    .scan_en    (1'b0),
    .*
  );

  always #5 clk = ~clk;

  assign observed = {rpt_valid, rpt_hyp, rpt_best_mag, rpt_second_mag, rpt_best_phase, rpt_second_phase,
                     rpt_exp, rpt_sample0};

  task automatic apply(input logic [99:0] word);
    abort = word[98];
    in_valid = word[97];
    in_first = word[96];
    in_last = word[95];
    in_index = word[94:85];
    in_re = word[84:69];
    in_im = word[68:53];
    in_tag = word[52:6];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    apply('0);
    repeat (3) @(negedge clk);
    if (observed !== '0) begin
      $error("report outputs not 0 in reset");
      errors++;
    end
    rst_n = 1'b1;
    for (cycle = 0; cycle < MAX_CYCLES && stimulus[cycle][99] === 1'b1; cycle++) begin
      @(negedge clk);
      if (observed !== expected[cycle]) begin
        $error("cycle %0d: report %h, expected %h", cycle, observed, expected[cycle]);
        errors++;
      end
      reports += int'(rpt_valid);
      apply(stimulus[cycle]);
    end
    if (cycle == 0) begin
      $error("no vectors read from %s", vectors);
      errors++;
    end
    $display("peak: %0d cycles, %0d reports", cycle, reports);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  end

endmodule
