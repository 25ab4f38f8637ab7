// Testbench of the clock gate, the SRAM wrapper's shift stop and the BIST enable rule.
module tb_wrappers;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic [8:0] addr = '0;
  logic [63:0] din = '0;
  logic [63:0] dout;
  logic bist_en = 1'b0;
  int gated_edges = 0;
  int macro_edges = 0;
  int errors = 0;
  bit bad_sequence;

  always #5 clk = !clk;

  acq_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  acq_sram_512x64 u_sram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .men      (men),
    .wen      (wen),
    .ren      (ren),
    .addr     (addr),
    .din      (din),
    .dout     (dout),
    .bist_en  (bist_en),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr('0),
    .bist_din ('0)
  );

  always @(posedge gated_clk) gated_edges++;
  always @(posedge u_sram.macro_clk) macro_edges++;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic expect_edges(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %0d edges, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic write_word(input logic [8:0] address, input logic [63:0] data);
    men = 1'b1;
    wen = 1'b1;
    addr = address;
    din = data;
    cycles(1);
    men = 1'b0;
    wen = 1'b0;
  endtask

  task automatic read_word(input logic [8:0] address, output logic [63:0] data);
    men = 1'b1;
    ren = 1'b1;
    addr = address;
    cycles(1);
    men = 1'b0;
    ren = 1'b0;
    data = dout;
  endtask

  initial begin
    logic [63:0] data;

    bad_sequence = $test$plusargs("bad_sequence");
    cycles(2);

    // CLOCK GATE
    gated_edges = 0;
    cycles(10);
    expect_edges("gate closed", gated_edges, 0);
    enable = 1'b1;
    cycles(1);
    gated_edges = 0;
    cycles(10);
    expect_edges("gate open", gated_edges, 10);
    enable = 1'b0;
    test_enable = 1'b1;
    cycles(1);
    gated_edges = 0;
    cycles(10);
    expect_edges("gate held open by test enable", gated_edges, 10);
    test_enable = 1'b0;

    // MACRO CLOCK IN SHIFT
    write_word(9'd5, 64'h0123_4567_89ab_cdef);
    read_word(9'd5, data);
    if (data !== 64'h0123_4567_89ab_cdef) begin
      $display("FAIL functional read %h", data);
      errors++;
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    cycles(1);
    macro_edges = 0;
    men = 1'b1;
    wen = 1'b1;
    din = '0;
    cycles(20);
    men = 1'b0;
    wen = 1'b0;
    expect_edges("macro clock in shift", macro_edges, 0);
    scan_en = 1'b0;
    cycles(1);
    macro_edges = 0;
    cycles(10);
    expect_edges("macro clock in capture", macro_edges, 10);
    test_mode = 1'b0;
    read_word(9'd5, data);
    if (data !== 64'h0123_4567_89ab_cdef) begin
      $display("FAIL memory written in test mode: %h", data);
      errors++;
    end

    // BIST ENABLE RULE
    cycles(2);
    bist_en = 1'b1;
    cycles(4);
    bist_en = 1'b0;
    cycles(2);
    if (bad_sequence) begin
      men = 1'b1;
      ren = 1'b1;
      bist_en = 1'b1;
      cycles(1);
      men = 1'b0;
      ren = 1'b0;
      cycles(4);
    end

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $display("FAIL tb_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
