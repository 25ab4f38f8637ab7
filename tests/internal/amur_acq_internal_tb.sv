`timescale 1ns / 1ps

package amur_acq_internal_pkg;

  // WINDOWS SET BY THE BENCH
  bit idle_window = 1'b0;
  bit test_window = 1'b0;
  bit reset_window = 1'b0;
  bit active_window = 1'b0;         // functional running counts, outside reset and test
  bit search_window = 1'b0;         // edge counts of the new gates
  bit band_write_window = 1'b0;     // no band write from the first frame to the search end

  // WATCHER STATE
  int       errors = 0;
  int       gates_watched = 0;
  int       gates_seen_running = 0;
  int       macros_watched = 0;
  int       bands_watched = 0;
  int       delay_256_watched = 0;
  int       roots_watched = 0;
  int       roots_seen_shifting = 0;
  int       search_gates_found = 0;
  int       gates_forced = 0;
  bit [7:0] band_enabled = '0;
  bit       delay_256_enabled = 1'b0;
  bit       search_enable = 1'b0;   // enable of the peak unit's gate

  // GATES OF RELEASE 1.2
  string    new_gate_paths[$];
  int       new_gate_runs[$];
  int       new_gate_window_edges[$];

  // REGISTERS WATCHED THROUGH A RESET
  string       register_paths[$];
  logic [63:0] register_resets[$];
  logic [63:0] register_values[$];
  bit          register_seen[$];        // away from its reset value since the last reset
  bit          register_seen_before[$]; // away from it before some checked reset
  int          main_reset_syncs = 0;
  int          main_reset_falls = 0;
  realtime     main_reset_fell_at = 0.0;
  bit          stuck_fault = 1'b0;      // bit 0 of word 5 reads 1 in every macro
  event        sample_registers;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int find(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return k;
    return -1;
  endfunction

  // Instance path below dut, the same in the RTL and in a flattened netlist,
  // whose escaped names carry a backslash and a trailing space.
  function automatic string gate_path(string full);
    string clean = "";
    int    at;
    for (int k = 0; k < full.len(); k++)
      if (full.getc(k) != "\\" && full.getc(k) != " ") clean = $sformatf("%s%c", clean, full.getc(k));
    at = find(clean, "dut.");
    if (at >= 0) clean = clean.substr(at + 4, clean.len() - 1);
    at = find(clean, ".u_cell.u_gate_watch");
    if (at < 0) at = find(clean, ".u_gate_watch");
    if (at >= 0) clean = clean.substr(0, at - 1);
    return clean;
  endfunction

  // Wildcard match, where * stands for any text
  function automatic bit fits(string text, string pattern);
    int t = 0;
    int p = 0;
    int star = -1;
    int mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern.getc(p) == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (p < pattern.len() && pattern.getc(p) == text.getc(t)) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern.getc(p) == "*") p++;
    return p == pattern.len();
  endfunction

  // Gates of release 1.1: the unit gates at the top, the SRAM wrappers' gates
  // and the inverse pipeline's delay-line gates
  function automatic bit is_unit_gate(string path);
    return path == "u_capture_gate" || path == "u_control_gate" || path == "u_mbist_gate"
        || path == "u_port_gate" || path == "u_fft_gate" || path == "u_fft_east_gate"
        || path == "u_specmul_gate" || path == "u_ifft_gate" || path == "u_ifft_middle_gate"
        || path == "u_ifft_late_gate" || path == "u_peak_gate";
  endfunction

  function automatic bit is_old_gate(string path);
    return is_unit_gate(path) || fits(path, "*.u_clock_gate");
  endfunction

  // Unit gates that the engine opens, and the delay-line gates behind them
  function automatic bit is_engine_gate(string path);
    return path == "u_fft_gate" || path == "u_fft_east_gate" || path == "u_specmul_gate"
        || path == "u_ifft_gate" || path == "u_ifft_middle_gate" || path == "u_ifft_late_gate"
        || path == "u_peak_gate" || fits(path, "*g_flops.u_delay.u_clock_gate");
  endfunction

  // New gates inside the units that the engine opens
  function automatic bit is_engine_unit_gate(string path);
    return !is_old_gate(path) && (fits(path, "u_fft.*") || fits(path, "u_specmul.*")
                                  || fits(path, "u_ifft.*") || fits(path, "u_peak.*"));
  endfunction

  // SEARCH WINDOW BOUNDS
  // Clock edges that a new gate may pass in 1,024 cycles of the search, by
  // the first pattern that its path matches. No capture starts or ends and
  // no host access or memory test comes in the window. The search gate opens
  // for eight cycles at each take of a hypothesis, and the tag and report
  // gates once or twice a frame. The peak unit's pipeline and list gates
  // follow its input valid, which is high from the first output of the
  // first frame on, about three quarters of the window.
  string BOUND_PATTERNS [] = '{
    "*u_collar_gate",
    "*u_collar_read_gate",
    "u_fft.*",
    "u_ctrl.u_next_hyp.*",
    "u_ctrl.*",
    "u_regs.u_report_gate",
    "u_regs.*",
    "u_mbist.*",
    "u_capture.*",
    "u_specmul.*",
    "u_ifft.*",
    "u_peak.u_pipeline_gate",
    "u_peak.u_list_gate",
    "u_peak.*"
  };
  real BOUND_EDGES [] = '{0.0, 0.0, 0.0, 12.0, 2.0, 2.0, 0.0, 0.0, 0.0, 2.0, 4.0, 800.0, 800.0, 2.0};
  real DEFAULT_BOUND_EDGES = 8.0;

  function automatic real bound_of(string path);
    foreach (BOUND_PATTERNS[k])
      if (fits(path, BOUND_PATTERNS[k])) return BOUND_EDGES[k];
    return DEFAULT_BOUND_EDGES;
  endfunction

  function automatic int band_of(string name);
    int at;
    at = find(name, "g_bank[");
    if (at < 0 || find(name, "u_fft") < 0) return -1;
    return name.getc(at + 7) - "0";
  endfunction

  // Path below dut of the instance that holds a bound watcher
  function automatic string owner_path(string full);
    int at;
    int last = -1;
    at = find(full, "dut.");
    if (at >= 0) full = full.substr(at + 4, full.len() - 1);
    for (int k = 0; k < full.len(); k++)
      if (full.getc(k) == ".") last = k;
    return last > 0 ? full.substr(0, last - 1) : "";
  endfunction

  function automatic int register_slot(string path);
    foreach (register_paths[k])
      if (register_paths[k] == path) return k;
    return -1;
  endfunction

endpackage

// GATE WATCHER
module amur_acq_gate_watch (
  input logic gated_clk,
  input logic enable
);

  import amur_acq_internal_pkg::*;

  string name;
  string path;
  bit    watched = 1'b0;
  bit    engine = 1'b0;
  bit    seen_running = 1'b0;
  bit    seen_idle = 1'b0;
  bit    search = 1'b0;
  int    slot = -1;

  initial begin
    string pattern;
    name = $sformatf("%m");
    path = gate_path(name);
    watched = is_engine_gate(path);
    engine = watched || is_engine_unit_gate(path);
    search = path == "u_peak_gate";
    if (watched) gates_watched++;
    if (search) search_gates_found++;
    if (!is_old_gate(path)) begin
      slot = new_gate_paths.size();
      new_gate_paths.push_back(path);
      new_gate_runs.push_back(0);
      new_gate_window_edges.push_back(0);
    end

    // BAD INPUTS
    // +force_open=PATTERN and +force_closed=PATTERN hold the enable of the
    // gates that match high or low for the whole run, +close_in_search=PATTERN
    // low from the first frame of the search on.
    if ($value$plusargs("force_open=%s", pattern) && fits(path, pattern)) begin
      $display("enable of %s forced high", path);
      gates_forced++;
      force sg13g2_slgcp_1.GATE = 1'b1;
    end
    if ($value$plusargs("force_closed=%s", pattern) && fits(path, pattern)) begin
      $display("enable of %s forced low", path);
      gates_forced++;
      force sg13g2_slgcp_1.GATE = 1'b0;
    end
    if ($value$plusargs("close_in_search=%s", pattern) && fits(path, pattern)) begin
      gates_forced++;
      wait (band_write_window);
      $display("enable of %s forced low from the first frame", path);
      force sg13g2_slgcp_1.GATE = 1'b0;
    end
  end

  always @(enable) begin
    if (search) search_enable = enable;
  end

  always @(posedge gated_clk) begin
    if (engine && idle_window && !seen_idle) begin
      seen_idle = 1'b1;
      fail($sformatf("%s: gated clock rose while the engine was idle", path));
    end
    if (watched && !idle_window && !seen_running) begin
      seen_running = 1'b1;
      gates_seen_running++;
    end
    if (slot >= 0) begin
      if (active_window && !test_window) new_gate_runs[slot]++;
      if (search_window) new_gate_window_edges[slot]++;
    end
  end

endmodule

// MACRO WATCHER
module amur_acq_macro_watch (
  input logic a_men,
  input logic a_wen,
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
  bit    write_seen = 1'b0;

  initial begin
    name = $sformatf("%m");
    band = band_of(name);
    delay_256 = find(name, "g_256") >= 0;
    macros_watched++;
    if (band >= 0) bands_watched++;
    if (delay_256) delay_256_watched++;
  end

  // +force_band_write=N holds the write enable of band N high in the
  // search, a bad input for the check below.
  initial begin
    int forced_band;
    if ($value$plusargs("force_band_write=%d", forced_band) && forced_band == band && band >= 0) begin
      wait (band_write_window);
      $display("write enable of band %0d forced high", band);
      force amur_acq_sram_model.a_wen = 1'b1;
    end
  end

  // +test=reset_clears reads bit 0 of word 5 as 1 in its memory tests
  always @(stuck_fault) begin
    if (stuck_fault) force amur_acq_sram_model.stuck_mask = 1;
    else release amur_acq_sram_model.stuck_mask;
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

  // A band write enable left high after the transform turns the search's
  // band reads into writes.
  always @(band_write_window, a_wen) begin
    if (band >= 0 && band_write_window && a_wen !== 1'b0 && !write_seen) begin
      write_seen = 1'b1;
      fail($sformatf("band %0d: write enable %b during the search (men %b)", band, a_wen, a_men));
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

// RESET WATCHER
// One register with an asynchronous reset, bound into its RTL module. A
// flattened netlist has none of these modules, so there it binds nowhere.
// The register is read only on sample_registers, because a watch on every
// change slowed the internal run by 40%.
module amur_acq_reset_watch #(
  parameter string  NAME = "",
  parameter longint RESET = 0,
  parameter bit     LIVE = 1'b1       // low where the instance ties the register off
) (
  input logic [63:0] value
);

  import amur_acq_internal_pkg::*;

  int slot = -1;

  initial begin
    if (LIVE) begin
      slot = register_paths.size();
      register_paths.push_back({owner_path($sformatf("%m")), ".", NAME});
      register_resets.push_back(64'(RESET));
      register_values.push_back(value);
      register_seen.push_back(1'b0);
      register_seen_before.push_back(1'b0);
    end
  end

  always @(sample_registers) begin
    if (slot >= 0) begin
      register_values[slot] = value;
      if (value != 64'(RESET)) register_seen[slot] = 1'b1;
    end
  end

endmodule

// MAIN RESET WATCHER
module amur_acq_reset_sync_watch (
  input logic rst_n_out
);

  import amur_acq_internal_pkg::*;

  bit main_sync = 1'b0;

  initial begin
    main_sync = find($sformatf("%m"), "u_main_reset_sync") >= 0;
    if (main_sync) main_reset_syncs++;
  end

  always @(negedge rst_n_out) begin
    if (main_sync) begin
      main_reset_falls++;
      main_reset_fell_at = $realtime;
    end
  end

endmodule

// BINDS
// The watchers hang on the kit's gating cell and the SRAM model, which keep
// their instance names both in the RTL and in a flattened netlist, so the
// same bench runs on either.
bind sg13g2_slgcp_1 amur_acq_gate_watch u_gate_watch (.gated_clk(GCLK), .enable(GATE));

bind sg13g2_mux2_2 amur_acq_root_watch u_root_watch (.clk0(A0), .clk1(A1), .select(S), .root_clk(X));

bind amur_acq_sram_model amur_acq_macro_watch u_macro_watch (
  .a_men     (a_men),
  .a_wen     (a_wen),
  .a_bist_en (a_bist_en),
  .a_bist_men(a_bist_men),
  .b_men     (b_men),
  .b_bist_en (b_bist_en),
  .b_bist_men(b_bist_men)
);

// REGISTERS WITH AN ASYNCHRONOUS RESET
// Every one in the collars, the BIST sequencer, the forward transform, the
// spectral multiply, the inverse pipeline, the peak unit and the control
// unit, less the data words, tags and report fields. Also left out are the
// registers that the reset run never moves (the sequencer's results and
// stop flag, the control unit's capture restart wait) and the peak unit's
// report_due, which serves only an assertion.

// collar bus, read checks and fail flag
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.block")) u_reset_bus_block (.value(bus.block));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.en")) u_reset_bus_en (.value(bus.en));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.port_b")) u_reset_bus_port_b (.value(bus.port_b));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.men")) u_reset_bus_men (.value(bus.men));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.wen")) u_reset_bus_wen (.value(bus.wen));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.ren")) u_reset_bus_ren (.value(bus.ren));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.addr")) u_reset_bus_addr (.value(bus.addr));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.data")) u_reset_bus_data (.value(bus.data));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("bus.clear")) u_reset_bus_clear (.value(bus.clear));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("check_a")) u_reset_check_a (.value(check_a));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("check_b"), .LIVE(TWO_PORT)) u_reset_check_b (.value(check_b));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("expected")) u_reset_expected (.value(expected));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("compare_a")) u_reset_compare_a (.value(compare_a));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("compare_b"), .LIVE(TWO_PORT)) u_reset_compare_b (.value(compare_b));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("compare_expected")) u_reset_compare_expected (.value(compare_expected));
bind acq_mbist_collar amur_acq_reset_watch #(.NAME("fail")) u_reset_fail (.value(fail));

// BIST sequencer
bind acq_mbist amur_acq_reset_watch #(.NAME("state")) u_reset_state (.value(state));
bind acq_mbist amur_acq_reset_watch #(.NAME("wait_count")) u_reset_wait_count (.value(wait_count));
bind acq_mbist amur_acq_reset_watch #(.NAME("element")) u_reset_element (.value(element));
bind acq_mbist amur_acq_reset_watch #(.NAME("op")) u_reset_op (.value(op));
bind acq_mbist amur_acq_reset_watch #(.NAME("address")) u_reset_address (.value(address));
bind acq_mbist amur_acq_reset_watch #(.NAME("port_b")) u_reset_port_b (.value(port_b));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.block")) u_reset_mbist_block (.value(mbist.block));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.en")) u_reset_mbist_en (.value(mbist.en));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.port_b")) u_reset_mbist_port_b (.value(mbist.port_b));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.men")) u_reset_mbist_men (.value(mbist.men));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.wen")) u_reset_mbist_wen (.value(mbist.wen));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.ren")) u_reset_mbist_ren (.value(mbist.ren));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.addr")) u_reset_mbist_addr (.value(mbist.addr));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.data")) u_reset_mbist_data (.value(mbist.data));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist.clear")) u_reset_mbist_clear (.value(mbist.clear));
bind acq_mbist amur_acq_reset_watch #(.NAME("engine_abort")) u_reset_engine_abort (.value(engine_abort));
bind acq_mbist amur_acq_reset_watch #(.NAME("mbist_en_last")) u_reset_mbist_en_last (.value(mbist_en_last));
bind acq_mbist amur_acq_reset_watch #(.NAME("memories_invalid")) u_reset_memories_invalid (.value(memories_invalid));

// forward transform
bind acq_fft amur_acq_reset_watch #(.NAME("running")) u_reset_running (.value(running));
bind acq_fft amur_acq_reset_watch #(.NAME("stage")) u_reset_stage (.value(stage));
bind acq_fft amur_acq_reset_watch #(.NAME("tick")) u_reset_tick (.value(tick));
bind acq_fft amur_acq_reset_watch #(.NAME("done")) u_reset_done (.value(done));
bind acq_fft amur_acq_reset_watch #(.NAME("capture_free")) u_reset_capture_free (.value(capture_free));
bind acq_fft amur_acq_reset_watch #(.NAME("shift")) u_reset_shift (.value(shift));
bind acq_fft amur_acq_reset_watch #(.NAME("ge64")) u_reset_ge64 (.value(ge64));
bind acq_fft amur_acq_reset_watch #(.NAME("ge32")) u_reset_ge32 (.value(ge32));
bind acq_fft amur_acq_reset_watch #(.NAME("exponent")) u_reset_exponent (.value(exponent));
bind acq_fft amur_acq_reset_watch #(.NAME("rq_valid[0]")) u_reset_rq_valid0 (.value(rq_valid[0]));
bind acq_fft amur_acq_reset_watch #(.NAME("cap_rd_en")) u_reset_cap_rd_en (.value(cap_rd_en));
bind acq_fft amur_acq_reset_watch #(.NAME("cap_rd_addr")) u_reset_cap_rd_addr (.value(cap_rd_addr));
bind acq_fft amur_acq_reset_watch #(.NAME("write_active")) u_reset_write_active (.value(write_active));
bind acq_fft amur_acq_reset_watch #(.NAME("wq_valid[0]")) u_reset_wq_valid0 (.value(wq_valid[0]));
bind acq_fft amur_acq_reset_watch #(.NAME("load_valid")) u_reset_load_valid (.value(load_valid));
bind acq_fft amur_acq_reset_watch #(.NAME("group_valid")) u_reset_group_valid (.value(group_valid));
bind acq_fft amur_acq_reset_watch #(.NAME("stage_valid")) u_reset_stage_valid (
  .value({stage_valid[3], stage_valid[2], stage_valid[1], stage_valid[0]})
);
bind acq_fft_bank amur_acq_reset_watch #(.NAME("men_q")) u_reset_men_q (.value(men_q));

// spectral multiply
bind acq_specmul amur_acq_reset_watch #(.NAME("issue_valid")) u_reset_issue_valid (.value(issue_valid));
bind acq_specmul amur_acq_reset_watch #(.NAME("issue_zero")) u_reset_issue_zero (.value(issue_zero));
bind acq_specmul amur_acq_reset_watch #(.NAME("element")) u_reset_element (.value(element));
bind acq_specmul amur_acq_reset_watch #(.NAME("srch_rd_en")) u_reset_srch_rd_en (.value(srch_rd_en));
bind acq_specmul amur_acq_reset_watch #(.NAME("srch_rd_bin")) u_reset_srch_rd_bin (.value(srch_rd_bin));
bind acq_specmul amur_acq_reset_watch #(.NAME("frame_read_done")) u_reset_frame_read_done (.value(frame_read_done));
bind acq_specmul amur_acq_reset_watch #(.NAME("code_read")) u_reset_code_read (.value(code_read));
bind acq_specmul amur_acq_reset_watch #(.NAME("code_read_addr")) u_reset_code_read_addr (.value(code_read_addr));
bind acq_specmul amur_acq_reset_watch #(.NAME("wait_valid")) u_reset_wait_valid (.value(wait_valid));
bind acq_specmul amur_acq_reset_watch #(.NAME("wait_first")) u_reset_wait_first (.value(wait_first));
bind acq_specmul amur_acq_reset_watch #(.NAME("wait_zero")) u_reset_wait_zero (.value(wait_zero));
bind acq_specmul amur_acq_reset_watch #(.NAME("wait_lane")) u_reset_wait_lane (.value(wait_lane));
bind acq_specmul amur_acq_reset_watch #(.NAME("operand_valid")) u_reset_operand_valid (.value(operand_valid));
bind acq_specmul amur_acq_reset_watch #(.NAME("operand_first")) u_reset_operand_first (.value(operand_first));
bind acq_specmul amur_acq_reset_watch #(.NAME("partial_valid")) u_reset_partial_valid (.value(partial_valid));
bind acq_specmul amur_acq_reset_watch #(.NAME("partial_first")) u_reset_partial_first (.value(partial_first));
bind acq_specmul amur_acq_reset_watch #(.NAME("out_valid")) u_reset_out_valid (.value(out_valid));
bind acq_specmul amur_acq_reset_watch #(.NAME("out_first")) u_reset_out_first (.value(out_first));

// inverse pipeline
bind acq_ifft amur_acq_reset_watch #(.NAME("input_position")) u_reset_input_position (.value(input_position));
bind acq_ifft amur_acq_reset_watch #(.NAME("entering_valid")) u_reset_entering_valid (.value(entering_valid));
bind acq_ifft amur_acq_reset_watch #(.NAME("waiting_valid")) u_reset_waiting_valid (.value(waiting_valid));
bind acq_ifft amur_acq_reset_watch #(.NAME("output_position")) u_reset_output_position (.value(output_position));
bind acq_ifft amur_acq_reset_watch #(.NAME("out_valid")) u_reset_out_valid (.value(out_valid));
bind acq_ifft amur_acq_reset_watch #(.NAME("out_first")) u_reset_out_first (.value(out_first));
bind acq_ifft amur_acq_reset_watch #(.NAME("out_last")) u_reset_out_last (.value(out_last));
bind acq_ifft amur_acq_reset_watch #(.NAME("active")) u_reset_active (.value(active));
bind acq_ifft_stage amur_acq_reset_watch #(.NAME("count")) u_reset_count (.value(count));
bind acq_ifft_twiddle amur_acq_reset_watch #(.NAME("count")) u_reset_count (.value(count));
bind acq_ifft_delay_pair amur_acq_reset_watch #(.NAME("write_phase")) u_reset_write_phase (.value(write_phase));
bind acq_ifft_delay_pair amur_acq_reset_watch #(.NAME("addr")) u_reset_addr (.value(addr));
bind acq_ifft_delay_pair amur_acq_reset_watch #(.NAME("read_check_due")) u_reset_read_check_due (.value(read_check_due));
bind acq_ifft_delay_ram amur_acq_reset_watch #(.NAME("write_addr")) u_reset_write_addr (.value(write_addr));
bind acq_ifft_delay_ram amur_acq_reset_watch #(.NAME("read_addr"), .RESET(2)) u_reset_read_addr (
  .value(read_addr)
);
bind acq_ifft_delay_ram amur_acq_reset_watch #(.NAME("read_check_due")) u_reset_read_check_due (.value(read_check_due));

// peak unit
bind acq_peak amur_acq_reset_watch #(.NAME("frame_open")) u_reset_frame_open (.value(frame_open));
bind acq_peak amur_acq_reset_watch #(.NAME("input_valid")) u_reset_input_valid (.value(input_valid));
bind acq_peak amur_acq_reset_watch #(.NAME("absolute_valid")) u_reset_absolute_valid (.value(absolute_valid));
bind acq_peak amur_acq_reset_watch #(.NAME("order_valid")) u_reset_order_valid (.value(order_valid));
bind acq_peak amur_acq_reset_watch #(.NAME("magnitude_valid")) u_reset_magnitude_valid (.value(magnitude_valid));
bind acq_peak amur_acq_reset_watch #(.NAME("input_first")) u_reset_input_first (.value(input_first));
bind acq_peak amur_acq_reset_watch #(.NAME("input_last")) u_reset_input_last (.value(input_last));
bind acq_peak amur_acq_reset_watch #(.NAME("absolute_first")) u_reset_absolute_first (.value(absolute_first));
bind acq_peak amur_acq_reset_watch #(.NAME("absolute_last")) u_reset_absolute_last (.value(absolute_last));
bind acq_peak amur_acq_reset_watch #(.NAME("order_first")) u_reset_order_first (.value(order_first));
bind acq_peak amur_acq_reset_watch #(.NAME("order_last")) u_reset_order_last (.value(order_last));
bind acq_peak amur_acq_reset_watch #(.NAME("magnitude_first")) u_reset_magnitude_first (.value(magnitude_first));
bind acq_peak amur_acq_reset_watch #(.NAME("magnitude_last")) u_reset_magnitude_last (.value(magnitude_last));
bind acq_peak amur_acq_reset_watch #(.NAME("list_final")) u_reset_list_final (.value(list_final));
bind acq_peak amur_acq_reset_watch #(.NAME("rpt_valid")) u_reset_rpt_valid (.value(rpt_valid));

// control unit
bind acq_ctrl amur_acq_reset_watch #(.NAME("capture_state")) u_reset_capture_state (.value(capture_state));
bind acq_ctrl amur_acq_reset_watch #(.NAME("cap_start")) u_reset_cap_start (.value(cap_start));
bind acq_ctrl amur_acq_reset_watch #(.NAME("cap_abandon")) u_reset_cap_abandon (.value(cap_abandon));
bind acq_ctrl amur_acq_reset_watch #(.NAME("abort_last")) u_reset_abort_last (.value(abort_last));
bind acq_ctrl amur_acq_reset_watch #(.NAME("peak_abort")) u_reset_peak_abort (.value(peak_abort));
bind acq_ctrl amur_acq_reset_watch #(.NAME("abort_hold_count")) u_reset_abort_hold_count (.value(abort_hold_count));
bind acq_ctrl amur_acq_reset_watch #(.NAME("fft_start")) u_reset_fft_start (.value(fft_start));
bind acq_ctrl amur_acq_reset_watch #(.NAME("fft_abort")) u_reset_fft_abort (.value(fft_abort));
bind acq_ctrl amur_acq_reset_watch #(.NAME("transforming")) u_reset_transforming (.value(transforming));
bind acq_ctrl amur_acq_reset_watch #(.NAME("buffers_free"), .RESET(1)) u_reset_buffers_free (.value(buffers_free));
bind acq_ctrl amur_acq_reset_watch #(.NAME("band_valid")) u_reset_band_valid (.value(band_valid));
bind acq_ctrl amur_acq_reset_watch #(.NAME("search_state")) u_reset_search_state (.value(search_state));
bind acq_ctrl amur_acq_reset_watch #(.NAME("frame_timer")) u_reset_frame_timer (.value(frame_timer));
bind acq_ctrl amur_acq_reset_watch #(.NAME("frame_start")) u_reset_frame_start (.value(frame_start));
bind acq_ctrl amur_acq_reset_watch #(.NAME("frame_zero")) u_reset_frame_zero (.value(frame_zero));
bind acq_ctrl amur_acq_reset_watch #(.NAME("ifft_flush")) u_reset_ifft_flush (.value(ifft_flush));
bind acq_ctrl amur_acq_reset_watch #(.NAME("reads_pending")) u_reset_reads_pending (.value(reads_pending));
bind acq_ctrl amur_acq_reset_watch #(.NAME("reset_hold"), .RESET(7)) u_reset_reset_hold (.value(reset_hold));
bind acq_ctrl amur_acq_reset_watch #(.NAME("snapshots")) u_reset_snapshots (.value(snapshots));

bind acq_reset_sync amur_acq_reset_sync_watch u_reset_sync_watch (.rst_n_out(rst_n_out));

module amur_acq_internal_tb;

  import amur_acq_tb_pkg::*;
  import amur_acq_internal_pkg::*;

  // EXPECTED WATCHERS
  localparam int ENGINE_GATES = 14;   // seven unit gates, seven delay-line gates
  localparam int NEW_GATES = 34;      // gates of release 1.2, +new_gates=N for a bad input
  localparam int MACROS = 14;
  localparam int BANDS = 8;

  // SEARCH OF THE RUN
  // Cycles are counted from the low phase in which the peak unit's gate
  // enable is first seen high, the cycle after the transform's end.
  localparam int RUN_HYPOTHESES = 4;
  localparam int FIRST_FRAME_CYCLES = 8;
  localparam int SEARCH_TO_FIRST_REPORT = FIRST_FRAME_CYCLES + FIRST_FRAME_TO_REPORT;
  localparam int WINDOW_CYCLES = RUN_HYPOTHESES * REPORT_SPACING;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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

  // The sample clock runs at about 3.4 times its rate, so that a capture
  // takes about 72,000 cycles instead of 246,000. The next capture then
  // still ends well after the search of four hypotheses, and the FIFO is
  // popped far faster than its words arrive.
  localparam real FAST_SAMPLE_PERIOD_NS = 36.0;
  localparam real LATE_SAMPLE_PERIOD_NS = 12.0;   // capture after the last reset
  real sample_period_ns = FAST_SAMPLE_PERIOD_NS;

  initial begin : sample_clock
    #(FAST_SAMPLE_PERIOD_NS / 3.0);
    forever begin
      smp_clk = 1'b1;
      #(sample_period_ns / 2.0);
      smp_clk = 1'b0;
      #(sample_period_ns / 2.0);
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

  // SQUARE WAVE
  // The block floating shift keeps every input of a stage below 32, so only
  // a rotated difference of two large values reaches 64, and noise never
  // sets the transform's ge64 flag. The reset run sets the samples 1 ns
  // after the noise to 3 + 3j and -3 - 3j in turns of 1,024. The first three
  // stages add them in phase up to 24 + 24j, and the fourth rotates a
  // difference of 48 + 48j past 64.
  bit square_wave = 1'b0;
  int square_count = 0;

  always @(negedge smp_clk) begin
    if (square_wave) begin
      #1;
      square_count++;
      smp_i = {square_count[10], 1'b1};
      smp_q = {square_count[10], 1'b1};
    end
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

  // RUN is refused after a reset or a memory test until a code word is
  // written. The code's contents do not matter here, so one word of zeros
  // is enough.
  task automatic write_code_word();
    reg_write(ADDR_CODE_HI, 32'h0);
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

  task automatic wait_flag(ref bit flag, input int limit, input string what);
    for (int k = 0; k < limit && !flag; k++) @(negedge clk);
    if (!flag) fail($sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  // CYCLE COUNT
  int cycle = 0;
  int window_clocks = 0;

  always @(posedge clk) begin
    cycle++;
    if (search_window) window_clocks++;
  end

  // SEARCH AFTER THE TRANSFORM
  // The search starts in the cycle after the transform's end. It must give
  // one report for each hypothesis on the interface's timing and end within
  // a frame of the last, rather than wait on a hypothesis lookup whose clock
  // has stopped.
  bit search_armed = 1'b0;
  bit search_begun = 1'b0;
  bit search_ended = 1'b0;
  int search_start = 0;
  int reports_seen = 0;
  int last_report = 0;

  task automatic check_report();
    int expected;
    expected = search_start + SEARCH_TO_FIRST_REPORT + REPORT_SPACING * reports_seen;
    if (reports_seen >= RUN_HYPOTHESES)
      fail($sformatf("report %0d (hypothesis %0d) after the last hypothesis", reports_seen, rpt_hyp));
    else if (cycle != expected || rpt_hyp !== 9'(reports_seen))
      fail($sformatf("report %0d: hypothesis %0d at search cycle %0d, expected hypothesis %0d at %0d",
                     reports_seen, rpt_hyp, cycle - search_start, reports_seen, expected - search_start));
    reports_seen++;
    last_report = cycle;
  endtask

  task automatic end_search();
    search_ended = 1'b1;
    band_write_window = 1'b0;
    $display("search: %0d reports, the last at cycle %0d, the search ended at cycle %0d",
             reports_seen, last_report - search_start, cycle - search_start);
  endtask

  always @(negedge clk) begin
    int deadline;
    deadline = search_start + SEARCH_TO_FIRST_REPORT + REPORT_SPACING * RUN_HYPOTHESES;
    if (search_armed && !search_begun && search_enable) begin
      search_begun = 1'b1;
      search_start = cycle;
    end else if (search_begun && !search_ended) begin
      if (rpt_valid === 1'b1 && !test_window) check_report();
      if (!search_enable) begin
        end_search();
        if (reports_seen != RUN_HYPOTHESES)
          fail($sformatf("search ended after %0d reports, expected %0d", reports_seen, RUN_HYPOTHESES));
      end else if (cycle > deadline) begin
        end_search();
        fail($sformatf("search still running at search cycle %0d, with %0d reports",
                       cycle - search_start, reports_seen));
      end
    end
  end

  // SEARCH OF AN EMPTY LIST
  // The reset clears the committed list, so a RUN after it without a commit
  // gives a search that ends within a few cycles and sends no report.
  localparam int EMPTY_SEARCH_CYCLES = 32;
  localparam int EMPTY_WATCH_CYCLES = SEARCH_TO_FIRST_REPORT + 2 * REPORT_SPACING;

  bit empty_armed = 1'b0;
  bit empty_begun = 1'b0;
  bit empty_ended = 1'b0;
  bit empty_watch = 1'b0;
  int empty_start = 0;
  int empty_length = 0;

  always @(negedge clk) begin
    if (empty_watch && rpt_valid === 1'b1)
      fail($sformatf("report of hypothesis %0d after the reset, with no list committed", rpt_hyp));
    if (empty_armed && !empty_begun && search_enable) begin
      empty_begun = 1'b1;
      empty_start = cycle;
    end else if (empty_begun && !empty_ended) begin
      if (!search_enable) begin
        empty_ended = 1'b1;
        empty_length = cycle - empty_start;
        $display("search of the empty list: ended at cycle %0d", empty_length);
      end else if (cycle - empty_start > EMPTY_SEARCH_CYCLES) begin
        empty_ended = 1'b1;
        fail($sformatf("search of the empty list still running at cycle %0d", cycle - empty_start));
      end
    end
  end

  // NEW GATES IN THE SEARCH WINDOW
  bit window_done = 1'b0;

  task automatic check_search_window();
    for (int k = 0; k < new_gate_paths.size(); k++) begin
      real edges;
      real bound;
      edges = 1024.0 * real'(new_gate_window_edges[k]) / real'(window_clocks);
      bound = bound_of(new_gate_paths[k]);
      $display("search window: %s %0d of %0d clk edges, %0.2f in 1,024 cycles, bound %0.1f",
               new_gate_paths[k], new_gate_window_edges[k], window_clocks, edges, bound);
      if (edges > bound)
        fail($sformatf("%s: %0d of %0d clk edges in the search window, %0.2f in 1,024 cycles against %0.1f",
                       new_gate_paths[k], new_gate_window_edges[k], window_clocks, edges, bound));
    end
    window_done = 1'b1;
  endtask

  // RESETS IN MID-WORK
  // +test=reset_clears asserts rst_n between two clk edges while the engine
  // works, and right after the main reset falls, before the next rising
  // edge, every watched register must hold its reset value. The gates are
  // open through reset, so a register without its reset would still clear
  // on the edges that follow and no other check would see it.
  localparam int REGISTERS = 326;
  localparam int RESETS = 4;
  localparam int TRANSFORM_STAGE = 1;   // stage 0 reads the capture, stage 1 the bands

  string test_name = "internal";
  bit    reset_run = 1'b0;
  int    resets_checked = 0;

  function automatic void split_words(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text.getc(k) == " ") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, text.substr(k, k)};
      end
    end
  endfunction

  // Registers change only on clk edges and on the reset, so a read in each
  // low phase sees every value.
  always @(negedge clk) begin
    if (reset_run) begin
      #0.5;
      -> sample_registers;
    end
  end

  function automatic bit away(int slot);
    return register_values[slot] != register_resets[slot];
  endfunction

  task automatic wait_register(string path, logic [63:0] value, int limit);
    int slot;
    slot = register_slot(path);
    if (slot < 0) begin
      fail($sformatf("%s is not watched", path));
      return;
    end
    for (int k = 0; k < limit && register_values[slot] != value; k++) @(negedge clk);
    if (register_values[slot] != value)
      fail($sformatf("%s not 0x%0h within %0d cycles", path, value, limit));
  endtask

  // The reset comes 1 ns into a low clk phase in which every register that
  // matches one of the patterns is away from its reset value.
  task automatic reset_in(string moment, string patterns, int limit);
    string words[$];
    int    targets[$];
    bit    ready = 1'b0;
    int    falls;
    int    reset_cycle;
    real   reset_time;
    int    held = 0;
    int    seen = 0;
    int    missing = 0;

    split_words(patterns, words);
    foreach (words[w]) begin
      int found = 0;
      foreach (register_paths[k])
        if (fits(register_paths[k], words[w])) begin
          targets.push_back(k);
          found++;
        end
      if (found == 0) fail($sformatf("%s: %s matches no watched register", moment, words[w]));
    end

    for (int k = 0; k < limit && !ready; k++) begin
      @(negedge clk);
      #1;
      ready = 1'b1;
      foreach (targets[t])
        if (!away(targets[t])) ready = 1'b0;
    end
    if (!ready)
      foreach (targets[t])
        if (!away(targets[t]) && missing < 4) begin
          missing++;
          fail($sformatf("%s: %s held its reset value for %0d cycles", moment, register_paths[targets[t]], limit));
        end

    // reset between two edges
    foreach (register_paths[k]) begin
      if (away(k)) held++;
      if (register_seen[k]) seen++;
      register_seen_before[k] |= register_seen[k];
    end
    falls = main_reset_falls;
    reset_cycle = cycle;
    reset_time = $realtime;
    rst_n = 1'b0;
    #0.5;
    -> sample_registers;
    #0.5;
    if (main_reset_falls != falls + 1 || main_reset_fell_at != reset_time)
      fail($sformatf("%s: main reset fell %0d times, the last at %0.3f ns", moment, main_reset_falls - falls,
                     main_reset_fell_at));
    if (cycle != reset_cycle || clk !== 1'b0) fail($sformatf("%s: clk rose before the check", moment));
    foreach (register_paths[k])
      if (away(k))
        fail($sformatf("%s is 0x%0h right after the reset in %s, reset value 0x%0h", register_paths[k],
                       register_values[k], moment, register_resets[k]));
    resets_checked++;
    $display("reset in %s: %0d registers checked, %0d away from reset at the fall, %0d since the last reset",
             moment, register_paths.size(), held, seen);

    // minimum reset, with the memory test ended
    mbist_en = 1'b0;
    foreach (register_seen[k]) register_seen[k] = 1'b0;
    #(RESET_MINIMUM_NS);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(64);
  endtask

  task automatic run_reset_clears();
    foreach (register_seen[k]) register_seen[k] = 1'b0;

    // memory tests with bit 0 of word 5 stuck at 1 in every macro
    // The first read of word 5 sets every collar's fail flag. Two resets
    // cover the read check pipeline: at the cycle after the last write of
    // element 1, where expected and compare_expected are both 1, and at a
    // read of 1 in element 2 of the port B pass.
    stuck_fault = 1'b1;
    @(negedge clk);
    mbist_en = 1'b1;
    reset_in("the memory test, port A",
             {"*.expected *.compare_expected *.check_a *.fail *.bus.en *.bus.wen ",
              "u_mbist.state u_mbist.element u_mbist.engine_abort u_mbist.mbist.en"},
             2 * BIST_CYCLES);
    @(negedge clk);
    mbist_en = 1'b1;
    reset_in("the memory test, port B",
             {"*.bus.data *.bus.ren *.bus.port_b *.compare_expected *.compare_b *.fail ",
              "u_mbist.state u_mbist.element u_mbist.port_b u_mbist.mbist.en"},
             2 * BIST_CYCLES);
    stuck_fault = 1'b0;

    // transform, with an empty list, a fast capture and the square wave
    square_wave = 1'b1;
    sample_period_ns = LATE_SAMPLE_PERIOD_NS;
    write_code_word();
    reg_write(ADDR_CTRL, 32'h1);
    wait_register("u_fft.stage", TRANSFORM_STAGE, 200000);
    reset_in("the transform",
             {"u_fft.running u_fft.stage u_fft.tick u_fft.rq_valid[0] u_fft.wq_valid[0] u_fft.write_active ",
              "u_fft.load_valid u_fft.group_valid u_fft.stage_valid u_ctrl.transforming u_ctrl.snapshots"},
             64);

    // search of two hypotheses, reset in the drain frame after the first report
    // The next capture has ended by then, so the next transform has just
    // started as well.
    reg_write(ADDR_HYP_SHADOW, 32'h0000_0003);
    reg_write(ADDR_HYP_COMMIT, 32'h0);
    write_code_word();
    reg_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 200000 && rpt_valid !== 1'b1; k++) @(negedge clk);
    if (rpt_valid !== 1'b1) fail("no report within 200,000 cycles of RUN");
    reset_in("the search",
             {"u_specmul.wait_zero u_specmul.issue_zero u_specmul.issue_valid u_specmul.element ",
              "u_specmul.out_valid u_ifft.out_valid u_ifft.active u_ifft.waiting_valid u_peak.frame_open ",
              "u_peak.input_valid u_peak.magnitude_valid u_ctrl.search_state u_ctrl.frame_timer"},
             64);
  endtask

  task automatic finish_reset_clears();
    int never = 0;
    if (register_paths.size() != REGISTERS)
      fail($sformatf("%0d registers watched, expected %0d", register_paths.size(), REGISTERS));
    if (main_reset_syncs != 1) fail($sformatf("%0d main reset synchronizers watched, expected 1", main_reset_syncs));
    if (resets_checked != RESETS) begin
      fail($sformatf("%0d resets checked, expected %0d", resets_checked, RESETS));
    end else begin
      foreach (register_paths[k])
        if (!register_seen_before[k]) begin
          never++;
          fail($sformatf("%s never left its reset value before a reset", register_paths[k]));
        end
      $display("reset run: %0d of %0d registers left their reset values before a checked reset",
               register_paths.size() - never, register_paths.size());
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL, %0d errors", errors);
    $finish;
  endtask

  // END OF RUN
  string force_pattern = "";
  int    new_gates;

  task automatic finish_run();
    if (reset_run) begin
      finish_reset_clears();
      return;
    end
    if (gates_watched != ENGINE_GATES)
      fail($sformatf("%0d engine clock gates watched, expected %0d", gates_watched, ENGINE_GATES));
    if (gates_seen_running != gates_watched)
      fail($sformatf("only %0d of %0d engine clock gates ever ran", gates_seen_running, gates_watched));
    if (!$value$plusargs("new_gates=%d", new_gates)) new_gates = NEW_GATES;
    if (new_gate_paths.size() != new_gates)
      fail($sformatf("%0d clock gates of release 1.2 found, expected %0d", new_gate_paths.size(), new_gates));
    foreach (new_gate_paths[k])
      if (new_gate_runs[k] == 0) fail($sformatf("%s: never ran outside reset and test mode", new_gate_paths[k]));
    if (search_gates_found != 1)
      fail($sformatf("%0d peak unit gates found, expected 1", search_gates_found));
    if (!window_done) fail("search window not reached");
    if (!search_ended) fail("search not ended");
    if (!empty_ended) fail("search of the empty list not ended");
    if (($value$plusargs("force_open=%s", force_pattern) || $value$plusargs("force_closed=%s", force_pattern))
        && gates_forced == 0)
      fail($sformatf("%s matches no clock gate", force_pattern));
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
    #(3.0e6);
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
    // run chosen by +test, internal by default
    void'($value$plusargs("test=%s", test_name));
    reset_run = test_name == "reset_clears";
    if (!reset_run && test_name != "internal") fail($sformatf("no run named %s", test_name));

    // power-up reset
    // rst_n falls before the first clk edge rather than start low, so that
    // a run from random flop values (+verilator+rand+reset+2) has its
    // asynchronous resets act at once.
    #0.5;
    rst_n = 1'b0;
    #(RESET_MINIMUM_NS + 100.0);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(64);
    if (reset_run) begin
      run_reset_clears();
      finish_run();
    end
    active_window = 1'b1;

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

    // memory test, the only time that the collars and the BIST sequencer change
    @(negedge clk);
    mbist_en = 1'b1;
    for (int k = 0; k < 2 * BIST_CYCLES && mbist_done !== 1'b1; k++) @(negedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("memory test gave done %b and fail %b", mbist_done, mbist_fail));
    mbist_en = 1'b0;
    for (int k = 0; k < 2 * BIST_EXIT_CYCLES && mbist_done !== 1'b0; k++) @(negedge clk);

    // four hypotheses and a code word, then RUN once the abort after the
    // test has passed
    reg_write(ADDR_HYP_SHADOW, 32'h0000_000f);
    reg_write(ADDR_HYP_COMMIT, 32'h0);
    write_code_word();
    reg_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 8192 && search_enable; k++) @(negedge clk);
    if (search_enable) fail("search gate still open after the memory test");
    search_armed = 1'b1;

    // search right after the transform, with the window on its frames
    // The transform's last band write lands in the first cycle of the
    // search, so the band write check starts at the first frame too.
    wait_flag(search_begun, 200000, "the search");
    repeat (FIRST_FRAME_CYCLES) @(negedge clk);
    band_write_window = !search_ended;
    search_window = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge clk);
    search_window = 1'b0;
    check_search_window();

    // capture and shift with a frame in the delay 256 memory, before the
    // last report
    for (int k = 0; k < 2 * REPORT_SPACING && reports_seen < RUN_HYPOTHESES - 1; k++) @(negedge clk);
    wait_enabled(1'b0, 1000, "a frame in the delay 256 memory");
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
    wait_flag(search_ended, 2 * REPORT_SPACING, "the end of the search");

    // reset while band 0 is accessed by the next transform
    // rst_n falls 1 ns into a low clk phase, so the enables have about 3 ns
    // to fall before the first rising edge in reset.
    wait_enabled(1'b1, 100000, "an access to band 0");
    $display("reset asserted with bands 0x%02h enabled", band_enabled);
    rst_n = 1'b0;
    #1;
    active_window = 1'b0;
    reset_window = 1'b1;
    #(RESET_MINIMUM_NS);
    reset_window = 1'b0;
    #1;
    rst_n = 1'b1;
    wait_cycles(64);

    // RUN with the list cleared by the reset
    // The capture runs on a faster sample clock, since only the search's
    // length and the report port are checked here.
    empty_watch = 1'b1;
    sample_period_ns = LATE_SAMPLE_PERIOD_NS;
    write_code_word();
    reg_write(ADDR_CTRL, 32'h1);
    empty_armed = 1'b1;
    wait_flag(empty_begun, 200000, "the search after the reset");
    wait_flag(empty_ended, 2 * EMPTY_SEARCH_CYCLES, "the end of the empty search");
    repeat (EMPTY_WATCH_CYCLES) @(negedge clk);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_SEARCHING] !== 1'b0 || value[STATUS_RUNNING] !== 1'b1)
      fail($sformatf("status 0x%08h after the empty search, expected running and not searching", value));

    finish_run();
  end

endmodule
