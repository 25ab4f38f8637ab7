--- a/rtl/acq_regs.sv	2026-12-26 08:17:52.974496580 +0000
+++ b/rtl/acq_regs.sv	2026-12-26 08:17:53.129366673 +0000
@@ -81,6 +81,7 @@
   logic lost;
   logic capture_aborted_flag;
   logic code_refused;
+  logic run_refused;
   logic mbist_done_flag;
   logic mbist_fail_flag;
   logic [4:0] exponent;
@@ -175,7 +176,8 @@
 
   // CONTROL AND CODE WRITE
   // The code write strobe clears on the edge after the access, so it stays on
-  // the unit clock.
+  // the unit clock. RUN is refused without a valid code, and a memory test
+  // clears it, so that the engine never starts against the test background.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
@@ -183,8 +185,10 @@
     end else begin
       code_wr <= write && reg_addr == ADDR_CODE_HI && !running;
 
-      if (write && reg_addr == ADDR_CTRL) begin
-        run <= reg_wdata[0];
+      if (memories_invalid) begin
+        run <= 1'b0;
+      end else if (write && reg_addr == ADDR_CTRL) begin
+        run <= reg_wdata[0] && code_valid;
       end
     end
   end
@@ -198,6 +202,7 @@
       code_lo <= '0;
       code_wr_addr <= '0;
       code_wr_data <= '0;
+      run_refused <= 1'b0;
     end else begin
       if (shadow_write) begin
         for (int i = 0; i < 32; i++) begin
@@ -224,6 +229,13 @@
         code_wr_data <= {reg_wdata, code_lo};
         code_addr <= code_addr + 8'd1;
       end
+
+      // a refusal and its clear are accesses of their own
+      if (write && reg_addr == ADDR_CTRL && reg_wdata[0] && !code_valid) begin
+        run_refused <= 1'b1;
+      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[11]) begin
+        run_refused <= 1'b0;
+      end
     end
   end
 
@@ -276,7 +288,7 @@
   // READ
   assign status = {snapshots,
                    2'b00, mbist_fail_flag, mbist_done_flag,
-                   1'b0, code_refused, capture_aborted_flag, lost,
+                   run_refused, code_refused, capture_aborted_flag, lost,
                    2'b00, code_valid, band_valid,
                    searching, transforming, capturing, running};
 
--- a/tb/amur_acq_tb_pkg.sv
+++ b/tb/amur_acq_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam int STATUS_LOST            = 8;
   localparam int STATUS_CAPTURE_ABORTED = 9;
   localparam int STATUS_CODE_REFUSED    = 10;
+  localparam int STATUS_RUN_REFUSED     = 11;
   localparam int STATUS_MBIST_DONE      = 12;
   localparam int STATUS_MBIST_FAIL      = 13;
 
--- a/tb/amur_acq_tb.sv
+++ b/tb/amur_acq_tb.sv
@@ -798,6 +798,35 @@
     reg_write(ADDR_CTRL, {31'd0, run});
   endtask
 
+  // RUN is refused until a code word has been written after a reset or a
+  // BIST, and one word is enough.
+  task automatic load_code_word();
+    reg_write(ADDR_CODE_ADDR, 32'd0);
+    reg_write(ADDR_CODE_LO, code_memory[0][31:0]);
+    reg_write(ADDR_CODE_HI, code_memory[0][63:32]);
+  endtask
+
+  // The engine must stay idle for a while after a refused or cleared RUN
+  task automatic expect_idle(string what);
+    logic [31:0] status;
+    for (int k = 0; k < 4; k++) begin
+      wait_cycles(64);
+      read_status(status);
+      if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_CAPTURING] !== 1'b0) begin
+        report_error($sformatf("%s: STATUS 0x%08h, the engine started", what, status));
+        return;
+      end
+    end
+  endtask
+
+  // A RUN write without a valid code is acknowledged and not performed
+  task automatic refuse_run(string what);
+    reg_write(ADDR_CTRL, random_word() | 32'h1);
+    expect_register(ADDR_CTRL, 32'h0, '1, {"CTRL after a refused RUN ", what});
+    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, {"RUN_REFUSED after a refused RUN ", what});
+    expect_idle({"refused RUN ", what});
+  endtask
+
   // Both resets start asserted; rst_n is released after its minimum length.
   task automatic power_up(bit release_sample);
     step = "power-up";
@@ -822,7 +851,8 @@
       report_error($sformatf("MBIST_MAP reads 0x%04h, expected 0x%04h", value[13:0], expected_map));
   endtask
 
-  task automatic run_bist(logic [13:0] expected_map, bit stop_engine);
+  // With hold_run the host leaves RUN set, and the test must clear it.
+  task automatic run_bist(logic [13:0] expected_map, bit stop_engine, bit hold_run = 1'b0);
     longint start;
     longint length;
     logic [31:0] status;
@@ -832,7 +862,7 @@
     start = cycle;
     if (stop_engine) begin
       abort_snapshots();
-      set_run(1'b0);
+      if (!hold_run) set_run(1'b0);
     end
     wait_cycles(200);
     read_status(status);
@@ -1126,6 +1156,19 @@
     step = "defaults";
     check_defaults("default");
 
+    step = "RUN refused after power-up";
+    refuse_run("after power-up");
+    expect_register(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED, '1, "STATUS after a refused RUN");
+    reg_write(ADDR_STATUS, ~(32'h1 << STATUS_RUN_REFUSED));
+    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after writing other ones");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED);
+    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing 1 to RUN_REFUSED");
+    refuse_run("again");
+    reg_write(ADDR_STATUS, '1);
+    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing ones over RUN_REFUSED");
+    reg_write(ADDR_CTRL, random_word() & ~32'h1);
+    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after RUN = 0 without a code");
+
     step = "read and write";
     for (int pass = 0; pass < 3; pass++) begin
       for (int a = 0; a < 256; a++) begin
@@ -1226,6 +1269,23 @@
     pulse_main_reset(RESET_MINIMUM_NS);
     wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
     check_defaults("after the reset tests");
+
+    // The code memory still holds the words written before the resets
+    step = "RUN refused after rst_n";
+    refuse_run("after rst_n");
+    pulse_main_reset(RESET_MINIMUM_NS);
+    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
+    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n with RUN_REFUSED set");
+
+    step = "RUN after one code word";
+    reg_write(ADDR_CODE_LO, random_word());
+    reg_write(ADDR_CODE_HI, random_word());
+    set_run(1'b1);
+    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after RUN with one code word");
+    wait_cycles(RUN_START_CYCLES);
+    expect_register(ADDR_STATUS, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_CAPTURING) | (32'h1 << STATUS_CODE_VALID),
+                    '1, "STATUS after RUN with one code word");
+    set_run(1'b0);
   endtask
 
   // TEST: RESETS
@@ -1428,10 +1488,12 @@
     // A reset early in a transform, before its first stage has read the
     // capture buffers, must leave the engine free to capture again.
     step = "rst_n early in a transform";
+    load_code_word();
     set_run(1'b1);
     poll_snapshots(1, longint'(real'(SNAPSHOT_SAMPLES) * SAMPLE_PERIOD_NS / clk_period_ns) + 20000, status);
     pulse_main_reset(RESET_MINIMUM_NS);
     wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
+    load_code_word();
     set_run(1'b1);
     poll_status(STATUS_CAPTURING, 1'b1, 64, "capture after rst_n early in a transform", status);
     set_run(1'b0);
@@ -1439,7 +1501,8 @@
 
   // TEST: PEAKS AND MEMORY BIST
   // The design-review peak cases on their own code spectra, with BIST at
-  // idle, in a capture and in a search, and a clean start after each.
+  // idle, in a capture and in a search with RUN left set, and a clean start
+  // after each.
   task automatic start_case_snapshot(int entry, int ordinal);
     set_sample_reset(1'b0);
     load_code();
@@ -1477,7 +1540,26 @@
     wait_reports(entry_size[0] - 2);
     step = "BIST in a search";
     #(random_real(10.0, 500.0) * clk_period_ns);
-    run_bist(14'd0, 1'b1);
+    run_bist(14'd0, 1'b1, 1'b1);
+
+    // The BIST clears RUN with the code, so the engine stays idle until a
+    // code word and a new RUN.
+    step = "RUN held through BIST";
+    expect_register(ADDR_CTRL, 32'h0, '1, "CTRL after BIST with RUN held");
+    expect_idle("after BIST with RUN held");
+    refuse_run("after BIST");
+    load_code_word();
+    expect_status_bit(STATUS_CODE_VALID, 1'b1, "CODE_VALID after a code word");
+    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after a code word");
+    set_run(1'b1);
+    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after RUN with a code word");
+    wait_cycles(RUN_START_CYCLES);
+    expect_status_bit(STATUS_CAPTURING, 1'b1, "capture after RUN with a code word");
+    reg_write(ADDR_STATUS, ~(32'h1 << STATUS_RUN_REFUSED));
+    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after writing other ones");
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED);
+    expect_status_bit(STATUS_RUN_REFUSED, 1'b0, "RUN_REFUSED after writing 1");
+    set_run(1'b0);
 
     step = "phase0 snapshot";
     load_case("phase0");
--- a/tests/internal/amur_acq_internal_tb.sv
+++ b/tests/internal/amur_acq_internal_tb.sv
@@ -776,6 +776,13 @@
     reg_transfer(1'b0, address, '0, value);
   endtask
 
+  // RUN is refused after a reset or a memory test until a code word is
+  // written. The code's contents do not matter here, so one word of zeros
+  // is enough.
+  task automatic write_code_word();
+    reg_write(ADDR_CODE_HI, 32'h0);
+  endtask
+
   // Waits for a low clk phase in which the delay 256 memory or band 0 is enabled
   task automatic wait_enabled(bit band, int limit, string what);
     for (int k = 0; k < limit; k++) begin
@@ -1050,6 +1057,7 @@
     // transform, with an empty list, a fast capture and the square wave
     square_wave = 1'b1;
     sample_period_ns = LATE_SAMPLE_PERIOD_NS;
+    write_code_word();
     reg_write(ADDR_CTRL, 32'h1);
     wait_register("u_fft.stage", TRANSFORM_STAGE, 200000);
     reset_in("the transform",
@@ -1062,6 +1070,7 @@
     // started as well.
     reg_write(ADDR_HYP_SHADOW, 32'h0000_0003);
     reg_write(ADDR_HYP_COMMIT, 32'h0);
+    write_code_word();
     reg_write(ADDR_CTRL, 32'h1);
     for (int k = 0; k < 200000 && rpt_valid !== 1'b1; k++) @(negedge clk);
     if (rpt_valid !== 1'b1) fail("no report within 200,000 cycles of RUN");
@@ -1191,9 +1200,11 @@
     mbist_en = 1'b0;
     for (int k = 0; k < 2 * BIST_EXIT_CYCLES && mbist_done !== 1'b0; k++) @(negedge clk);
 
-    // four hypotheses, then RUN once the abort after the test has passed
+    // four hypotheses and a code word, then RUN once the abort after the
+    // test has passed
     reg_write(ADDR_HYP_SHADOW, 32'h0000_000f);
     reg_write(ADDR_HYP_COMMIT, 32'h0);
+    write_code_word();
     reg_write(ADDR_CTRL, 32'h1);
     for (int k = 0; k < 8192 && search_enable; k++) @(negedge clk);
     if (search_enable) fail("search gate still open after the memory test");
@@ -1254,6 +1265,7 @@
     // length and the report port are checked here.
     empty_watch = 1'b1;
     sample_period_ns = LATE_SAMPLE_PERIOD_NS;
+    write_code_word();
     reg_write(ADDR_CTRL, 32'h1);
     empty_armed = 1'b1;
     wait_flag(empty_begun, 200000, "the search after the reset");
--- a/tests/checks/four_state_tb.sv
+++ b/tests/checks/four_state_tb.sv
@@ -130,7 +130,9 @@
       errors++;
     end
 
+    // a code word first, or RUN is refused
     phase = "run";
+    transfer(1'b1, 8'h0A, 32'h0, value);
     transfer(1'b1, 8'h01, 32'h1, value);
     repeat (RUN_CYCLES) @(posedge clk);
 
--- a/tests/checks/report_latency_tb.sv
+++ b/tests/checks/report_latency_tb.sv
@@ -108,6 +108,7 @@
 
     reg_write(8'h10, HYPOTHESES);
     reg_write(8'h03, 32'h0);
+    reg_write(8'h0A, 32'h0);   // a code word, or RUN is refused
     reg_write(8'h01, 32'h1);
 
     // Past the last report, a drain frame's worth of cycles more, in which
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -268,13 +268,18 @@
     write_reg(8'h1F, 32'hffff_ffff);
     expect_reg(8'h1F, 32'h0, "unlisted 0x1F");
 
-    // CTRL
+    // CTRL WITHOUT A CODE
     expect_reg(8'h01, 32'h0, "CTRL default");
     write_reg(8'h01, 32'hffff_ffff);
-    check(run, "RUN set");
-    expect_reg(8'h01, 32'h1, "CTRL reads RUN only");
-    write_reg(8'h01, 32'h0);
-    check(!run, "RUN cleared");
+    check(!run, "RUN refused without a code");
+    expect_reg(8'h01, 32'h0, "CTRL after a refused RUN");
+    expect_reg(8'h02, 32'h0000_0800, "RUN_REFUSED set");
+    write_reg(8'h02, 32'hffff_f7ff);
+    expect_reg(8'h02, 32'h0000_0800, "RUN_REFUSED kept by a write to other bits");
+    write_reg(8'h02, 32'h0000_0800);
+    expect_reg(8'h02, 32'h0, "RUN_REFUSED cleared");
+    write_reg(8'h01, 32'hffff_fffe);
+    expect_reg(8'h02, 32'h0, "RUN = 0 not refused");
 
     // STATUS LEVELS
     running = 1'b1;
@@ -342,6 +347,15 @@
           "code word 255 written");
     expect_reg(8'h08, 32'h0, "CODE_ADDR wraps at 256");
     expect_reg(8'h02, 32'h0000_0020, "CODE_VALID set");
+
+    // CTRL WITH A CODE
+    write_reg(8'h01, 32'hffff_ffff);
+    check(run, "RUN set");
+    expect_reg(8'h01, 32'h1, "CTRL reads RUN only");
+    expect_reg(8'h02, 32'h0000_0020, "RUN with a code not refused");
+    write_reg(8'h01, 32'h0);
+    check(!run, "RUN cleared");
+
     running = 1'b1;
     write_reg(8'h0A, 32'h9999_9999);
     check(code_writes == 2, "CODE_HI refused while running");
@@ -381,6 +395,8 @@
     expect_reg(8'h05, 32'hdead_0010, "SAMPLE0 read only");
 
     // MEMORY BIST
+    write_reg(8'h01, 32'h1);
+    check(run, "RUN set before the memory test");
     mbist_map = 14'h2081;
     @(posedge clk);
     #1;
@@ -390,6 +406,7 @@
     @(posedge clk);
     #1;
     memories_invalid = 1'b0;
+    check(!run, "RUN cleared by the memory test");
     expect_reg(8'h07, 32'h0000_2081, "MBIST_MAP");
     expect_reg(8'h02, 32'h0000_3000, "MBIST_DONE and MBIST_FAIL, CODE_VALID cleared");
     mbist_done = 1'b0;
@@ -399,6 +416,17 @@
     expect_reg(8'h07, 32'h0000_2081, "MBIST_MAP read only");
     mbist_map = '0;
 
+    // RUN AFTER THE MEMORY TEST
+    // RUN_REFUSED and RUN are left set for the resets below.
+    write_reg(8'h01, 32'h1);
+    check(!run, "RUN refused after the memory test");
+    expect_reg(8'h02, 32'h0000_3800, "RUN_REFUSED after the memory test");
+    write_reg(8'h08, 32'h0000_0010);
+    write_reg(8'h0A, 32'h0000_0001);
+    expect_reg(8'h02, 32'h0000_3820, "CODE_VALID after one code word, RUN_REFUSED kept");
+    write_reg(8'h01, 32'h1);
+    check(run, "RUN performed after one code word");
+
     // RESET IN EACH HANDSHAKE PHASE
     for (int phase = 1; phase <= 4; phase++) begin
       reset_in_phase(phase);
@@ -418,8 +446,8 @@
     release_reset();
     #(5 * 8.138 + 1);
     write_reg(8'h01, 32'h1);
-    check(run, "write 5 cycles after reset performed");
-    expect_reg(8'h02, 32'h0, "no LOST for a later request");
+    check(!run, "RUN refused 5 cycles after reset");
+    expect_reg(8'h02, 32'h0000_0800, "write 5 cycles after reset performed: RUN_REFUSED and no LOST");
 
     if (errors == 0) begin
       $display("PASS tb_regs");
