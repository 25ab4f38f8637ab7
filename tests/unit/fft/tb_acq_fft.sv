// Unit testbench of acq_fft against the reference model's band bins and exponent.
`timescale 1ns / 1ps

module tb_acq_fft;

  parameter int BUTTERFLIES = acq_pkg::FFT_BUTTERFLIES;

  localparam real PERIOD = 8.138;
  localparam int CASES = 3;
  localparam int WORDS = 1024;
  localparam int BINS = 16384;
  localparam int LATENCY = acq_pkg::SEARCH_READ_LATENCY;
  localparam int CYCLE_LIMIT = (BUTTERFLIES == 2) ? 57624 : 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        gate_hold = 1'b1;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic        busy;
  logic        capture_free;
  logic        done;
  logic [4:0]  exponent;
  logic        cap_rd_en;
  logic [8:0]  cap_rd_addr;
  logic [63:0] cap_rd_data0;
  logic [63:0] cap_rd_data1;
  logic        srch_rd_en = 1'b0;
  logic [13:0] srch_rd_bin = '0;
  logic [15:0] srch_rd_data;
  logic [7:0]  mbist_fail;
  logic [13:0] angle = '0;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  logic [63:0] capture [CASES * WORDS];
  logic [15:0] expected_bins [CASES * BINS];
  logic [7:0]  exponents [CASES];
  logic [23:0] twiddles [BINS];
  logic        read_valid;
  logic [8:0]  cap_addr_q;
  logic        search_valid [LATENCY];
  logic [13:0] search_bin [LATENCY];
  int          active_case = 0;
  int          errors = 0;
  int          checks = 0;
  int          frees = 0;
  int          late_reads = 0;
  int          first_count = -1;
  string       vectors;

  always #(PERIOD / 2) clk = !clk;

  acq_fft #(.BUTTERFLIES(BUTTERFLIES)) dut (
    .clk         (clk),
    .east_clk    (clk),
    .free_clk    (clk),
    .free_east_clk(clk),
    .unit_enable (1'b1),
    .gate_hold   (gate_hold),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .start       (start),
    .abort       (abort),
    .busy        (busy),
    .capture_free(capture_free),
    .done        (done),
    .exponent    (exponent),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data0(cap_rd_data0),
    .cap_rd_data1(cap_rd_data1),
    .srch_rd_en  (srch_rd_en),
    .srch_rd_bin (srch_rd_bin),
    .srch_rd_data(srch_rd_data),
    .mbist       ('0),
    .mbist_fail  (mbist_fail)
  );

  acq_cordic u_cordic (
    .clk   (clk),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // CAPTURE BUFFERS
  // Data is valid only in the cycle CAPTURE_READ_LATENCY after the read and
  // random otherwise, so a read sampled in the wrong cycle fails.
  always @(posedge clk) begin
    read_valid <= cap_rd_en;
    cap_addr_q <= cap_rd_addr;
    cap_rd_data0 <= read_valid ? capture[active_case * WORDS + int'(cap_addr_q)] : {$urandom, $urandom};
    cap_rd_data1 <= read_valid ? capture[active_case * WORDS + 512 + int'(cap_addr_q)] : {$urandom, $urandom};
    if (cap_rd_en && frees > 0) begin
      late_reads++;
    end
    if (capture_free) begin
      frees++;
    end
  end

  // SEARCH PORT
  always @(negedge clk) begin
    if (search_valid[LATENCY - 1]) begin
      checks++;
      if (srch_rd_data !== expected_bins[active_case * BINS + int'(search_bin[LATENCY - 1])]) begin
        fail($sformatf("case %0d bin %0d: %h, expected %h", active_case, search_bin[LATENCY - 1],
                       srch_rd_data, expected_bins[active_case * BINS + int'(search_bin[LATENCY - 1])]));
      end
    end
  end

  always @(posedge clk) begin
    search_valid[0] <= srch_rd_en;
    search_bin[0] <= srch_rd_bin;
    for (int step = 1; step < LATENCY; step++) begin
      search_valid[step] <= search_valid[step - 1];
      search_bin[step] <= search_bin[step - 1];
    end
  end

  task automatic transform(int abort_after);
    int count;
    frees = 0;
    late_reads = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    count = 1;
    while (!done) begin
      if (!busy) begin
        fail("busy low before done");
        break;
      end
      if (count == abort_after) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        @(negedge clk);
        if (busy) begin
          fail("busy after abort");
        end
        return;
      end
      @(negedge clk);
      count++;
    end
    if (first_count < 0) begin
      first_count = count;
    end else if (count != first_count) begin
      fail($sformatf("transform took %0d cycles, the first %0d", count, first_count));
    end
    if (count > CYCLE_LIMIT) begin
      fail($sformatf("transform took %0d cycles, limit %0d", count, CYCLE_LIMIT));
    end
    if (frees != 1 || late_reads != 0) begin
      fail($sformatf("%0d capture_free pulses, %0d capture reads after it", frees, late_reads));
    end
    if (exponent !== 5'(exponents[active_case])) begin
      fail($sformatf("case %0d exponent %0d, expected %0d", active_case, exponent, exponents[active_case]));
    end
    $display("case %0d: %0d cycles from start to done, exponent %0d", active_case, count, exponent);
  endtask

  // Every angle of the CORDIC against the model's table
  task automatic sweep_cordic();
    for (int index = 0; index < BINS + acq_pkg::CORDIC_LATENCY; index++) begin
      angle = 14'(index);
      if (index >= acq_pkg::CORDIC_LATENCY) begin
        checks++;
        if ({2'd0, cosine, 2'd0, sine} !== twiddles[index - acq_pkg::CORDIC_LATENCY]) begin
          fail($sformatf("CORDIC angle %0d: %0d %0d", index - acq_pkg::CORDIC_LATENCY, cosine, sine));
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic search_all();
    for (int index = 0; index < BINS; index++) begin
      srch_rd_en = 1'b1;
      srch_rd_bin = 14'((index * 7919) % BINS);
      @(negedge clk);
    end
    srch_rd_en = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/capture.hex"}, capture);
    $readmemh({vectors, "/bins.hex"}, expected_bins);
    $readmemh({vectors, "/exponent.hex"}, exponents);
    $readmemh({vectors, "/cordic.hex"}, twiddles);
    search_valid = '{default: 1'b0};

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    gate_hold = 1'b0;

    sweep_cordic();

    active_case = 0;
    transform(0);
    search_all();

    active_case = 1;
    transform(20000);
    transform(0);
    search_all();

    active_case = 2;
    transform(0);
    search_all();

    if (mbist_fail !== '0) begin
      fail("BIST fail flag set");
    end
    $display("B = %0d: %0d bins and angles checked", BUTTERFLIES, checks);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
