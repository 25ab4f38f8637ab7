module tb_specmul;

  localparam int MAX_CYCLES = 16384;
  localparam int READ_LATENCY = acq_pkg::SEARCH_READ_LATENCY;

  logic clk = 1'b0;
  logic free_clk;
  logic unit_enable = 1'b1;
  logic gate_hold;
  logic [2:0] reset_hold;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic frame_start;
  logic frame_zero;
  logic [13:0] frame_center;
  acq_pkg::frame_tag_t frame_tag;
  logic frame_read_done;
  logic srch_rd_en;
  logic [13:0] srch_rd_bin;
  logic [15:0] srch_rd_data;
  logic code_wr;
  logic [7:0] code_wr_addr;
  logic [63:0] code_wr_data;
  logic out_valid;
  logic out_first;
  logic [15:0] out_re;
  logic [15:0] out_im;
  acq_pkg::frame_tag_t out_tag;
  acq_pkg::mbist_bus_t mbist = '0;
  logic mbist_fail;

  logic [139:0] stimulus [MAX_CYCLES];
  logic [96:0] expected [MAX_CYCLES];
  logic [15:0] band [16384];
  logic [15:0] band_pipe [READ_LATENCY];
  string vectors;
  int errors = 0;
  int outputs = 0;
  int cycle;

  acq_specmul dut (.*);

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

  always #5 clk = ~clk;

  // SEARCH PORT OF THE TRANSFORM
  // Idle cycles return noise, so that a product of an unread bin shows up.
  always @(posedge clk) begin
    band_pipe[0] <= srch_rd_en ? band[srch_rd_bin] : 16'($urandom);
    for (int k = 1; k < READ_LATENCY; k++) begin
      band_pipe[k] <= band_pipe[k-1];
    end
  end

  assign srch_rd_data = band_pipe[READ_LATENCY-1];

  task automatic apply(input logic [139:0] word);
    frame_start = word[137];
    frame_zero = word[136];
    frame_center = word[135:122];
    frame_tag = word[121:75];
    code_wr_addr = word[72:65];
    code_wr = word[64];
    code_wr_data = word[63:0];
  endtask

  task automatic check(input int n, input logic [96:0] want);
    if (out_valid !== want[96] || srch_rd_en !== want[15] || frame_read_done !== want[0]) begin
      $error("cycle %0d: valid %b read %b done %b, expected %b %b %b", n, out_valid, srch_rd_en,
             frame_read_done, want[96], want[15], want[0]);
      errors++;
    end
    if (want[96] && (out_first !== want[95] || out_re !== want[94:79] || out_im !== want[78:63])) begin
      $error("cycle %0d: first %b product %h %h, expected %b %h %h", n, out_first, out_re, out_im,
             want[95], want[94:79], want[78:63]);
      errors++;
    end
    if (want[96] && want[95] && out_tag !== want[62:16]) begin
      $error("cycle %0d: tag %h, expected %h", n, out_tag, want[62:16]);
      errors++;
    end
    if (want[15] && srch_rd_bin !== want[14:1]) begin
      $error("cycle %0d: bin %0d, expected %0d", n, srch_rd_bin, want[14:1]);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/band.hex"}, band);
    apply('0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < MAX_CYCLES && stimulus[cycle][139] === 1'b1; cycle++) begin
      @(negedge clk);
      check(cycle, expected[cycle]);
      outputs += int'(out_valid);
      apply(stimulus[cycle]);
    end
    if (cycle == 0) begin
      $error("no vectors read from %s", vectors);
      errors++;
    end
    $display("specmul: %0d cycles, %0d outputs", cycle, outputs);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  end

endmodule
