// Testbench of the March C- controller with collars and kit SRAM models.
module tb_mbist;

  localparam int MACROS = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;
  logic test_mode = 1'b0;
  logic engine_abort;
  acq_pkg::mbist_bus_t mbist;
  logic [MACROS-1:0] fail;
  logic mbist_done;
  logic mbist_fail;
  logic [13:0] map;
  logic memories_invalid;
  logic functional_men = 1'b0;   // units keep accessing, the collars must block them
  int stuck_macro = -1;          // macro with a read bit stuck at 1
  bit stuck_port_b = 1'b0;
  int errors = 0;
  wire gate_hold = !rst_n;       // gates open through reset

  always #4 clk = !clk;

  acq_mbist u_mbist (
    .clk             (clk),
    .free_clk        (clk),
    .gate_hold       (gate_hold),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .mbist_en        (mbist_en),
    .test_mode       (test_mode),
    .engine_abort    (engine_abort),
    .mbist           (mbist),
    .fail            (fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .map             (map),
    .memories_invalid(memories_invalid)
  );

  // SINGLE-PORT 512x64: CAPTURE 0 AND 1, BAND 0 TO 7
  for (genvar i = 0; i < 10; i++) begin : g_512x64
    logic men;
    logic en, bmen, bwen, bren;
    logic [8:0] baddr;
    logic [63:0] bdin, dout, checked;
    logic unused_b;

    assign checked = dout | ((stuck_macro == i) ? 64'h0000_0400_0000_0000 : 64'd0);

    acq_mbist_collar #(.WIDTH(64), .ADDR_BITS(9), .WORDS(512), .TWO_PORT(1'b0)) u_collar (
      .clk(clk), .free_clk(clk), .unit_enable(1'b1), .gate_hold(gate_hold), .scan_en(1'b0),
      .rst_n(rst_n), .mbist(mbist),
      .a_men_in(functional_men), .b_men_in(1'b0), .a_men_out(men), .b_men_out(unused_b),
      .a_bist_en(en), .a_bist_men(bmen), .a_bist_wen(bwen), .a_bist_ren(bren),
      .a_bist_addr(baddr), .a_bist_din(bdin),
      .b_bist_en(), .b_bist_men(), .b_bist_wen(), .b_bist_ren(), .b_bist_addr(), .b_bist_din(),
      .a_dout(checked), .b_dout('0), .fail(fail[i])
    );

    acq_sram_512x64 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(test_mode),
      .men(men), .wen(1'b0), .ren(1'b1), .addr(9'd3), .din('0), .dout(dout),
      .bist_en(en), .bist_men(bmen), .bist_wen(bwen), .bist_ren(bren),
      .bist_addr(baddr), .bist_din(bdin)
    );
  end

  // SINGLE-PORT 256x64: CODE
  if (1) begin : g_code
    logic men;
    logic en, bmen, bwen, bren;
    logic [7:0] baddr;
    logic [63:0] bdin, dout, checked;
    logic unused_b;

    assign checked = dout | ((stuck_macro == 10) ? 64'h8000_0000_0000_0000 : 64'd0);

    acq_mbist_collar #(.WIDTH(64), .ADDR_BITS(8), .WORDS(256), .TWO_PORT(1'b0)) u_collar (
      .clk(clk), .free_clk(clk), .unit_enable(1'b1), .gate_hold(gate_hold), .scan_en(1'b0),
      .rst_n(rst_n), .mbist(mbist),
      .a_men_in(functional_men), .b_men_in(1'b0), .a_men_out(men), .b_men_out(unused_b),
      .a_bist_en(en), .a_bist_men(bmen), .a_bist_wen(bwen), .a_bist_ren(bren),
      .a_bist_addr(baddr), .a_bist_din(bdin),
      .b_bist_en(), .b_bist_men(), .b_bist_wen(), .b_bist_ren(), .b_bist_addr(), .b_bist_din(),
      .a_dout(checked), .b_dout('0), .fail(fail[10])
    );

    acq_sram_256x64 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(test_mode),
      .men(men), .wen(1'b0), .ren(1'b1), .addr(8'd3), .din('0), .dout(dout),
      .bist_en(en), .bist_men(bmen), .bist_wen(bwen), .bist_ren(bren),
      .bist_addr(baddr), .bist_din(bdin)
    );
  end

  // TWO-PORT 512x32 AND 256x32: DELAY 512 AND 256
  for (genvar i = 0; i < 2; i++) begin : g_2p
    localparam int ABITS = 9 - i;
    logic a_men, b_men;
    logic a_en, a_bmen, a_bwen, a_bren, b_en, b_bmen, b_bwen, b_bren;
    logic [ABITS-1:0] a_baddr, b_baddr;
    logic [31:0] a_bdin, b_bdin, a_dout, b_dout, a_checked, b_checked;

    assign a_checked = a_dout | ((stuck_macro == 11 + i && !stuck_port_b) ? 32'h0000_0001 : 32'd0);
    assign b_checked = b_dout | ((stuck_macro == 11 + i && stuck_port_b) ? 32'h0010_0000 : 32'd0);

    acq_mbist_collar #(.WIDTH(32), .ADDR_BITS(ABITS), .WORDS(1 << ABITS), .TWO_PORT(1'b1)) u_collar (
      .clk(clk), .free_clk(clk), .unit_enable(1'b1), .gate_hold(gate_hold), .scan_en(1'b0),
      .rst_n(rst_n), .mbist(mbist),
      .a_men_in(functional_men), .b_men_in(functional_men), .a_men_out(a_men), .b_men_out(b_men),
      .a_bist_en(a_en), .a_bist_men(a_bmen), .a_bist_wen(a_bwen), .a_bist_ren(a_bren),
      .a_bist_addr(a_baddr), .a_bist_din(a_bdin),
      .b_bist_en(b_en), .b_bist_men(b_bmen), .b_bist_wen(b_bwen), .b_bist_ren(b_bren),
      .b_bist_addr(b_baddr), .b_bist_din(b_bdin),
      .a_dout(a_checked), .b_dout(b_checked), .fail(fail[11+i])
    );

    if (i == 0) begin : g_512
      acq_sram_2p512x32 u_sram (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(test_mode),
        .a_men(a_men), .a_wen(1'b0), .a_ren(1'b1), .a_addr('0), .a_din('0), .a_dout(a_dout),
        .a_bist_en(a_en), .a_bist_men(a_bmen), .a_bist_wen(a_bwen), .a_bist_ren(a_bren),
        .a_bist_addr(a_baddr), .a_bist_din(a_bdin),
        .b_men(b_men), .b_wen(1'b0), .b_ren(1'b1), .b_addr('0), .b_din('0), .b_dout(b_dout),
        .b_bist_en(b_en), .b_bist_men(b_bmen), .b_bist_wen(b_bwen), .b_bist_ren(b_bren),
        .b_bist_addr(b_baddr), .b_bist_din(b_bdin)
      );
    end else begin : g_256
      acq_sram_2p256x32 u_sram (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(test_mode),
        .a_men(a_men), .a_wen(1'b0), .a_ren(1'b1), .a_addr('0), .a_din('0), .a_dout(a_dout),
        .a_bist_en(a_en), .a_bist_men(a_bmen), .a_bist_wen(a_bwen), .a_bist_ren(a_bren),
        .a_bist_addr(a_baddr), .a_bist_din(a_bdin),
        .b_men(b_men), .b_wen(1'b0), .b_ren(1'b1), .b_addr('0), .b_din('0), .b_dout(b_dout),
        .b_bist_en(b_en), .b_bist_men(b_bmen), .b_bist_wen(b_bwen), .b_bist_ren(b_bren),
        .b_bist_addr(b_baddr), .b_bist_din(b_bdin)
      );
    end
  end

  // SINGLE-PORT 64x64: DELAY 128
  if (1) begin : g_delay128
    logic men;
    logic en, bmen, bwen, bren;
    logic [5:0] baddr;
    logic [63:0] bdin, dout, checked;
    logic unused_b;

    assign checked = dout | ((stuck_macro == 13) ? 64'h0000_0000_0000_0100 : 64'd0);

    acq_mbist_collar #(.WIDTH(64), .ADDR_BITS(6), .WORDS(64), .TWO_PORT(1'b0)) u_collar (
      .clk(clk), .free_clk(clk), .unit_enable(1'b1), .gate_hold(gate_hold), .scan_en(1'b0),
      .rst_n(rst_n), .mbist(mbist),
      .a_men_in(functional_men), .b_men_in(1'b0), .a_men_out(men), .b_men_out(unused_b),
      .a_bist_en(en), .a_bist_men(bmen), .a_bist_wen(bwen), .a_bist_ren(bren),
      .a_bist_addr(baddr), .a_bist_din(bdin),
      .b_bist_en(), .b_bist_men(), .b_bist_wen(), .b_bist_ren(), .b_bist_addr(), .b_bist_din(),
      .a_dout(checked), .b_dout('0), .fail(fail[13])
    );

    acq_sram_64x64 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(test_mode),
      .men(men), .wen(1'b0), .ren(1'b1), .addr(6'd3), .din('0), .dout(dout),
      .bist_en(en), .bist_men(bmen), .bist_wen(bwen), .bist_ren(bren),
      .bist_addr(baddr), .bist_din(bdin)
    );
  end

  // MEMORIES_INVALID MONITOR
  int invalid_rises = 0;
  int invalid_cycles = 0;
  logic invalid_last = 1'b0;

  always @(posedge clk) begin
    invalid_last <= memories_invalid;
    if (memories_invalid) begin
      invalid_cycles++;
      if (!invalid_last) invalid_rises++;
    end
  end

  // CHECKS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic run_bist(input logic [13:0] expected_map);
    int length;
    int invalid_pulses;

    mbist_en = 1'b1;
    cycles(2);
    check(engine_abort, "engine abort follows the rise of mbist_en");
    length = 0;
    invalid_pulses = 0;
    while (!mbist_done && length < 20000) begin
      if (memories_invalid) invalid_pulses++;
      cycles(1);
      length++;
    end
    if (memories_invalid) invalid_pulses++;
    $display("BIST finished after %0d cycles, fail %0d, map %h", length, mbist_fail, map);
    check(mbist_done, "BIST finishes");
    check(length > 10200 && length < 10400, "BIST length about 10,300 cycles");
    check(invalid_pulses == 1, "one memories_invalid pulse");
    check(map == expected_map, "failing macro map");
    check(mbist_fail == (expected_map != '0), "mbist_fail");
    cycles(20);
    check(mbist_done && engine_abort, "done and abort held while mbist_en is high");
    mbist_en = 1'b0;
    cycles(6);
    check(!mbist_done && !mbist_fail, "done and fail fall within 6 cycles");
    check(!engine_abort, "engine abort released");
    check(map == expected_map, "map kept after the test");
    cycles(10);
  endtask

  task automatic check_sequencer_idle(input string what);
    check(!engine_abort, $sformatf("%s: engine abort released", what));
    check(!mbist_done && !mbist_fail, $sformatf("%s: no done or fail", what));
    check(!mbist.block && !mbist.en && !mbist.port_b, $sformatf("%s: bus released", what));
    check(!mbist.men && !mbist.wen && !mbist.ren && !mbist.clear, $sformatf("%s: no bus strobe", what));
    check(!memories_invalid, $sformatf("%s: memories_invalid low", what));
  endtask

  // Runs a started test into the given phase of the sequencer.
  task automatic run_into(input string phase);
    int waited = 0;

    case (phase)
      "ENTRY": begin
        check(mbist.block && !mbist.en, "stop in ENTRY: still in ENTRY");
      end
      "MARCH": begin
        cycles(3000);
        check(mbist.en && mbist.men, "stop in MARCH: still in MARCH");
      end
      "EXIT": begin
        while (!mbist.en && waited < 10) begin
          cycles(1);
          waited++;
        end
        while (mbist.en && waited < 20000) begin
          cycles(1);
          waited++;
        end
        check(mbist.block && !mbist.en, "stop in EXIT: in EXIT");
      end
      "SETTLE": begin
        while (mbist.block && waited < 20000) begin
          cycles(1);
          waited++;
        end
        cycles(2);
        check(engine_abort && !mbist.block && !mbist_done, "stop in SETTLE: still in SETTLE");
      end
      default: begin
        check(1'b0, $sformatf("no phase %s", phase));
      end
    endcase
  endtask

  // Starts a test and stops it in the given phase. The sequencer gate closes
  // on the edge that enters IDLE, so the pulse must fall without it.
  task automatic stop_in(input string phase);
    int rises_before = invalid_rises;
    int cycles_before = invalid_cycles;
    int waited;

    check(!memories_invalid, $sformatf("stop in %s: memories_invalid low before the start", phase));
    mbist_en = 1'b1;
    cycles(1);
    check(memories_invalid && engine_abort, $sformatf("stop in %s: memories_invalid at the start", phase));

    run_into(phase);
    mbist_en = 1'b0;

    // end pulse on the edge that enters IDLE
    waited = 0;
    while (engine_abort && waited < 20) begin
      cycles(1);
      waited++;
    end
    check(!engine_abort, $sformatf("stop in %s: IDLE within 20 cycles", phase));
    check(memories_invalid, $sformatf("stop in %s: memories_invalid as IDLE is entered", phase));
    cycles(1);
    check(!memories_invalid, $sformatf("stop in %s: memories_invalid low the cycle after", phase));

    cycles(50);
    check_sequencer_idle($sformatf("stop in %s", phase));
    check(map == '0, $sformatf("stop in %s: map cleared by the start", phase));
    check(invalid_rises - rises_before == 2 && invalid_cycles - cycles_before == 2,
          $sformatf("stop in %s: %0d memories_invalid pulses over %0d cycles, expected 2 over 2", phase,
                    invalid_rises - rises_before, invalid_cycles - cycles_before));
  endtask

  // Starts a test, stops it in the given phase and raises mbist_en again the
  // given number of cycles later. The second rise must start a whole test,
  // which ends with mbist_done and a clean map, whatever phase the sequencer
  // was in when the enable fell.
  localparam string PHASES[4] = '{"ENTRY", "MARCH", "EXIT", "SETTLE"};

  task automatic restart_in(input string phase, input int gap);
    string what = $sformatf("restart %0d cycles after a stop in %s", gap, phase);
    int length = 0;

    mbist_en = 1'b1;
    cycles(1);
    run_into(phase);
    mbist_en = 1'b0;
    cycles(gap);
    check(!mbist_done, $sformatf("%s: no done after the stop", what));
    mbist_en = 1'b1;
    cycles(1);
    while (!mbist_done && length < 25000) begin
      cycles(1);
      length++;
    end
    check(mbist_done, $sformatf("%s: no mbist_done within %0d cycles of the second rise", what, length + 1));
    check(length > 10200 && length < 10420,
          $sformatf("%s: mbist_done %0d cycles after the second rise, expected a whole test of about 10,300",
                    what, length + 1));
    check(engine_abort && !mbist_fail && map == '0, $sformatf("%s: engine held and a clean result", what));
    mbist_en = 1'b0;
    cycles(20);
    check_sequencer_idle(what);
  endtask

  initial begin
    cycles(3);
    rst_n = 1'b1;
    cycles(3);
    functional_men = 1'b1;
    cycles(5);

    // CLEAN MEMORIES
    run_bist('0);

    // STUCK BIT IN BAND 5 (MACRO 7)
    stuck_macro = 7;
    run_bist(14'h0080);

    // STUCK BIT ON PORT B OF DELAY 256 (MACRO 12), FOUND IN THE SECOND PASS
    stuck_macro = 12;
    stuck_port_b = 1'b1;
    run_bist(14'h1000);

    // STUCK BIT IN DELAY 128 (MACRO 13)
    stuck_macro = 13;
    stuck_port_b = 1'b0;
    run_bist(14'h2000);

    // CUT SHORT: NO DONE, MEMORIES STILL MARKED INVALID
    stuck_macro = -1;
    mbist_en = 1'b1;
    cycles(3000);
    mbist_en = 1'b0;
    begin
      automatic int invalid_pulses = 0;
      repeat (20) begin
        if (memories_invalid) invalid_pulses++;
        check(!mbist_done, "no done after an early stop");
        cycles(1);
      end
      check(invalid_pulses == 1, "memories marked invalid after an early stop");
      check(!engine_abort, "engine abort released after an early stop");
    end

    // TEST MODE HOLDS THE ENGINE IDLE
    test_mode = 1'b1;
    functional_men = 1'b0;
    cycles(2);
    mbist_en = 1'b1;
    cycles(50);
    check(!engine_abort && !mbist.en && !mbist.block, "idle in test mode");
    mbist_en = 1'b0;
    test_mode = 1'b0;
    cycles(5);

    // MEMORIES_INVALID AT THE START AND AT DONE
    begin
      automatic int rises_before = invalid_rises;
      automatic int cycles_before = invalid_cycles;
      automatic int waited = 0;

      check(!memories_invalid, "memories_invalid low before the start");
      mbist_en = 1'b1;
      cycles(1);
      check(memories_invalid && engine_abort, "memories_invalid at the start");
      cycles(1);
      check(!memories_invalid, "start pulse lasts one cycle");
      while (!mbist_done && waited < 20000) begin
        cycles(1);
        waited++;
      end
      check(mbist_done && memories_invalid, "memories_invalid as DONE is entered");
      cycles(1);
      check(!memories_invalid, "DONE pulse lasts one cycle");
      cycles(50);
      check(mbist_done && engine_abort && !memories_invalid, "DONE held without a pulse");
      mbist_en = 1'b0;
      cycles(50);
      check_sequencer_idle("after DONE");
      check(invalid_rises - rises_before == 2 && invalid_cycles - cycles_before == 2,
            $sformatf("test to DONE: %0d memories_invalid pulses over %0d cycles, expected 2 over 2",
                      invalid_rises - rises_before, invalid_cycles - cycles_before));
    end

    // MEMORIES_INVALID AFTER A STOP
    stop_in("ENTRY");
    stop_in("MARCH");
    stop_in("EXIT");
    stop_in("SETTLE");

    // A RISE SOON AFTER A STOP STARTS A NEW TEST
    foreach (PHASES[phase]) begin
      for (int gap = 1; gap <= 10; gap++) begin
        restart_in(PHASES[phase], gap);
      end
    end

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
      $fatal(1, "tb_mbist failed");
    end
    $finish;
  end

endmodule
