// Testbench of the register port and the register file.
`timescale 1ns / 1ps

module tb_regs;

  logic clk = 1'b0;
  wire  port_clk = clk;
  wire  free_clk = clk;
  wire  free_port_clk = clk;
  logic scan_en = 1'b0;
  logic raw_rst_n = 1'b0;
  logic rst_n;
  wire  gate_hold = !rst_n;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic run;
  logic [293:0] hyp_list;
  logic code_wr;
  logic [7:0] code_wr_addr;
  logic [63:0] code_wr_data;
  logic running = 1'b0;
  logic capturing = 1'b0;
  logic transforming = 1'b0;
  logic searching = 1'b0;
  logic band_valid = 1'b0;
  logic [15:0] snapshots = '0;
  logic capture_aborted = 1'b0;
  logic report_valid = 1'b0;
  logic [4:0] report_exponent = '0;
  logic [31:0] report_sample0 = '0;
  logic [31:0] capture_sample0 = '0;
  logic mbist_done = 1'b0;
  logic mbist_fail = 1'b0;
  logic memories_invalid = 1'b0;
  logic [13:0] mbist_map = '0;
  int code_writes = 0;
  logic [63:0] last_code_data;
  logic [7:0] last_code_addr;
  int errors = 0;

  always #4.069 clk = !clk;

  acq_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  acq_regs u_regs (.*);

  always @(posedge clk) begin
    if (code_wr) begin
      code_writes++;
      last_code_data = code_wr_data;
      last_code_addr = code_wr_addr;
    end
  end

  // CODE WRITE MONITOR
  logic [71:0] code_words [$];     // address and data at each code_wr
  int code_wr_held = 0;            // code_wr high on two edges in a row
  logic code_wr_last = 1'b0;

  always @(posedge clk) begin
    code_wr_last <= code_wr;
    if (code_wr) begin
      code_words.push_back({code_wr_addr, code_wr_data});
      if (code_wr_last) code_wr_held++;
    end
  end

  // No acknowledge while the block is in reset.
  always @(posedge clk) begin
    if (!raw_rst_n && reg_ack) begin
      $display("FAIL reg_ack high in reset at %0t", $time);
      errors++;
    end
  end

  // HOST
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic wait_ack(input logic level);
    int waited = 0;
    while (reg_ack !== level && waited < 100) begin
      #1;
      waited++;
    end
    check(waited <= 6 * 8 + 8, $sformatf("reg_ack %0d within 6 cycles (%0d ns)", level, waited));
  endtask

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    #($urandom_range(1, 7));
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    #($urandom_range(1, 5));
    reg_req = 1'b1;
    wait_ack(1'b1);
    #($urandom_range(1, 5));
    reg_req = 1'b0;
    wait_ack(1'b0);
    reg_wr = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    host_access(1'b1, address, data);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0);
    data = reg_rdata;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data === expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #1;
    signal = 1'b1;
    @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  task automatic release_reset();
    #($urandom_range(1, 7));
    raw_rst_n = 1'b1;
  endtask

  // Writes a run of code words from the given address. Only the words in
  // new_low get a CODE_LO write, the others reuse the last one.
  task automatic code_reload(input logic [7:0] address, input logic [31:0] high [$], input bit new_low [$],
                             input logic [31:0] low [$], input string what);
    logic [31:0] data;
    logic [31:0] current_low;
    logic [71:0] expected [$];

    code_words.delete();
    code_wr_held = 0;
    write_reg(8'h08, {24'd0, address});
    read_reg(8'h09, current_low);

    foreach (high[i]) begin
      if (new_low[i]) begin
        write_reg(8'h09, low[i]);
        current_low = low[i];
      end
      write_reg(8'h0A, high[i]);
      expected.push_back({address + 8'(i), high[i], current_low});
      check(code_words.size() == i + 1, $sformatf("%s: %0d code_wr cycles after word %0d", what, code_words.size(), i));
      check(!code_wr, $sformatf("%s: code_wr low after word %0d", what, i));
      expect_reg(8'h08, {24'd0, address + 8'(i + 1)}, $sformatf("%s: CODE_ADDR after word %0d", what, i));
    end

    cycles(10);
    check(!code_wr && code_wr_held == 0, $sformatf("%s: code_wr single cycles (%0d held)", what, code_wr_held));
    check(code_words.size() == high.size(), $sformatf("%s: %0d code_wr cycles for %0d words", what, code_words.size(), high.size()));
    foreach (expected[i]) begin
      if (i < code_words.size()) begin
        check(code_words[i] === expected[i], $sformatf("%s: word %0d written as %h, expected %h", what, i, code_words[i], expected[i]));
      end
    end
    check(code_wr_addr == expected[$][71:64] && code_wr_data == expected[$][63:0], $sformatf("%s: last word held", what));

    // code registers read back
    expect_reg(8'h08, {24'd0, address + 8'(high.size())}, $sformatf("%s: CODE_ADDR", what));
    expect_reg(8'h09, current_low, $sformatf("%s: CODE_LO", what));
    expect_reg(8'h0A, 32'h0, $sformatf("%s: CODE_HI reads 0", what));
    read_reg(8'h02, data);
    check(data[5], $sformatf("%s: CODE_VALID", what));
    check(code_words.size() == high.size() && !code_wr, $sformatf("%s: no code_wr from reads", what));
  endtask

  // Resets the block with the request port in one of the four phases of a
  // CODE_HI write, and checks that the write is performed at most once.
  task automatic reset_in_phase(input int phase);
    int writes_before;
    logic [31:0] data;

    write_reg(8'h08, 32'h0000_0040);
    write_reg(8'h09, 32'h1111_0000 + phase);
    writes_before = code_writes;
    #($urandom_range(1, 7));
    reg_wr = 1'b1;
    reg_addr = 8'h0A;
    reg_wdata = 32'h2222_0000 + phase;

    if (phase >= 1) begin
      reg_req = 1'b1;
    end
    if (phase >= 2) begin
      wait_ack(1'b1);
    end
    if (phase >= 3) begin
      reg_req = 1'b0;
    end
    if (phase >= 4) begin
      wait_ack(1'b0);
    end

    // reset of the minimum length
    #($urandom_range(1, 7));
    raw_rst_n = 1'b0;
    #2;
    check(!reg_ack, $sformatf("phase %0d: reg_ack falls at once with rst_n", phase));
    #500;
    release_reset();

    if (phase == 1 || phase == 2) begin
      // request still high at reset exit: acknowledged, not performed
      wait_ack(1'b1);
      reg_req = 1'b0;
      wait_ack(1'b0);
      read_reg(8'h02, data);
      check(data[8], $sformatf("phase %0d: LOST set", phase));
      write_reg(8'h02, 32'h0000_0100);
      expect_reg(8'h02, 32'h0, "LOST cleared by writing 1");
    end else begin
      // an access in the first cycles after reset is performed
      cycles(5);
      expect_reg(8'h01, 32'h0, "CTRL after reset");
      read_reg(8'h02, data);
      check(!data[8], $sformatf("phase %0d: LOST clear", phase));
    end

    check(code_writes - writes_before == (phase >= 2 ? 1 : 0),
          $sformatf("phase %0d: code write performed %0d times", phase, code_writes - writes_before));
    expect_reg(8'h08, 32'h0, $sformatf("phase %0d: CODE_ADDR at default", phase));
  endtask

  initial begin
    logic [31:0] data;

    #300;
    release_reset();
    cycles(8);

    // IDENTIFIER AND UNLISTED ADDRESSES
    expect_reg(8'h00, 32'h4143_5131, "ID");
    write_reg(8'h00, 32'hffff_ffff);
    expect_reg(8'h00, 32'h4143_5131, "ID ignores writes");
    write_reg(8'h0B, 32'hffff_ffff);
    expect_reg(8'h0B, 32'h0, "unlisted 0x0B");
    expect_reg(8'h1A, 32'h0, "unlisted 0x1A");
    expect_reg(8'hFF, 32'h0, "unlisted 0xFF");
    write_reg(8'h1F, 32'hffff_ffff);
    expect_reg(8'h1F, 32'h0, "unlisted 0x1F");

    // CTRL WITHOUT A CODE
    expect_reg(8'h01, 32'h0, "CTRL default");
    write_reg(8'h01, 32'hffff_ffff);
    check(!run, "RUN refused without a code");
    expect_reg(8'h01, 32'h0, "CTRL after a refused RUN");
    expect_reg(8'h02, 32'h0000_0800, "RUN_REFUSED set");
    write_reg(8'h02, 32'hffff_f7ff);
    expect_reg(8'h02, 32'h0000_0800, "RUN_REFUSED kept by a write to other bits");
    write_reg(8'h02, 32'h0000_0800);
    expect_reg(8'h02, 32'h0, "RUN_REFUSED cleared");
    write_reg(8'h01, 32'hffff_fffe);
    expect_reg(8'h02, 32'h0, "RUN = 0 not refused");

    // STATUS LEVELS
    running = 1'b1;
    capturing = 1'b1;
    searching = 1'b1;
    snapshots = 16'hbeef;
    expect_reg(8'h02, 32'hbeef_000b, "STATUS levels");
    transforming = 1'b1;
    band_valid = 1'b1;
    capturing = 1'b0;
    searching = 1'b0;
    expect_reg(8'h02, 32'hbeef_0015, "STATUS levels changed");
    write_reg(8'h02, 32'hffff_ffff);
    expect_reg(8'h02, 32'hbeef_0015, "STATUS levels ignore writes");
    running = 1'b0;
    transforming = 1'b0;
    band_valid = 1'b0;
    snapshots = '0;

    // CAPTURE_ABORTED
    pulse(capture_aborted);
    expect_reg(8'h02, 32'h0000_0200, "CAPTURE_ABORTED set");
    expect_reg(8'h02, 32'h0000_0200, "CAPTURE_ABORTED sticky");
    write_reg(8'h02, 32'h0000_0100);
    expect_reg(8'h02, 32'h0000_0200, "CAPTURE_ABORTED kept by a write to another bit");
    write_reg(8'h02, 32'h0000_0200);
    expect_reg(8'h02, 32'h0, "CAPTURE_ABORTED cleared");

    // HYPOTHESIS LIST
    for (int i = 0; i < 10; i++) begin
      write_reg(8'h10 + i, 32'hffff_ffff);
    end
    for (int i = 0; i < 9; i++) begin
      expect_reg(8'h10 + i, 32'hffff_ffff, $sformatf("HYP_SHADOW%0d", i));
    end
    expect_reg(8'h19, 32'h0000_003f, "HYP_SHADOW9 bits above 293 read 0");
    check(hyp_list == '0, "shadow writes leave the committed list");
    write_reg(8'h03, 32'h0);
    check(hyp_list == {294{1'b1}}, "commit copies the whole list");
    for (int i = 0; i < 10; i++) begin
      write_reg(8'h10 + i, 32'h0);
    end
    write_reg(8'h10, 32'h0000_0003);
    write_reg(8'h19, 32'h0000_0020);
    check(hyp_list == {294{1'b1}}, "committed list kept until the next commit");
    write_reg(8'h03, 32'h0);
    check(hyp_list == {1'b1, 291'd0, 2'b11},
          "second commit: hypotheses 0, 1 and 293");
    expect_reg(8'h03, 32'h0, "HYP_COMMIT reads 0");

    // CODE LOADING
    write_reg(8'h08, 32'hffff_fffe);
    expect_reg(8'h08, 32'h0000_00fe, "CODE_ADDR");
    write_reg(8'h09, 32'h89ab_cdef);
    expect_reg(8'h09, 32'h89ab_cdef, "CODE_LO");
    expect_reg(8'h02, 32'h0, "CODE_VALID clear before a code write");
    write_reg(8'h0A, 32'h0123_4567);
    check(code_writes == 1 && last_code_addr == 8'hfe && last_code_data == 64'h0123_4567_89ab_cdef,
          "code word 254 written");
    expect_reg(8'h08, 32'h0000_00ff, "CODE_ADDR incremented");
    expect_reg(8'h0A, 32'h0, "CODE_HI reads 0");
    write_reg(8'h09, 32'h5555_aaaa);
    write_reg(8'h0A, 32'h7777_8888);
    check(code_writes == 2 && last_code_addr == 8'hff && last_code_data == 64'h7777_8888_5555_aaaa,
          "code word 255 written");
    expect_reg(8'h08, 32'h0, "CODE_ADDR wraps at 256");
    expect_reg(8'h02, 32'h0000_0020, "CODE_VALID set");

    // CTRL WITH A CODE
    write_reg(8'h01, 32'hffff_ffff);
    check(run, "RUN set");
    expect_reg(8'h01, 32'h1, "CTRL reads RUN only");
    expect_reg(8'h02, 32'h0000_0020, "RUN with a code not refused");
    write_reg(8'h01, 32'h0);
    check(!run, "RUN cleared");

    running = 1'b1;
    write_reg(8'h0A, 32'h9999_9999);
    check(code_writes == 2, "CODE_HI refused while running");
    expect_reg(8'h08, 32'h0, "CODE_ADDR kept after a refused write");
    expect_reg(8'h02, 32'h0000_0421, "CODE_REFUSED set");
    running = 1'b0;
    write_reg(8'h02, 32'h0000_0400);
    expect_reg(8'h02, 32'h0000_0020, "CODE_REFUSED cleared");

    // CODE RELOAD
    code_reload(8'h20, '{32'h0000_0001, 32'h8000_0002, 32'hffff_ffff, 32'h1234_5678, 32'h0000_0000},
                '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1},
                '{32'ha5a5_0001, 32'h5a5a_0002, 32'h0000_0000, 32'hffff_ffff, 32'h8765_4321}, "first reload");
    code_reload(8'hfd, '{32'hcafe_0000, 32'hcafe_0001, 32'hcafe_0002, 32'hcafe_0003},
                '{1'b1, 1'b0, 1'b1, 1'b0},
                '{32'h0bad_f00d, 32'h0, 32'h600d_cafe, 32'h0}, "second reload");
    check(code_words.size() == 4 && code_words[3][71:64] == 8'h00, "second reload wraps to word 0");

    // REPORT FIELDS AND CAPTURE0
    expect_reg(8'h04, 32'h0, "EXPONENT default");
    expect_reg(8'h05, 32'h0, "SAMPLE0 default");
    report_exponent = 5'd19;
    report_sample0 = 32'hdead_0010;
    cycles(3);
    expect_reg(8'h04, 32'h0, "EXPONENT only at a report");
    pulse(report_valid);
    report_exponent = 5'd3;
    report_sample0 = 32'h0;
    expect_reg(8'h04, 32'd19, "EXPONENT at a report");
    expect_reg(8'h05, 32'hdead_0010, "SAMPLE0 at a report");
    capture_sample0 = 32'h1234_5670;
    expect_reg(8'h06, 32'h1234_5670, "CAPTURE0");
    write_reg(8'h04, 32'hffff_ffff);
    write_reg(8'h05, 32'hffff_ffff);
    write_reg(8'h06, 32'hffff_ffff);
    expect_reg(8'h04, 32'd19, "EXPONENT read only");
    expect_reg(8'h05, 32'hdead_0010, "SAMPLE0 read only");

    // MEMORY BIST
    write_reg(8'h01, 32'h1);
    check(run, "RUN set before the memory test");
    mbist_map = 14'h2081;
    @(posedge clk);
    #1;
    mbist_done = 1'b1;
    mbist_fail = 1'b1;
    memories_invalid = 1'b1;
    @(posedge clk);
    #1;
    memories_invalid = 1'b0;
    check(!run, "RUN cleared by the memory test");
    expect_reg(8'h07, 32'h0000_2081, "MBIST_MAP");
    expect_reg(8'h02, 32'h0000_3000, "MBIST_DONE and MBIST_FAIL, CODE_VALID cleared");
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    expect_reg(8'h02, 32'h0000_3000, "BIST result kept after mbist_en falls");
    write_reg(8'h07, 32'h0);
    expect_reg(8'h07, 32'h0000_2081, "MBIST_MAP read only");
    mbist_map = '0;

    // RUN AFTER THE MEMORY TEST
    // RUN_REFUSED and RUN are left set for the resets below.
    write_reg(8'h01, 32'h1);
    check(!run, "RUN refused after the memory test");
    expect_reg(8'h02, 32'h0000_3800, "RUN_REFUSED after the memory test");
    write_reg(8'h08, 32'h0000_0010);
    write_reg(8'h0A, 32'h0000_0001);
    expect_reg(8'h02, 32'h0000_3820, "CODE_VALID after one code word, RUN_REFUSED kept");
    write_reg(8'h01, 32'h1);
    check(run, "RUN performed after one code word");

    // RESET IN EACH HANDSHAKE PHASE
    for (int phase = 1; phase <= 4; phase++) begin
      reset_in_phase(phase);
    end

    // EVERY REGISTER BACK AT ITS DEFAULT
    expect_reg(8'h02, 32'h0, "STATUS after reset");
    expect_reg(8'h04, 32'h0, "EXPONENT after reset");
    expect_reg(8'h05, 32'h0, "SAMPLE0 after reset");
    expect_reg(8'h09, 32'h0, "CODE_LO after reset");
    expect_reg(8'h10, 32'h0, "HYP_SHADOW0 after reset");
    check(hyp_list == '0, "committed list after reset");

    // A REQUEST RAISED LATER THAN 4 CYCLES AFTER THE RESET IS PERFORMED
    raw_rst_n = 1'b0;
    #500;
    release_reset();
    #(5 * 8.138 + 1);
    write_reg(8'h01, 32'h1);
    check(!run, "RUN refused 5 cycles after reset");
    expect_reg(8'h02, 32'h0000_0800, "write 5 cycles after reset performed: RUN_REFUSED and no LOST");

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
      $fatal(1, "tb_regs failed");
    end
    $finish;
  end

endmodule
