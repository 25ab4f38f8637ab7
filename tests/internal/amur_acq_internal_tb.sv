`timescale 1ns / 1ps

package amur_acq_internal_pkg;

  // WINDOWS SET BY THE BENCH
  bit idle_window = 1'b0;
  bit test_window = 1'b0;
  bit reset_window = 1'b0;

  // WATCHER STATE
  int       errors = 0;
  int       gates_watched = 0;
  int       gates_seen_running = 0;
  int       macros_watched = 0;
  int       bands_watched = 0;
  int       delay_256_watched = 0;
  int       roots_watched = 0;
  int       roots_seen_shifting = 0;
  bit [7:0] band_enabled = '0;
  bit       delay_256_enabled = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int find(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return k;
    return -1;
  endfunction

  // Unit gates that the engine opens, and the delay-line gates behind them
  function automatic bit is_engine_gate(string name);
    return find(name, "u_fft_gate") >= 0 || find(name, "u_fft_east_gate") >= 0
        || find(name, "u_specmul_gate") >= 0
        || find(name, "u_ifft_gate") >= 0 || find(name, "u_ifft_middle_gate") >= 0
        || find(name, "u_ifft_late_gate") >= 0 || find(name, "u_peak_gate") >= 0
        || find(name, "g_flops") >= 0;
  endfunction

  function automatic int band_of(string name);
    int at;
    at = find(name, "g_bank[");
    if (at < 0 || find(name, "u_fft") < 0) return -1;
    return name.getc(at + 7) - "0";
  endfunction

endpackage

// GATE WATCHER
module amur_acq_gate_watch (
  input logic gated_clk
);

  import amur_acq_internal_pkg::*;

  string name;
  bit    watched = 1'b0;
  bit    seen_running = 1'b0;

  initial begin
    name = $sformatf("%m");
    watched = is_engine_gate(name);
    if (watched) gates_watched++;
  end

  always @(posedge gated_clk) begin
    if (watched) begin
      if (idle_window) fail($sformatf("%s: gated clock rose while the engine was idle", name));
      else if (!seen_running) begin
        seen_running = 1'b1;
        gates_seen_running++;
      end
    end
  end

endmodule

// MACRO WATCHER
module amur_acq_macro_watch (
  input logic a_men,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic b_men,
  input logic b_bist_en,
  input logic b_bist_men
);

  import amur_acq_internal_pkg::*;

  string name;
  int    band = -1;
  bit    delay_256 = 1'b0;

  initial begin
    name = $sformatf("%m");
    band = band_of(name);
    delay_256 = find(name, "g_256") >= 0;
    macros_watched++;
    if (band >= 0) bands_watched++;
    if (delay_256) delay_256_watched++;
  end

  always @(a_men) begin
    if (band >= 0) band_enabled[band] = a_men;
    if (delay_256) delay_256_enabled = a_men;
  end

  wire enabled = a_men || a_bist_en || a_bist_men || b_men || b_bist_en || b_bist_men;

  always @(test_window, reset_window, enabled) begin
    string mode;
    if (enabled && (test_window || reset_window)) begin
      mode = test_window ? "with test_mode high" : "in reset";
      fail($sformatf("%s: memory enable high %s (A %b%b%b, B %b%b%b)", name, mode,
                     a_men, a_bist_en, a_bist_men, b_men, b_bist_en, b_bist_men));
    end
  end

endmodule

// STAGGER ROOT WATCHER
// In simulation the delay cells take no time, so every stagger root must
// carry clk itself in every mode, and in shift its delayed input too.
module amur_acq_root_watch (
  input logic clk0,
  input logic clk1,
  input logic select,
  input logic root_clk
);

  import amur_acq_internal_pkg::*;

  string name;
  bit    watched = 1'b0;
  int    shift_edges = 0;

  initial begin
    name = $sformatf("%m");
    watched = find(name, "u_stagger") >= 0;
    if (watched) roots_watched++;
  end

  always @(clk0, clk1, select) begin
    #0.001;
    if (watched && select === 1'b1 && root_clk !== clk0)
      fail($sformatf("%s: root is %b where clk is %b in shift", name, root_clk, clk0));
  end

  always @(posedge root_clk) begin
    if (watched && select === 1'b1) begin
      if (shift_edges == 0) roots_seen_shifting++;
      shift_edges++;
    end
  end

endmodule

// BINDS
// The watchers hang on the kit's gating cell and the SRAM model, which keep
// their instance names both in the RTL and in a flattened netlist, so the
// same bench runs on either.
bind sg13g2_slgcp_1 amur_acq_gate_watch u_gate_watch (.gated_clk(GCLK));

bind sg13g2_mux2_2 amur_acq_root_watch u_root_watch (.clk0(A0), .clk1(A1), .select(S), .root_clk(X));

bind amur_acq_sram_model amur_acq_macro_watch u_macro_watch (
  .a_men     (a_men),
  .a_bist_en (a_bist_en),
  .a_bist_men(a_bist_men),
  .b_men     (b_men),
  .b_bist_en (b_bist_en),
  .b_bist_men(b_bist_men)
);

module amur_acq_internal_tb;

  import amur_acq_tb_pkg::*;
  import amur_acq_internal_pkg::*;

  // EXPECTED WATCHERS
  localparam int ENGINE_GATES = 14;   // seven unit gates, seven delay-line gates
  localparam int MACROS = 14;
  localparam int BANDS = 8;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [1:0]  smp_i = '0;
  logic [1:0]  smp_q = '0;
  wire         rpt_valid;
  wire  [8:0]  rpt_hyp;
  wire  [15:0] rpt_best_mag;
  wire  [9:0]  rpt_best_phase;
  wire  [15:0] rpt_second_mag;
  wire  [9:0]  rpt_second_phase;
  wire  [4:0]  rpt_exp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  amur_acq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .rpt_valid       (rpt_valid),
    .rpt_hyp         (rpt_hyp),
    .rpt_best_mag    (rpt_best_mag),
    .rpt_best_phase  (rpt_best_phase),
    .rpt_second_mag  (rpt_second_mag),
    .rpt_second_phase(rpt_second_phase),
    .rpt_exp         (rpt_exp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // CLOCKS
  real clk_period_ns = 8.138;
  bit  clk_hold = 1'b0;
  bit  clk_parked = 1'b0;
  bit  clk_slow = 1'b0;

  initial begin : main_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.138;
    #(clk_period_ns / 4.0);
    forever begin
      if (clk_hold) begin
        clk_parked = 1'b1;
        wait (!clk_hold);
        clk_parked = 1'b0;
      end
      clk = 1'b1;
      #((clk_slow ? SHIFT_PERIOD_NS : clk_period_ns) / 2.0);
      clk = 1'b0;
      #((clk_slow ? SHIFT_PERIOD_NS : clk_period_ns) / 2.0);
    end
  end

  initial begin : sample_clock
    #(SAMPLE_PERIOD_NS / 3.0);
    forever begin
      smp_clk = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      smp_clk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  // Samples change away from the sampling edge
  logic [31:0] noise = 32'h1d87_2b41;

  always @(negedge smp_clk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    {smp_q, smp_i} = noise[3:0];
  end

  // test_mode and scan_en change only with clk stopped low for a shift period
  task automatic park_clock();
    @(negedge clk);
    clk_hold = 1'b1;
    wait (clk_parked);
    #(SHIFT_PERIOD_NS);
  endtask

  task automatic restart_clock(bit slow, int cycles);
    clk_slow = slow;
    clk_hold = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER PORT
  task automatic reg_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge clk);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, '0, value);
  endtask

  // Waits for a low clk phase in which the delay 256 memory or band 0 is enabled
  task automatic wait_enabled(bit band, int limit, string what);
    for (int k = 0; k < limit; k++) begin
      @(negedge clk);
      #1;
      if (band ? band_enabled[0] : delay_256_enabled) return;
    end
    fail($sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  task automatic finish_run();
    if (gates_watched != ENGINE_GATES)
      fail($sformatf("%0d engine clock gates watched, expected %0d", gates_watched, ENGINE_GATES));
    if (gates_seen_running != gates_watched)
      fail($sformatf("only %0d of %0d engine clock gates ever ran", gates_seen_running, gates_watched));
    if (macros_watched != MACROS || bands_watched != BANDS || delay_256_watched != 1)
      fail($sformatf("%0d macros, %0d bands and %0d delay 256 macros watched, expected %0d, %0d and 1",
                     macros_watched, bands_watched, delay_256_watched, MACROS, BANDS));
    if (roots_watched != 4 || roots_seen_shifting != 4)
      fail($sformatf("%0d stagger roots watched and %0d seen in shift, expected 4 and 4",
                     roots_watched, roots_seen_shifting));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL, %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG AND ERROR STOP
  initial begin : watchdog
    #(4.0e6);
    fail("watchdog expired");
    finish_run();
  end

  initial begin : error_stop
    wait (errors >= 20);
    finish_run();
  end

  // MAIN
  logic [31:0] value;

  initial begin : main
    // power-up reset
    #(RESET_MINIMUM_NS + 100.0);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(64);

    // idle engine, host reads only
    @(negedge clk);
    #1;
    idle_window = 1'b1;
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_RUNNING] !== 1'b0) fail("engine running before RUN");
    wait_cycles(400);
    @(negedge clk);
    #1;
    idle_window = 1'b0;

    // four hypotheses, then RUN
    reg_write(ADDR_HYP_SHADOW, 32'h0000_000f);
    reg_write(ADDR_HYP_COMMIT, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);

    // capture and shift with a frame in the delay 256 memory
    wait_enabled(1'b0, 400000, "a frame in the delay 256 memory");
    park_clock();
    if (!delay_256_enabled) fail("delay 256 memory idle when test_mode rose");
    test_mode = 1'b1;
    #1;
    test_window = 1'b1;
    restart_clock(1'b1, 4);
    park_clock();
    scan_en = 1'b1;
    restart_clock(1'b1, 16);
    park_clock();
    scan_en = 1'b0;
    restart_clock(1'b1, 2);
    park_clock();
    test_window = 1'b0;
    #1;
    test_mode = 1'b0;
    #(SHIFT_PERIOD_NS);
    restart_clock(1'b0, 1);

    // reset while band 0 is accessed
    // rst_n falls 1 ns into a low clk phase, so the enables have about 3 ns
    // to fall before the first rising edge in reset.
    wait_enabled(1'b1, 400000, "an access to band 0");
    $display("reset asserted with bands 0x%02h enabled", band_enabled);
    rst_n = 1'b0;
    #1;
    reset_window = 1'b1;
    #(RESET_MINIMUM_NS);
    reset_window = 1'b0;
    #1;
    rst_n = 1'b1;
    wait_cycles(64);

    finish_run();
  end

endmodule
