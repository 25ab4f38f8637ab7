// Directed run of one snapshot that counts the cycles from each reporting frame's last inverse-FFT output to its report.
`timescale 1ns/1ps
module report_latency_tb;

  localparam real CLK_PERIOD_NS = 8.138;
  localparam real SAMPLE_PERIOD_NS = 122.07;
  localparam real RESET_NS = 500.0;
  localparam int REPORT_CYCLES = 6;            // the specification's report timing
  localparam logic [31:0] HYPOTHESES = 32'h0000_0007;   // h = 0, 1 and 2
  localparam int REPORTS = 3;
  localparam longint TIMEOUT_CYCLES = 450000;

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

  logic [31:0] noise = 32'h1234_5678;
  always @(negedge smp_clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    smp_i <= noise[1:0];
    smp_q <= noise[3:2];
  end

  // COUNTING
  // The last output of a frame that gives a report, seen inside the top,
  // and the report at the port, both sampled on the same clock edge.
  longint cycle = 0;
  longint last_output[$];
  longint latency;
  int reports = 0;
  int errors = 0;
  string latencies = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.ifft_valid && dut.ifft_last && dut.ifft_tag.report) begin
      last_output.push_back(cycle);
    end
    if (rpt_valid) begin
      reports++;
      if (last_output.size() == 0) begin
        $display("FAIL report_latency: report of h = %0d at cycle %0d follows no reporting frame", rpt_hyp, cycle);
        errors++;
      end else begin
        latency = cycle - last_output.pop_front();
        latencies = {latencies, $sformatf(" %0d", latency)};
        $display("report h = %0d at cycle %0d, %0d cycles after the last inverse-FFT output", rpt_hyp, cycle, latency);
        if (latency != REPORT_CYCLES) begin
          errors++;
        end
      end
    end
    if (last_output.size() > 0 && cycle - last_output[0] > 1024) begin
      $display("FAIL report_latency: no report for the frame that ended at cycle %0d", last_output.pop_front());
      errors++;
    end
  end

  // REGISTER PORT
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    reg_addr = address;
    reg_wr = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack);
    @(negedge clk);
    reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  // RUN
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    reg_write(8'h10, HYPOTHESES);
    reg_write(8'h03, 32'h0);
    reg_write(8'h0A, 32'h0);   // a code word, or RUN is refused
    reg_write(8'h01, 32'h1);

    // Past the last report, a drain frame's worth of cycles more, in which
    // no report may come.
    while (reports < REPORTS && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (1100) @(posedge clk);
    reg_write(8'h01, 32'h0);

    if (reports != REPORTS) begin
      $display("FAIL report_latency: %0d reports by cycle %0d, %0d expected", reports, cycle, REPORTS);
    end else if (errors != 0) begin
      $display("FAIL report_latency: cycles from the last inverse-FFT output to each report:%s, %0d expected",
               latencies, REPORT_CYCLES);
    end else begin
      $display("PASS report_latency: cycles from the last inverse-FFT output to each report:%s, %0d expected",
               latencies, REPORT_CYCLES);
    end
    $finish;
  end

endmodule
