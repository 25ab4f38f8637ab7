`timescale 1ps / 1ps

module tb_capture;

  localparam int SAMPLES = 65536;
  localparam int WORDS = SAMPLES / 16;
  localparam int CLK_HALF = 4069;

  logic clk = 1'b0;
  logic free_clk;
  logic unit_enable = 1'b1;
  logic gate_hold;
  logic [2:0] reset_hold;
  logic rst_n = 1'b0;
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] smp_i;
  logic [1:0] smp_q;
  logic start = 1'b0;
  logic abandon = 1'b0;
  logic busy;
  logic done;
  logic aborted;
  logic smp_in_reset;
  logic [31:0] sample0;
  logic rd_en = 1'b0;
  logic [8:0] rd_addr = '0;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  acq_pkg::mbist_bus_t mbist = '0;
  logic [1:0] mbist_fail;

  logic [3:0] samples [SAMPLES];
  logic [63:0] words [WORDS];
  string vectors;
  int smp_half;
  int iterations;
  int errors = 0;
  int checks = 0;
  int done_count = 0;
  int aborted_count = 0;
  longint sample_count = 0;       // samples taken since the release of smp_rst_n

  acq_capture dut (.*);

  // UNIT CLOCK AND GATE HOLD
  // The unit gate is always open here, and the hold follows the control unit:
  // high through reset and for 7 cycles after.
  assign free_clk = clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 3'd7;
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
  end

  assign gate_hold = reset_hold != 3'd0;

  // CLOCKS
  // The sample clock half period wanders by up to 97 ps, so its phase against clk
  // drifts through every value over a run.
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #($urandom_range(20000));
    forever begin
      #(smp_half + $urandom_range(97));
      smp_clk = ~smp_clk;
    end
  end

  // SAMPLE SOURCE
  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_count <= 0;
    end else begin
      sample_count <= sample_count + 1;
    end
  end

  initial begin
    #1;
    {smp_q, smp_i} = samples[0];
  end

  always @(sample_count) begin
    #1000;
    {smp_q, smp_i} = samples[sample_count % SAMPLES];
  end

  // EVENT COUNTS
  always @(posedge clk) begin
    done_count += int'(done === 1'b1);
    aborted_count += int'(aborted === 1'b1);
  end

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic sample_reset(input int extra_ps);
    smp_rst_n = 1'b0;
    #(500000 + extra_ps);
    @(posedge smp_clk);
    #100;
    smp_rst_n = 1'b1;
  endtask

  task automatic wait_done(output bit seen);
    int done_start = done_count;
    seen = 0;
    for (int n = 0; n < (16384 + 2048) * smp_half / CLK_HALF; n++) begin
      @(posedge clk);
      if (done_count != done_start) begin
        seen = 1;
        break;
      end
    end
  endtask

  // Reads both buffers through the transform's port and compares them with the
  // snapshot that starts at sample0.
  task automatic check_buffers();
    longint first_word = sample0 / 16;
    if (sample0[3:0] != 4'd0) begin
      fail($sformatf("sample0 %0d not at a word start", sample0));
    end
    for (int a = 0; a < 512 + acq_pkg::CAPTURE_READ_LATENCY; a++) begin
      @(negedge clk);
      if (a >= acq_pkg::CAPTURE_READ_LATENCY) begin
        int w = a - acq_pkg::CAPTURE_READ_LATENCY;
        if (rd_data0 !== words[(first_word + w) % WORDS] || rd_data1 !== words[(first_word + 512 + w) % WORDS]) begin
          fail($sformatf("word %0d after sample0 %0d: %h %h, expected %h %h", w, sample0, rd_data0, rd_data1,
                         words[(first_word + w) % WORDS], words[(first_word + 512 + w) % WORDS]));
        end
      end
      rd_en = a < 512;
      rd_addr = 9'(a);
    end
    @(negedge clk);
    rd_en = 1'b0;
    checks++;
  endtask

  // Starts a capture and checks its data; sample 0 must open the first word that
  // completes after the start, or the one before when that one was still crossing.
  task automatic capture_and_check(input string label);
    bit seen;
    longint taken;
    longint first_word;
    @(negedge clk);
    taken = sample_count;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_done(seen);
    if (!seen) begin
      fail($sformatf("%s: no done", label));
      return;
    end
    first_word = taken / 16;
    if (sample0 / 16 != first_word && sample0 / 16 + 1 != first_word) begin
      fail($sformatf("%s: sample0 %0d for a start after sample %0d", label, sample0, taken));
    end
    if (busy !== 1'b0) begin
      fail($sformatf("%s: busy after done", label));
    end
    check_buffers();
  endtask

  // A sample reset at a random point near the end of a capture aborts it unless
  // the capture was already complete. With early_restart the capture is started
  // again at the abort, while the sample side is still in reset.
  task automatic reset_near_end(input int iteration, input bit review_case, input bit early_restart);
    int target;
    int done_before;
    int aborted_before;
    bit restarted = 0;
    bit seen;
    if (review_case) begin
      // Both pointers at 5 with 1,023 words captured: start after six discarded words.
      do begin
        do begin
          @(negedge clk);
        end while (dut.read_pointer != 3'd6);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end while (dut.read_pointer != 3'd6);
      wait (dut.word_count == 10'd1023 && dut.read_pointer == 3'd5);
      #($urandom_range(2 * smp_half));
      if (dut.sample_side.write_pointer != 3'd5) begin
        fail("review case: write pointer not at 5");
      end
    end else begin
      pulse(start);
      target = 1016 + $urandom_range(7);
      wait (dut.word_count >= 10'(target) || !dut.busy);
      #($urandom_range(40 * 2 * CLK_HALF));
    end
    done_before = done_count;
    aborted_before = aborted_count;
    fork
      sample_reset($urandom_range(200000));
    join_none
    wait (smp_rst_n === 1'b0);
    if (early_restart) begin
      for (int n = 0; n < 12 && !restarted; n++) begin
        @(negedge clk);
        if (aborted === 1'b1) begin
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
          restarted = 1;
        end
      end
    end
    wait (smp_rst_n === 1'b1);
    repeat (2) @(posedge smp_clk);
    repeat (4) @(posedge clk);
    if (smp_in_reset !== 1'b0) begin
      fail("smp_in_reset still high after the release");
    end
    if (review_case && done_count != done_before) begin
      fail($sformatf("iteration %0d: capture completed by a stale pointer", iteration));
    end
    if (done_count == done_before) begin
      if (aborted_count != aborted_before + 1) begin
        fail($sformatf("iteration %0d: %0d abort pulses", iteration, aborted_count - aborted_before));
      end
      if (busy !== restarted) begin
        fail($sformatf("iteration %0d: busy %b after the abort", iteration, busy));
      end
    end else if (aborted_count != aborted_before) begin
      fail($sformatf("iteration %0d: abort after done", iteration));
    end
    if (restarted) begin
      wait_done(seen);
      if (!seen) begin
        fail($sformatf("iteration %0d: no done after the early restart", iteration));
      end else begin
        if (sample0 != 0) begin
          fail($sformatf("iteration %0d: sample0 %0d after the early restart", iteration, sample0));
        end
        check_buffers();
      end
    end else begin
      repeat (2000) @(posedge clk);
      if (done_count != done_before && aborted_count != aborted_before) begin
        fail($sformatf("iteration %0d: done without a capture", iteration));
      end
      capture_and_check($sformatf("restart %0d", iteration));
    end
  endtask

  initial begin
    bit seen;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    if (!$value$plusargs("smp_half=%d", smp_half)) begin
      smp_half = 15000 + $urandom_range(5000);
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 12;
    end
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/words.hex"}, words);
    $display("capture: sample half period %0d ps, %0d iterations", smp_half, iterations);

    // RESET
    #(600000);
    @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0 || done !== 1'b0 || aborted !== 1'b0 || smp_in_reset !== 1'b1) begin
      fail("control outputs wrong in sample reset");
    end
    @(posedge smp_clk);
    #100;
    smp_rst_n = 1'b1;

    // CAPTURES
    capture_and_check("first");
    #($urandom_range(3000000));
    capture_and_check("after idle");

    // ABANDON
    pulse(start);
    #($urandom_range(20000000));
    pulse(abandon);
    repeat (2) @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy after abandon");
    end
    wait_done(seen);
    if (seen || aborted_count != 0) begin
      fail("done or abort after abandon");
    end
    capture_and_check("after abandon");

    // MAIN RESET DURING A CAPTURE
    pulse(start);
    #($urandom_range(20000000));
    rst_n = 1'b0;
    #(500000 + $urandom_range(100000));
    @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0) begin
      fail("busy after rst_n");
    end
    // The sample side holds the FIFO clear for up to three sample periods more.
    repeat (4) @(posedge smp_clk);
    capture_and_check("after rst_n");

    // SAMPLE RESETS NEAR THE END OF A CAPTURE
    for (int n = 0; n < iterations; n++) begin
      reset_near_end(n, n % 2 == 1, n % 4 >= 2);
    end

    $display("capture: %0d captures checked, %0d done, %0d aborted", checks, done_count, aborted_count);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
