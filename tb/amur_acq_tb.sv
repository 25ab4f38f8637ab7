`timescale 1ns / 1ps

module amur_acq_tb;

  import amur_acq_tb_pkg::*;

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
  logic        smp_rst_n = 1'b1;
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
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .rpt_valid        (rpt_valid),
    .rpt_hyp          (rpt_hyp),
    .rpt_best_mag     (rpt_best_mag),
    .rpt_best_phase   (rpt_best_phase),
    .rpt_second_mag   (rpt_second_mag),
    .rpt_second_phase (rpt_second_phase),
    .rpt_exp          (rpt_exp),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // RUN SETTINGS
  string       test_name = "";
  int unsigned seed = 1;
  real         clk_period_ns = 8.138;
  real         sample_hold_ns = 20.0;
  string       step = "start";
  int          errors = 0;
  int          error_limit = 20;
  bit          checks_on = 1'b0;
  longint      cycle = 0;

  // RANDOM NUMBERS
  // A bench generator rather than $urandom, so that both simulators draw the
  // same sequence for one seed.
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] noise_state = 32'h9e37_79b9;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] draw;
    draw = random_word();
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    logic [31:0] draw;
    draw = random_word();
    return low + (high - low) * real'(draw % 32'd1000000) / 1000000.0;
  endfunction

  // ERRORS AND THE END OF A RUN
  function automatic void report_error(string message);
    errors = errors + 1;
    if (errors <= error_limit)
      $display("BENCH FAIL at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, step, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : error_stop
    wait (errors >= error_limit);
    $display("stopped after %0d errors", errors);
    finish_run();
  end

  // CLOCKS
  // clk can be parked low and restarted at the shift period for the test
  // modes. smp_clk runs on.
  bit clk_hold = 1'b0;
  bit clk_parked = 1'b0;
  bit clk_slow = 1'b0;

  function automatic real clk_half_ns();
    return (clk_slow ? SHIFT_PERIOD_NS : clk_period_ns) / 2.0;
  endfunction

  task automatic start_clocks();
    real clk_start_ns;
    real sample_start_ns;
    clk_start_ns = random_real(0.0, clk_period_ns);
    sample_start_ns = random_real(0.0, SAMPLE_PERIOD_NS);
    fork
      begin
        #(clk_start_ns);
        forever begin
          if (clk_hold) begin
            clk_parked = 1'b1;
            wait (!clk_hold);
            clk_parked = 1'b0;
          end
          clk = 1'b1;
          #(clk_half_ns());
          clk = 1'b0;
          #(clk_half_ns());
        end
      end
      begin
        #(sample_start_ns);
        forever begin
          smp_clk = 1'b1;
          #(SAMPLE_PERIOD_NS / 2.0);
          smp_clk = 1'b0;
          #(SAMPLE_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // The tester changes test_mode and scan_en only with clk low for a whole
  // shift period.
  task automatic park_clock();
    clk_hold = 1'b1;
    wait (clk_parked);
    #(SHIFT_PERIOD_NS);
  endtask

  task automatic restart_clock(bit slow);
    clk_slow = slow;
    clk_hold = 1'b0;
  endtask

  // PORT DRIVERS
  // Every edge that a monitor times is stamped by the process that makes it,
  // so that a monitor woken in the same time step never reads a stale stamp.
  real reset_assert_ns = 0.0;
  real reset_release_ns = -1.0e9;
  real sample_reset_assert_ns = 0.0;
  real request_rise_ns = 0.0;
  real request_fall_ns = 0.0;
  bit  waiting_reported = 1'b0;
  bit  rdata_held = 1'b0;
  real bist_rise_ns = -1.0e9;
  real bist_fall_ns = -1.0e9;

  function automatic void set_main_reset(logic value);
    if (value) begin
      reset_release_ns = $realtime;
    end else begin
      reset_assert_ns = $realtime;
      rdata_held = 1'b0;
    end
    rst_n = value;
  endfunction

  function automatic void set_sample_reset(logic value);
    if (!value) sample_reset_assert_ns = $realtime;
    smp_rst_n = value;
  endfunction

  function automatic void set_request(logic value);
    if (value) request_rise_ns = $realtime;
    else request_fall_ns = $realtime;
    waiting_reported = 1'b0;
    reg_req = value;
  endfunction

  function automatic void set_bist(logic value);
    if (value) bist_rise_ns = $realtime;
    else bist_fall_ns = $realtime;
    mbist_en = value;
  endfunction

  // Long waits sleep through most of the span and count the last edges.
  task automatic wait_cycles(longint count);
    longint target;
    target = cycle + count;
    if (count > 64) #(real'(count - 8) * clk_period_ns);
    count = target - cycle;
    while (count > 0) begin
      @(posedge clk);
      count = count - 1;
    end
  endtask

  task automatic wait_until_cycle(longint target);
    if (target > cycle) wait_cycles(target - cycle);
  endtask

  // CASE DATA
  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 15;
  localparam int ENTRIES = 16;

  logic [4:0]   sample_memory [0:SAMPLE_DEPTH-1];
  logic [63:0]  code_memory [0:CODE_WORDS-1];
  logic [31:0]  hyp_memory [0:10*ENTRIES-1];
  logic [127:0] expected_memory [0:EXPECTED_DEPTH-1];
  int           entry_size [0:ENTRIES-1];

  function automatic int list_size(int entry);
    int count;
    count = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      if (hyp_memory[entry*10 + h/32][h%32] === 1'b1) count++;
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    int records;
    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k < SAMPLE_DEPTH; k++) sample_memory[k] = 5'h10;
    for (int k = 0; k < CODE_WORDS; k++) code_memory[k] = 'x;
    for (int k = 0; k < 10*ENTRIES; k++) hyp_memory[k] = '0;
    for (int k = 0; k < EXPECTED_DEPTH; k++) expected_memory[k] = '1;
    $readmemh({folder, "samples.hex"}, sample_memory);
    $readmemh({folder, "code.hex"}, code_memory);
    $readmemh({folder, "hyp.hex"}, hyp_memory);
    $readmemh({folder, "expected.hex"}, expected_memory);
    for (int e = 0; e < ENTRIES; e++) entry_size[e] = list_size(e);
    records = 0;
    while (records < EXPECTED_DEPTH && expected_memory[records] !== '1) records++;
    if (sample_memory[0][4] !== 1'b0 || $isunknown(code_memory[CODE_WORDS-1]) || records == EXPECTED_DEPTH)
      report_error($sformatf("case %s is missing or incomplete", name));
    $display("case %s: %0d expected records, lists of %0d, %0d, %0d, %0d", name, records,
             entry_size[0], entry_size[1], entry_size[2], entry_size[3]);
  endtask

  // SAMPLE DRIVER
  // Line k of samples.hex goes to the rising edge that takes count k, the
  // first edge after smp_rst_n rises taking count 0 (SAMPLE_ZERO_EDGE later
  // edges skipped). Past the end of the file the driver sends noise.
  int     sample_count = 0;
  int     words_completed = 0;

  function automatic logic [3:0] sample_at(int count);
    if (count >= 0 && count < SAMPLE_DEPTH && sample_memory[count][4] === 1'b0)
      return sample_memory[count][3:0];
    noise_state = xorshift(noise_state);
    return noise_state[3:0];
  endfunction

  task automatic drive_sample(int count);
    logic [3:0] value;
    value = sample_at(count);
    smp_q = value[3:2];
    smp_i = value[1:0];
  endtask

  initial begin : sample_driver
    forever begin
      @(posedge smp_clk);
      if (smp_rst_n === 1'b1) begin
        if (sample_count >= 0 && sample_count % 16 == 15) words_completed = words_completed + 1;
        sample_count = sample_count + 1;
        #(sample_hold_ns);
        if (smp_rst_n === 1'b1) drive_sample(sample_count);
      end
    end
  end

  always @(negedge smp_rst_n) begin
    sample_count = -SAMPLE_ZERO_EDGE;
    drive_sample(sample_count);
  end

  task automatic wait_word_completed();
    int target;
    target = words_completed + 1;
    wait (words_completed >= target);
  endtask

  // RESETS
  task automatic wait_sample_reset_minimum();
    real elapsed;
    elapsed = $realtime - sample_reset_assert_ns;
    if (elapsed < RESET_MINIMUM_NS) #(RESET_MINIMUM_NS - elapsed);
  endtask

  // A release well inside a sample period makes the edge that takes count 0
  // unambiguous.
  task automatic release_sample_reset();
    wait_sample_reset_minimum();
    @(posedge smp_clk);
    #(random_real(sample_hold_ns + 4.0, SAMPLE_PERIOD_NS - 12.0));
    set_sample_reset(1'b1);
  endtask

  task automatic pulse_main_reset(real length_ns);
    set_main_reset(1'b0);
    #(length_ns);
    set_main_reset(1'b1);
  endtask

  // Minimum-length sample reset whose release falls at a safe point
  task automatic pulse_sample_reset_safe();
    real release_offset_ns;
    @(posedge smp_clk);
    release_offset_ns = 5.0 * SAMPLE_PERIOD_NS + random_real(sample_hold_ns + 4.0, SAMPLE_PERIOD_NS - 12.0);
    #(release_offset_ns - RESET_MINIMUM_NS);
    set_sample_reset(1'b0);
    #(RESET_MINIMUM_NS);
    set_sample_reset(1'b1);
  endtask

  task automatic pulse_sample_reset(real length_ns);
    set_sample_reset(1'b0);
    #(length_ns);
    set_sample_reset(1'b1);
  endtask

  // REGISTER PORT HOST
  bit          port_busy = 1'b0;
  logic [31:0] held_rdata = '0;

  task automatic acquire_port();
    while (port_busy) @(posedge clk);
    port_busy = 1'b1;
  endtask

  task automatic release_port();
    port_busy = 1'b0;
  endtask

  task automatic drive_request(bit write, logic [7:0] address, logic [31:0] data);
    #(random_real(0.2, 6.0));
    reg_wr = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    #(random_real(0.2, 4.0));
    if (!write) rdata_held = 1'b0;
    set_request(1'b1);
  endtask

  // Address and data may change once the request has fallen, so they get
  // noise there to catch a late capture.
  task automatic lower_request();
    logic [31:0] noise;
    set_request(1'b0);
    noise = random_word();
    reg_wr = noise[0];
    reg_addr = noise[15:8];
    reg_wdata = random_word();
  endtask

  task automatic complete_request(bit write, output logic [31:0] value);
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    if (!write) begin
      held_rdata = value;
      rdata_held = 1'b1;
    end
    #(random_real(0.0, 24.0));
    if (!write && reg_rdata !== value) report_error("reg_rdata changed while reg_ack was high");
    lower_request();
    wait (reg_ack === 1'b0);
    #(random_real(0.0, 12.0));
  endtask

  task automatic reg_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    acquire_port();
    drive_request(write, address, data);
    complete_request(write, value);
    release_port();
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, '0, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status_bit(int index, logic expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[index] !== expected)
      report_error($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS 0x%08h)", what, index,
                             status[index], expected, status));
  endtask

  task automatic poll_status(int index, logic expected, longint limit_cycles, string what,
                             output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[index] === expected) return;
      if (cycle - start > limit_cycles) begin
        report_error($sformatf("%s: STATUS bit %0d not %b within %0d cycles", what, index, expected, limit_cycles));
        return;
      end
    end
  endtask

  task automatic poll_snapshots(int count, longint limit_cycles, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[31:16] >= count[15:0]) return;
      if (cycle - start > limit_cycles) begin
        report_error($sformatf("SNAPSHOTS did not reach %0d within %0d cycles", count, limit_cycles));
        return;
      end
    end
  endtask

  // REGISTER PORT MONITOR
  // A request pending over a reset exit also waits for the reset synchronizer.
  function automatic real acknowledge_deadline_ns();
    if (request_rise_ns < reset_release_ns + real'(RESET_SYNC_CYCLES) * clk_period_ns)
      return reset_release_ns + real'(ACK_CYCLES + RESET_SYNC_CYCLES) * clk_period_ns;
    return request_rise_ns + real'(ACK_CYCLES) * clk_period_ns;
  endfunction

  function automatic real release_deadline_ns();
    real start;
    start = request_fall_ns > reset_release_ns ? request_fall_ns : reset_release_ns;
    return start + real'(ACK_CYCLES) * clk_period_ns;
  endfunction

  always @(posedge reg_ack) begin
    if (checks_on) begin
      if (reg_req !== 1'b1 && request_fall_ns < $realtime)
        report_error("reg_ack rose while reg_req was low");
      else if ($realtime > acknowledge_deadline_ns() + 0.001)
        report_error($sformatf("reg_ack rose %0.1f ns after reg_req", $realtime - request_rise_ns));
    end
  end

  always @(negedge reg_ack) begin
    if (checks_on && rst_n === 1'b1) begin
      if (reg_req !== 1'b0)
        report_error("reg_ack fell while reg_req was high");
      else if ($realtime > release_deadline_ns() + 0.001)
        report_error($sformatf("reg_ack fell %0.1f ns after reg_req", $realtime - request_fall_ns));
    end
  end

  always @(posedge clk) begin
    if (checks_on) begin
      if (rst_n === 1'b1) begin
        if ($isunknown(reg_ack)) report_error("reg_ack unknown");
        if (reg_req === 1'b1 && reg_ack === 1'b0 && !waiting_reported &&
            $realtime > acknowledge_deadline_ns() + clk_period_ns) begin
          report_error("host left waiting for reg_ack");
          waiting_reported = 1'b1;
        end
        if (reg_req === 1'b0 && reg_ack === 1'b1 && !waiting_reported &&
            $realtime > release_deadline_ns() + clk_period_ns) begin
          report_error("reg_ack stays high after reg_req fell");
          waiting_reported = 1'b1;
        end
        if (rdata_held && reg_rdata !== held_rdata) begin
          report_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h before the next read",
                                 held_rdata, reg_rdata));
          rdata_held = 1'b0;
        end
      end
    end
  end

  // REPORT MONITOR
  // Reports are matched against the plan of expected snapshots. The expected
  // records of a snapshot are chosen by its sample 0, read from SAMPLE0 after
  // its first report.
  int          plan_entry [$];
  int          plan_ordinal [$];
  int          plans_pending = 0;
  bit          snapshot_active = 1'b0;
  int          active_entry = 0;
  int          active_ordinal = 0;
  int          active_size = 0;
  int          active_count = 0;
  int          generation = 0;
  bit          sample0_known = 1'b0;
  logic [31:0] active_sample0 = '0;
  int          expected_base = 0;
  bit          first_report_pending = 1'b0;
  int          mismatches = 0;
  longint      last_report_cycle = -1000000;
  bit          last_snapshot_done = 1'b0;
  int          reports_total = 0;
  int          snapshots_reported = 0;
  int          snapshots_completed = 0;
  real         first_report_ns [0:ENTRIES-1];
  longint      first_report_cycle [0:ENTRIES-1];
  real         last_report_ns [0:ENTRIES-1];
  logic [65:0] seen_reports [0:HYPOTHESES-1];
  logic [65:0] held_report = '0;
  bit          bist_window = 1'b0;

  function automatic logic [65:0] expected_fields(logic [127:0] record);
    return {record[88:80], record[79:64], record[61:52], record[51:36], record[33:24], record[20:16]};
  endfunction

  function automatic string describe(logic [65:0] fields);
    return $sformatf("h %0d best %0d at %0d second %0d at %0d exp %0d", fields[65:57], fields[56:41],
                     fields[40:31], fields[30:15], fields[14:5], fields[4:0]);
  endfunction

  function automatic int find_records(int entry, logic [31:0] sample0);
    for (int k = 0; k < EXPECTED_DEPTH; k++) begin
      if (expected_memory[k] === '1) return -1;
      if (expected_memory[k][127:96] === sample0 && expected_memory[k][95:92] === entry[3:0] &&
          expected_memory[k][15:0] === 16'd0)
        return k;
    end
    return -1;
  endfunction

  function automatic void compare_report(int order);
    logic [127:0] record;
    record = expected_memory[expected_base + order];
    if (record === '1 || record[127:96] !== active_sample0 || record[95:92] !== active_entry[3:0] ||
        record[15:0] !== order[15:0]) begin
      report_error($sformatf("snapshot %0d: no expected record for report %0d", active_ordinal, order));
      return;
    end
    if (seen_reports[order] !== expected_fields(record)) begin
      mismatches++;
      report_error($sformatf("snapshot %0d report %0d: got %s, expected %s", active_ordinal, order,
                             describe(seen_reports[order]), describe(expected_fields(record))));
    end
  endfunction

  function automatic void expect_snapshot(int entry, int ordinal);
    plan_entry.push_back(entry);
    plan_ordinal.push_back(ordinal);
    plans_pending = plans_pending + 1;
  endfunction

  function automatic void abort_snapshots();
    if (snapshot_active)
      $display("snapshot %0d stopped after %0d of %0d reports", active_ordinal, active_count, active_size);
    snapshot_active = 1'b0;
    plan_entry.delete();
    plan_ordinal.delete();
    plans_pending = 0;
    first_report_pending = 1'b0;
    generation = generation + 1;
  endfunction

  function automatic void take_report(logic [65:0] fields);
    if (bist_window) report_error($sformatf("report during memory BIST: %s", describe(fields)));
    if (!snapshot_active) begin
      if (last_snapshot_done && cycle - last_report_cycle <= 4 * REPORT_SPACING) begin
        report_error($sformatf("report after the last of snapshot %0d: %s", active_ordinal, describe(fields)));
        return;
      end
      if (plan_entry.size() == 0) begin
        report_error($sformatf("unexpected report: %s", describe(fields)));
        return;
      end
      active_entry = plan_entry.pop_front();
      active_ordinal = plan_ordinal.pop_front();
      active_size = entry_size[active_entry];
      active_count = 0;
      sample0_known = 1'b0;
      snapshot_active = 1'b1;
      last_snapshot_done = 1'b0;
      if (snapshots_reported < ENTRIES) begin
        first_report_ns[snapshots_reported] = $realtime;
        first_report_cycle[snapshots_reported] = cycle;
      end
      snapshots_reported = snapshots_reported + 1;
      first_report_pending = 1'b1;
    end else begin
      if (cycle - last_report_cycle != REPORT_SPACING)
        report_error($sformatf("snapshot %0d: report %0d came %0d cycles after the previous one", active_ordinal,
                               active_count, cycle - last_report_cycle));
      if (fields[65:57] <= seen_reports[active_count-1][65:57])
        report_error($sformatf("snapshot %0d: h %0d after h %0d", active_ordinal, fields[65:57],
                               seen_reports[active_count-1][65:57]));
    end
    if (active_count >= active_size) begin
      report_error($sformatf("snapshot %0d: more than %0d reports", active_ordinal, active_size));
      return;
    end
    seen_reports[active_count] = fields;
    if (sample0_known) compare_report(active_count);
    active_count = active_count + 1;
    reports_total = reports_total + 1;
    last_report_cycle = cycle;
    if (active_count == active_size) begin
      snapshot_active = 1'b0;
      last_snapshot_done = 1'b1;
      if (snapshots_completed < ENTRIES) last_report_ns[snapshots_completed] = $realtime;
      snapshots_completed = snapshots_completed + 1;
      plans_pending = plans_pending - 1;
    end
  endfunction

  always @(posedge clk) begin
    logic [65:0] fields;
    fields = {rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase, rpt_exp};
    if (checks_on) begin
      if (rst_n === 1'b0) begin
        held_report = '0;
      end else if (rpt_valid === 1'b1) begin
        take_report(fields);
        held_report = fields;
      end else if (rpt_valid !== 1'b0) begin
        report_error("rpt_valid unknown");
      end else if (fields !== held_report) begin
        report_error($sformatf("report fields changed between reports: %s", describe(fields)));
        held_report = fields;
      end
    end
  end

  always @(negedge rst_n) if (checks_on) abort_snapshots();

  // Outputs in reset are judged on the falling clock edge, so that a reset
  // asserted on a rising edge has acted.
  always @(negedge clk) begin
    if (checks_on && rst_n === 1'b0 && $realtime > reset_assert_ns) begin
      if (rpt_valid !== 1'b0) report_error("rpt_valid during rst_n");
      if ({rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase, rpt_exp} !== '0)
        report_error("report fields not 0 during rst_n");
      if (reg_ack !== 1'b0) report_error("reg_ack not low during rst_n");
    end
  end

  // The registers of a snapshot are read once its first report has left.
  task automatic check_first_report();
    int          expected_generation;
    logic [31:0] sample0;
    logic [31:0] exponent;
    logic [31:0] capture0;
    logic [31:0] status;
    expected_generation = generation;
    reg_read(ADDR_SAMPLE0, sample0);
    reg_read(ADDR_EXPONENT, exponent);
    reg_read(ADDR_CAPTURE0, capture0);
    read_status(status);
    if (generation != expected_generation) return;
    $display("snapshot %0d: first report at cycle %0d, SAMPLE0 %0d, exponent %0d", active_ordinal,
             first_report_cycle[(snapshots_reported - 1) % ENTRIES], sample0, exponent[4:0]);
    if (exponent[4:0] !== seen_reports[0][4:0])
      report_error($sformatf("EXPONENT reads %0d, the report gave %0d", exponent[4:0], seen_reports[0][4:0]));
    if (capture0 !== sample0)
      report_error($sformatf("CAPTURE0 reads %0d, SAMPLE0 %0d", capture0, sample0));
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_TRANSFORMING] !== 1'b0 ||
        status[STATUS_BAND_VALID] !== 1'b1 || status[STATUS_CODE_VALID] !== 1'b1 ||
        (active_size > 2 && status[STATUS_SEARCHING] !== 1'b1))
      report_error($sformatf("STATUS 0x%08h during a search", status));
    if (status[31:16] !== active_ordinal[15:0])
      report_error($sformatf("SNAPSHOTS reads %0d in snapshot %0d", status[31:16], active_ordinal));
    expected_base = find_records(active_entry, sample0);
    if (expected_base < 0) begin
      report_error($sformatf("snapshot %0d: sample 0 at count %0d is not among the candidates of entry %0d",
                             active_ordinal, sample0, active_entry));
      return;
    end
    active_sample0 = sample0;
    sample0_known = 1'b1;
    for (int k = 0; k < active_count; k++) compare_report(k);
  endtask

  initial begin : first_report_reader
    forever begin
      wait (first_report_pending);
      first_report_pending = 1'b0;
      check_first_report();
    end
  end

  task automatic wait_snapshots_done();
    wait (plans_pending == 0);
  endtask

  task automatic wait_reports(int count);
    wait (reports_total >= count);
  endtask

  task automatic check_plans_done();
    if (plans_pending != 0)
      report_error($sformatf("%0d planned snapshots incomplete; the last had %0d of %0d reports", plans_pending,
                             active_count, active_size));
  endtask

  // BIST MONITOR
  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      if ($isunknown({mbist_done, mbist_fail})) report_error("mbist_done or mbist_fail unknown");
      if (mbist_done === 1'b0 && mbist_fail !== 1'b0) report_error("mbist_fail high without mbist_done");
      if (mbist_en === 1'b0 && $realtime > bist_fall_ns + real'(BIST_EXIT_CYCLES + 1) * clk_period_ns &&
          mbist_done !== 1'b0)
        report_error("mbist_done high with mbist_en low");
    end
  end

  always @(negedge mbist_done) begin
    if (checks_on && rst_n === 1'b1 && mbist_en === 1'b1) report_error("mbist_done fell while mbist_en was high");
  end

  // The request passes a synchronizer before it stops the engine, so a report
  // already in the output register may leave in the first cycles.
  always @(posedge clk) begin
    bist_window <= (mbist_en === 1'b1 && $realtime > bist_rise_ns + 3.0 * clk_period_ns) ||
                   (mbist_en === 1'b0 && $realtime < bist_fall_ns + real'(BIST_EXIT_CYCLES) * clk_period_ns);
  end

  // ENGINE SET-UP
  task automatic load_code();
    reg_write(ADDR_CODE_ADDR, 32'd0);
    for (int w = 0; w < CODE_WORDS; w++) begin
      reg_write(ADDR_CODE_LO, code_memory[w][31:0]);
      reg_write(ADDR_CODE_HI, code_memory[w][63:32]);
    end
    expect_register(ADDR_CODE_ADDR, 32'd0, 32'h0000_00ff, "CODE_ADDR after a whole code");
  endtask

  task automatic write_list(int entry);
    for (int r = 0; r < 10; r++) reg_write(ADDR_HYP_SHADOW + 8'(r), hyp_memory[entry*10 + r]);
  endtask

  task automatic commit_list();
    reg_write(ADDR_HYP_COMMIT, random_word());
  endtask

  task automatic write_noise_list();
    for (int r = 0; r < 10; r++) reg_write(ADDR_HYP_SHADOW + 8'(r), random_word());
  endtask

  task automatic set_run(bit run);
    reg_write(ADDR_CTRL, {31'd0, run});
  endtask

  // RUN is refused until a code word has been written after a reset or a
  // BIST, and one word is enough.
  task automatic load_code_word();
    reg_write(ADDR_CODE_ADDR, 32'd0);
    reg_write(ADDR_CODE_LO, code_memory[0][31:0]);
    reg_write(ADDR_CODE_HI, code_memory[0][63:32]);
  endtask

  // The engine must stay idle for a while after a refused or cleared RUN
  task automatic expect_idle(string what);
    logic [31:0] status;
    for (int k = 0; k < 4; k++) begin
      wait_cycles(64);
      read_status(status);
      if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_CAPTURING] !== 1'b0) begin
        report_error($sformatf("%s: STATUS 0x%08h, the engine started", what, status));
        return;
      end
    end
  endtask

  // A RUN write without a valid code is acknowledged and not performed
  task automatic refuse_run(string what);
    reg_write(ADDR_CTRL, random_word() | 32'h1);
    expect_register(ADDR_CTRL, 32'h0, '1, {"CTRL after a refused RUN ", what});
    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, {"RUN_REFUSED after a refused RUN ", what});
    expect_idle({"refused RUN ", what});
  endtask

  // Both resets start asserted; rst_n is released after its minimum length.
  task automatic power_up(bit release_sample);
    step = "power-up";
    #(1.0);
    set_main_reset(1'b0);
    set_sample_reset(1'b0);
    #(2.0 * clk_period_ns);
    checks_on = 1'b1;
    #(RESET_MINIMUM_NS - 2.0 * clk_period_ns);
    if (release_sample) set_sample_reset(1'b1);
    set_main_reset(1'b1);
    wait_cycles(8);
    if ($isunknown({reg_ack, rpt_valid, mbist_done, mbist_fail}))
      report_error("control outputs unknown after reset");
  endtask

  // BIST
  task automatic check_bist_map(logic [13:0] expected_map);
    logic [31:0] value;
    reg_read(ADDR_MBIST_MAP, value);
    if (value[13:0] !== expected_map)
      report_error($sformatf("MBIST_MAP reads 0x%04h, expected 0x%04h", value[13:0], expected_map));
  endtask

  // With hold_run the host leaves RUN set, and the test must clear it.
  task automatic run_bist(logic [13:0] expected_map, bit stop_engine, bit hold_run = 1'b0);
    longint start;
    longint length;
    logic [31:0] status;
    step = "memory BIST";
    #(random_real(0.0, clk_period_ns));
    set_bist(1'b1);
    start = cycle;
    if (stop_engine) begin
      abort_snapshots();
      if (!hold_run) set_run(1'b0);
    end
    wait_cycles(200);
    read_status(status);
    if (status[STATUS_MBIST_DONE] !== 1'b0 || status[STATUS_RUNNING] !== 1'b0)
      report_error($sformatf("STATUS 0x%08h while BIST runs", status));
    wait (mbist_done === 1'b1);
    length = cycle - start;
    $display("BIST done after %0d cycles, mbist_fail %b", length, mbist_fail);
    if (length < BIST_CYCLES * 9 / 10 || length > BIST_CYCLES * 11 / 10)
      report_error($sformatf("BIST took %0d cycles, about %0d expected", length, BIST_CYCLES));
    if (mbist_fail !== (expected_map != 14'd0))
      report_error($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_map != 14'd0));
    check_bist_map(expected_map);
    read_status(status);
    if (status[STATUS_MBIST_DONE] !== 1'b1 || status[STATUS_MBIST_FAIL] !== (expected_map != 14'd0) ||
        status[STATUS_BAND_VALID] !== 1'b0 || status[STATUS_CODE_VALID] !== 1'b0 ||
        status[STATUS_RUNNING] !== 1'b0)
      report_error($sformatf("STATUS 0x%08h after BIST", status));
    wait_cycles(random_range(1, 40));
    if (mbist_done !== 1'b1) report_error("mbist_done fell with mbist_en high");
    #(random_real(0.0, clk_period_ns));
    set_bist(1'b0);
    wait_cycles(BIST_EXIT_CYCLES + 1);
    check_bist_map(expected_map);
    read_status(status);
    if (status[STATUS_MBIST_DONE] !== 1'b1 || status[STATUS_MBIST_FAIL] !== (expected_map != 14'd0))
      report_error($sformatf("STATUS 0x%08h after mbist_en fell", status));
  endtask

  // FIGURES
  task automatic print_figures();
    longint snapshot_cycles;
    real     search_start_ns;
    snapshot_cycles = first_report_cycle[1] - first_report_cycle[0];
    search_start_ns = first_report_ns[0] - real'(FIRST_FRAME_TO_REPORT) * clk_period_ns;
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    $display("FIGURE search_start_ns %0.1f", search_start_ns);
    $display("FIGURE search_end_ns %0.1f", last_report_ns[0]);
  endtask

  // TEST: WORKLOAD
  // Two snapshots of all hypotheses on one contiguous sample stream.
  task automatic test_workload();
    load_case("workload");
    power_up(1'b0);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    step = "set-up";
    load_code();
    write_list(0);
    commit_list();
    expect_snapshot(0, 1);
    expect_snapshot(1, 2);
    set_run(1'b1);
    release_sample_reset();
    step = "first snapshot";
    wait (snapshots_reported >= 1);
    write_list(1);
    commit_list();
    wait (snapshots_completed >= 1);
    step = "second snapshot";
    wait_snapshots_done();
    print_figures();
    set_run(1'b0);
  endtask

  // TEST: HYPOTHESIS LISTS
  // Back-to-back snapshots of 187, 188, 0 and 1 hypotheses, the last being
  // h = 0 at the band's wrap. Each list is committed during the search before.
  task automatic test_lists();
    logic [31:0] status;
    logic [31:0] code_address;
    longint      transform_end;
    load_case("lists");
    power_up(1'b0);
    step = "set-up";
    load_code();
    write_list(0);
    commit_list();
    expect_snapshot(0, 1);
    expect_snapshot(1, 2);
    set_run(1'b1);
    release_sample_reset();

    step = "search of 187";
    wait (snapshots_reported >= 1);
    write_list(1);
    commit_list();
    write_noise_list();
    wait_reports(10);
    set_run(1'b1);
    reg_read(ADDR_CODE_ADDR, code_address);
    reg_write(ADDR_CODE_LO, random_word());
    reg_write(ADDR_CODE_HI, random_word());
    read_status(status);
    if (status[STATUS_CODE_REFUSED] !== 1'b1) report_error("CODE_HI while running not refused");
    expect_register(ADDR_CODE_ADDR, code_address, 32'h0000_00ff, "CODE_ADDR after a refused CODE_HI");
    reg_write(ADDR_STATUS, 32'h0);
    expect_status_bit(STATUS_CODE_REFUSED, 1'b1, "CODE_REFUSED after writing 0");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CODE_REFUSED);
    expect_status_bit(STATUS_CODE_REFUSED, 1'b0, "CODE_REFUSED after writing 1");

    step = "search of 188";
    wait (snapshots_reported >= 2);
    write_list(2);
    commit_list();
    wait_snapshots_done();

    step = "empty search";
    poll_snapshots(3, 400000, status);
    wait_cycles(50000);
    poll_status(STATUS_TRANSFORMING, 1'b0, 20000, "end of the third transform", status);
    transform_end = cycle;
    if (status[STATUS_SEARCHING] !== 1'b0) begin
      read_status(status);
      if (status[STATUS_SEARCHING] !== 1'b0 || cycle - transform_end > 64)
        report_error($sformatf("empty search still running %0d cycles after the transform", cycle - transform_end));
    end
    if (status[31:16] !== 16'd3) report_error($sformatf("SNAPSHOTS %0d after the empty search", status[31:16]));
    write_list(3);
    commit_list();
    expect_snapshot(3, 4);

    // The fourth transform waits for its capture, which ends about 250,000
    // cycles after the third transform started.
    step = "search of one";
    wait_until_cycle(transform_end + 180000);
    poll_snapshots(4, 100000, status);
    if (status[STATUS_TRANSFORMING] !== 1'b1) report_error($sformatf("STATUS 0x%08h at the fourth transform", status));
    wait_cycles(8000);
    expect_status_bit(STATUS_CAPTURING, 1'b1, "capture during the fourth transform");
    set_run(1'b0);
    read_status(status);
    if (status[STATUS_CAPTURING] !== 1'b0 || status[STATUS_TRANSFORMING] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h after RUN cleared in a transform", status));
    wait_snapshots_done();
    poll_status(STATUS_RUNNING, 1'b0, 4 * REPORT_SPACING, "idle after the last search", status);
    wait_cycles(3000);
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b0 || status[31:16] !== 16'd4)
      report_error($sformatf("STATUS 0x%08h after RUN cleared", status));
  endtask

  // TEST: REGISTERS
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_CTRL:                   return 32'h0000_0001;
      ADDR_CODE_ADDR:              return 32'h0000_00ff;
      ADDR_CODE_LO:                return 32'hffff_ffff;
      ADDR_HYP_SHADOW + 8'd9:      return 32'h0000_003f;
      default:
        if (address >= ADDR_HYP_SHADOW && address < ADDR_HYP_SHADOW + 8'd9) return 32'hffff_ffff;
        else return 32'h0;
    endcase
  endfunction

  function automatic bit is_listed(logic [7:0] address);
    return address <= ADDR_CODE_HI || (address >= ADDR_HYP_SHADOW && address <= ADDR_HYP_SHADOW + 8'd9);
  endfunction

  function automatic bit is_readable(logic [7:0] address);
    return is_listed(address) && address != ADDR_HYP_COMMIT && address != ADDR_CODE_HI;
  endfunction

  task automatic check_defaults(string what);
    logic [31:0] expected;
    for (int a = 0; a < 256; a++) begin
      if (is_readable(8'(a)) || !is_listed(8'(a))) begin
        expected = (a == ADDR_ID) ? ID_VALUE : 32'h0;
        expect_register(8'(a), expected, '1, what);
      end
    end
  endtask

  // rst_n is asserted in one phase of a write to HYP_SHADOW0 (1: request up,
  // 2: acknowledge up, 3: request down, 4: both down), then the host either
  // holds its request over the reset exit or lowers it inside the reset.
  task automatic reset_in_phase(int phase, bit hold, bit code_write);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] readback;
    logic [7:0]  address;
    bit          acknowledged;
    bit          pending;
    value = random_word() | 32'h1;
    address = code_write ? ADDR_CODE_HI : ADDR_HYP_SHADOW;
    step = $sformatf("rst_n in phase %0d, hold %0d", phase, hold);
    acquire_port();
    drive_request(1'b1, address, value);
    acknowledged = 1'b0;
    if (phase == 1) begin
      #(random_real(0.1, 0.9) * clk_period_ns);
      if (reg_ack !== 1'b0) report_error("acknowledge came within a cycle of the request");
    end else begin
      wait (reg_ack === 1'b1);
      acknowledged = 1'b1;
      #(random_real(0.1, 4.0));
      if (phase >= 3) begin
        lower_request();
        if (phase == 4) wait (reg_ack === 1'b0);
        #(random_real(0.1, 2.0));
      end
    end
    set_main_reset(1'b0);
    if (phase == 2 && !hold) begin
      #(random_real(20.0, RESET_MINIMUM_NS - 2.0 * clk_period_ns));
      lower_request();
      #(reset_assert_ns + RESET_MINIMUM_NS - $realtime);
    end else begin
      #(RESET_MINIMUM_NS);
    end
    set_main_reset(1'b1);
    pending = (reg_req === 1'b1);
    if (pending) begin
      wait (reg_ack === 1'b1);
      #(random_real(0.0, 20.0));
      lower_request();
      wait (reg_ack === 1'b0);
    end
    wait_cycles(4);
    release_port();
    read_status(status);
    if (code_write) begin
      reg_read(ADDR_CODE_ADDR, readback);
      readback = readback & 32'h0000_00ff;
    end else begin
      reg_read(ADDR_HYP_SHADOW, readback);
    end
    $display("%s: acknowledged before %b, pending after %b, LOST %b, register 0x%08h", step, acknowledged, pending,
             status[STATUS_LOST], readback);
    if (pending && acknowledged) begin
      if (status[STATUS_LOST] !== 1'b1 || readback !== 32'h0)
        report_error($sformatf("request held over the reset: LOST %b, register 0x%08h", status[STATUS_LOST], readback));
    end else if (pending) begin
      if (!((status[STATUS_LOST] === 1'b1 && readback === 32'h0) ||
            (status[STATUS_LOST] === 1'b0 && readback === (code_write ? 32'h1 : value))))
        report_error($sformatf("request pending at the reset exit: LOST %b, register 0x%08h", status[STATUS_LOST],
                               readback));
    end else begin
      if (status[STATUS_LOST] !== 1'b0 || readback !== 32'h0)
        report_error($sformatf("no request at the reset exit: LOST %b, register 0x%08h", status[STATUS_LOST], readback));
    end
    clear_lost();
  endtask

  task automatic clear_lost();
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LOST);
    expect_status_bit(STATUS_LOST, 1'b0, "LOST after writing 1");
  endtask

  // A write whose request rises a given time after rst_n ends: within four
  // cycles it may be lost, later it must be performed.
  task automatic request_after_reset(real delay_ns);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] readback;
    value = random_word() | 32'h1;
    acquire_port();
    reg_wr = 1'b1;
    reg_addr = ADDR_HYP_SHADOW + 8'd1;
    reg_wdata = value;
    set_main_reset(1'b0);
    #(RESET_MINIMUM_NS);
    set_main_reset(1'b1);
    #(delay_ns);
    rdata_held = 1'b0;
    set_request(1'b1);
    complete_request(1'b1, readback);
    release_port();
    read_status(status);
    reg_read(ADDR_HYP_SHADOW + 8'd1, readback);
    $display("request %0.1f ns after rst_n: LOST %b, register 0x%08h", delay_ns, status[STATUS_LOST], readback);
    if (delay_ns > real'(LOST_CYCLES) * clk_period_ns) begin
      if (status[STATUS_LOST] !== 1'b0 || readback !== value)
        report_error($sformatf("request %0.1f ns after the reset: LOST %b, register 0x%08h", delay_ns,
                               status[STATUS_LOST], readback));
    end else begin
      if (!((status[STATUS_LOST] === 1'b1 && readback === 32'h0) ||
            (status[STATUS_LOST] === 1'b0 && readback === value)))
        report_error($sformatf("request %0.1f ns after the reset: LOST %b, register 0x%08h", delay_ns,
                               status[STATUS_LOST], readback));
    end
    if (status[STATUS_LOST] === 1'b1) clear_lost();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] shadow [0:11];
    power_up(1'b1);

    step = "defaults";
    check_defaults("default");

    step = "RUN refused after power-up";
    refuse_run("after power-up");
    expect_register(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED, '1, "STATUS after a refused RUN");
    reg_write(ADDR_STATUS, ~(32'h1 << STATUS_RUN_REFUSED));
    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after writing other ones");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing 1 to RUN_REFUSED");
    refuse_run("again");
    reg_write(ADDR_STATUS, '1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing ones over RUN_REFUSED");
    reg_write(ADDR_CTRL, random_word() & ~32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after RUN = 0 without a code");

    step = "read and write";
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < 256; a++) begin
        if (register_mask(8'(a)) != 0) begin
          value = random_word();
          reg_write(8'(a), a == ADDR_CTRL ? 32'h0 : value);
          expect_register(8'(a), a == ADDR_CTRL ? 32'h0 : value, register_mask(8'(a)), "read after write");
        end
      end
    end
    for (int r = 0; r < 10; r++) begin
      shadow[r] = random_word();
      reg_write(ADDR_HYP_SHADOW + 8'(r), shadow[r]);
    end
    shadow[10] = random_word();
    reg_write(ADDR_CODE_LO, shadow[10]);
    shadow[11] = random_word();
    reg_write(ADDR_CODE_ADDR, shadow[11]);

    step = "unlisted and read-only addresses";
    for (int a = 0; a < 256; a++) begin
      if (!is_listed(8'(a)) || a == ADDR_ID || a == ADDR_EXPONENT || a == ADDR_SAMPLE0 ||
          a == ADDR_CAPTURE0 || a == ADDR_MBIST_MAP) begin
        reg_write(8'(a), random_word());
        expect_register(8'(a), a == ADDR_ID ? ID_VALUE : 32'h0, '1, "after a write");
      end
    end
    reg_write(ADDR_STATUS, '1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing ones");
    for (int r = 0; r < 10; r++)
      expect_register(ADDR_HYP_SHADOW + 8'(r), shadow[r], register_mask(ADDR_HYP_SHADOW + 8'(r)), "HYP_SHADOW kept");
    expect_register(ADDR_CODE_LO, shadow[10], '1, "CODE_LO kept");
    expect_register(ADDR_CODE_ADDR, shadow[11], 32'hff, "CODE_ADDR kept");
    expect_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL kept");

    step = "code loading";
    expect_status_bit(STATUS_CODE_VALID, 1'b0, "CODE_VALID before any code word");
    reg_write(ADDR_CODE_ADDR, 32'd0);
    for (int w = 0; w < CODE_WORDS; w++) begin
      value = random_word();
      reg_write(ADDR_CODE_LO, value);
      reg_write(ADDR_CODE_HI, random_word());
      if (w < 3 || w > CODE_WORDS - 3) begin
        expect_register(ADDR_CODE_ADDR, (w + 1) % CODE_WORDS, 32'hff, "CODE_ADDR increment");
        expect_register(ADDR_CODE_LO, value, '1, "CODE_LO after CODE_HI");
      end
      if (w == 0) expect_status_bit(STATUS_CODE_VALID, 1'b1, "CODE_VALID after a code word");
    end
    expect_register(ADDR_CODE_ADDR, 32'd0, 32'hff, "CODE_ADDR after 256 words");
    reg_write(ADDR_CODE_ADDR, 32'd250);
    for (int w = 0; w < 9; w++) reg_write(ADDR_CODE_HI, random_word());
    expect_register(ADDR_CODE_ADDR, 32'd3, 32'hff, "CODE_ADDR wrap");

    step = "run and refusal";
    set_run(1'b1);
    wait_cycles(RUN_START_CYCLES);
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_CAPTURING] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h after RUN", status));
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL.RUN");
    reg_write(ADDR_CODE_HI, random_word());
    expect_register(ADDR_CODE_ADDR, 32'd3, 32'hff, "CODE_ADDR after a refused write");
    expect_status_bit(STATUS_CODE_REFUSED, 1'b1, "CODE_REFUSED");
    reg_write(ADDR_STATUS, ~(32'h1 << STATUS_CODE_REFUSED));
    expect_status_bit(STATUS_CODE_REFUSED, 1'b1, "CODE_REFUSED after writing other ones");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CODE_REFUSED);
    expect_status_bit(STATUS_CODE_REFUSED, 1'b0, "CODE_REFUSED after writing 1");

    step = "capture abort";
    wait_cycles(random_range(100, 3000));
    set_sample_reset(1'b0);
    #(RESET_MINIMUM_NS);
    release_sample_reset();
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) report_error("read right after smp_rst_n");
    wait_cycles(128);
    read_status(status);
    if (status[STATUS_CAPTURE_ABORTED] !== 1'b1 || status[STATUS_CAPTURING] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h after smp_rst_n in a capture", status));
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CAPTURE_ABORTED);
    expect_status_bit(STATUS_CAPTURE_ABORTED, 1'b0, "CAPTURE_ABORTED after writing 1");
    set_run(1'b0);
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_CAPTURING] !== 1'b0)
      report_error($sformatf("STATUS 0x%08h after RUN cleared in a capture", status));
    if (status[31:16] !== 16'd0) report_error("a transform started");

    step = "rst_n in the handshake";
    for (int phase = 1; phase <= 4; phase++) begin
      reset_in_phase(phase, 1'b1, 1'b0);
      reset_in_phase(phase, 1'b0, 1'b0);
    end
    reset_in_phase(2, 1'b1, 1'b1);
    reset_in_phase(1, 1'b1, 1'b1);
    for (int k = 0; k < 12; k++) request_after_reset(random_real(0.0, 1.0) * clk_period_ns + real'(k) * clk_period_ns * 0.5);

    step = "defaults after the reset tests";
    pulse_main_reset(RESET_MINIMUM_NS);
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    check_defaults("after the reset tests");

    // The code memory still holds the words written before the resets
    step = "RUN refused after rst_n";
    refuse_run("after rst_n");
    pulse_main_reset(RESET_MINIMUM_NS);
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n with RUN_REFUSED set");

    step = "RUN after one code word";
    reg_write(ADDR_CODE_LO, random_word());
    reg_write(ADDR_CODE_HI, random_word());
    set_run(1'b1);
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after RUN with one code word");
    wait_cycles(RUN_START_CYCLES);
    expect_register(ADDR_STATUS, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_CAPTURING) | (32'h1 << STATUS_CODE_VALID),
                    '1, "STATUS after RUN with one code word");
    set_run(1'b0);
  endtask

  // TEST: RESETS
  // Each reset at its minimum length, alone and together, swept over the
  // cycles of a register transfer and of a FIFO word crossing, then in a
  // capture and in a search.
  task automatic reset_sweep_handshake(int offset, bit hold);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] readback;
    bit          acknowledged;
    bit          pending;
    bit          lowered;
    real         reset_ns;
    value = random_word() | 32'h1;
    step = $sformatf("rst_n %0d cycles into a transfer", offset);
    acquire_port();
    drive_request(1'b1, ADDR_HYP_SHADOW + 8'd2, value);
    reset_ns = $realtime + (real'(offset) + random_real(0.0, 1.0)) * clk_period_ns;
    acknowledged = 1'b0;
    lowered = 1'b0;
    while (!lowered && $realtime < reset_ns) begin
      if (reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        #(random_real(0.0, 12.0));
        if ($realtime < reset_ns) begin
          lower_request();
          lowered = 1'b1;
        end
      end else begin
        @(reg_ack or clk);
      end
    end
    if ($realtime < reset_ns) #(reset_ns - $realtime);
    set_main_reset(1'b0);
    if (reg_req === 1'b1 && acknowledged && !hold) begin
      #(random_real(20.0, RESET_MINIMUM_NS - 2.0 * clk_period_ns));
      lower_request();
      #(reset_ns + RESET_MINIMUM_NS - $realtime);
    end else begin
      #(RESET_MINIMUM_NS);
    end
    set_main_reset(1'b1);
    pending = (reg_req === 1'b1);
    if (pending) begin
      wait (reg_ack === 1'b1);
      #(random_real(0.0, 12.0));
      lower_request();
    end
    wait (reg_ack === 1'b0);
    wait_cycles(4);
    release_port();
    read_status(status);
    reg_read(ADDR_HYP_SHADOW + 8'd2, readback);
    $display("%s: acknowledged before %b, pending after %b, LOST %b, register 0x%08h", step, acknowledged, pending,
             status[STATUS_LOST], readback);
    if (pending && acknowledged) begin
      if (status[STATUS_LOST] !== 1'b1 || readback !== 32'h0)
        report_error($sformatf("acknowledged request held over the reset: LOST %b, register 0x%08h",
                               status[STATUS_LOST], readback));
    end else if (pending) begin
      if (!((status[STATUS_LOST] === 1'b1 && readback === 32'h0) ||
            (status[STATUS_LOST] === 1'b0 && readback === value)))
        report_error($sformatf("request pending at the reset exit: LOST %b, register 0x%08h",
                               status[STATUS_LOST], readback));
    end else if (status[STATUS_LOST] !== 1'b0 || readback !== 32'h0) begin
      report_error($sformatf("no request at the reset exit: LOST %b, register 0x%08h", status[STATUS_LOST], readback));
    end
    if (status[STATUS_LOST] === 1'b1) clear_lost();
  endtask

  // A read in the first cycle after rst_n may be lost, which LOST then shows.
  task automatic read_after_reset();
    logic [31:0] value;
    logic [31:0] status;
    reg_read(ADDR_ID, value);
    read_status(status);
    if (status[STATUS_LOST] === 1'b1) clear_lost();
    else if (value !== ID_VALUE) report_error($sformatf("ID reads 0x%08h in the first cycle after rst_n", value));
    if ((status & ~(32'h1 << STATUS_LOST)) !== 32'h0)
      report_error($sformatf("STATUS 0x%08h after rst_n", status));
  endtask

  localparam logic [7:0] search_registers [0:3] = '{ADDR_CTRL, ADDR_EXPONENT, ADDR_SAMPLE0, ADDR_CAPTURE0};

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    int          aborts;
    load_case("resets");
    power_up(1'b1);
    check_defaults("after both resets");

    for (int offset = 0; offset < 16; offset++) reset_sweep_handshake(offset, offset % 2);
    for (int offset = 0; offset < 16; offset++) reset_sweep_handshake(offset, 1 - offset % 2);

    step = "rst_n across FIFO words";
    for (int offset = 0; offset < 16; offset++) begin
      wait_word_completed();
      #((real'(offset) + random_real(0.0, 1.0)) * clk_period_ns);
      pulse_main_reset(RESET_MINIMUM_NS);
      read_after_reset();
    end

    step = "both resets across FIFO words";
    for (int offset = 0; offset < 16; offset += 3) begin
      wait_word_completed();
      #((real'(offset) + random_real(0.0, 1.0)) * clk_period_ns);
      set_main_reset(1'b0);
      set_sample_reset(1'b0);
      #(RESET_MINIMUM_NS);
      set_main_reset(1'b1);
      set_sample_reset(1'b1);
      read_after_reset();
    end

    step = "set-up";
    load_code();
    write_list(0);
    commit_list();
    set_run(1'b1);

    step = "both resets in a capture";
    wait_cycles(random_range(2000, 6000));
    set_main_reset(1'b0);
    set_sample_reset(1'b0);
    #(RESET_MINIMUM_NS);
    set_main_reset(1'b1);
    release_sample_reset();
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    check_defaults("after both resets in a capture");
    load_code();
    write_list(0);
    commit_list();
    set_run(1'b1);

    step = "smp_rst_n across FIFO words in a capture";
    aborts = 0;
    for (int offset = 0; offset < 16; offset++) begin
      wait_word_completed();
      #((real'(offset) + random_real(0.0, 1.0)) * clk_period_ns);
      pulse_sample_reset(RESET_MINIMUM_NS);
      wait_cycles(128);
      read_status(status);
      if (status[STATUS_CAPTURE_ABORTED] !== 1'b1 || status[STATUS_CAPTURING] !== 1'b1 || status[31:16] !== 16'd0)
        report_error($sformatf("STATUS 0x%08h after smp_rst_n %0d cycles after a word", status, offset));
      reg_write(ADDR_STATUS, 32'h1 << STATUS_CAPTURE_ABORTED);
    end
    pulse_sample_reset_safe();
    wait_cycles(128);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CAPTURE_ABORTED);
    expect_snapshot(0, 1);

    // The transform must go on through a sample reset, which aborts the next
    // capture that started behind it.
    step = "transform with smp_rst_n";
    wait_cycles(longint'(real'(SNAPSHOT_SAMPLES) * SAMPLE_PERIOD_NS / clk_period_ns) - 2000);
    poll_snapshots(1, 20000, status);
    wait_cycles(10000);
    pulse_sample_reset_safe();
    wait_cycles(128);
    read_status(status);
    if (status[STATUS_TRANSFORMING] !== 1'b1 || status[STATUS_CAPTURE_ABORTED] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h after smp_rst_n in a transform", status));
    reg_write(ADDR_STATUS, 32'h1 << STATUS_CAPTURE_ABORTED);

    step = "search with smp_rst_n";
    wait_reports(2);
    pulse_sample_reset_safe();
    wait_cycles(128);
    expect_status_bit(STATUS_CAPTURE_ABORTED, 1'b1, "CAPTURE_ABORTED after smp_rst_n in a search");
    wait_reports(5);

    step = "rst_n in a search";
    wait_cycles(random_range(10, REPORT_SPACING - 100));
    acquire_port();
    #(random_real(0.0, clk_period_ns));
    set_main_reset(1'b0);
    #(RESET_MINIMUM_NS);
    set_main_reset(1'b1);
    reg_wr = 1'b1;
    reg_addr = ADDR_HYP_SHADOW + 8'd1;
    reg_wdata = 32'h5a5a_a5a5;
    #(random_real(0.1, 0.9) * clk_period_ns);
    rdata_held = 1'b0;
    set_request(1'b1);
    complete_request(1'b1, value);
    release_port();
    read_status(status);
    reg_read(ADDR_HYP_SHADOW + 8'd1, value);
    if (!((status[STATUS_LOST] === 1'b1 && value === 32'h0) ||
          (status[STATUS_LOST] === 1'b0 && value === 32'h5a5a_a5a5)))
      report_error($sformatf("write in the first cycle after rst_n: LOST %b, register 0x%08h", status[STATUS_LOST], value));
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_BAND_VALID] !== 1'b0 ||
        status[STATUS_CODE_VALID] !== 1'b0 || status[31:16] !== 16'd0)
      report_error($sformatf("STATUS 0x%08h after rst_n in a search", status));
    foreach (search_registers[k]) expect_register(search_registers[k], 32'h0, '1, "after rst_n in a search");
    wait_cycles(3 * REPORT_SPACING);

    // A reset early in a transform, before its first stage has read the
    // capture buffers, must leave the engine free to capture again.
    step = "rst_n early in a transform";
    load_code_word();
    set_run(1'b1);
    poll_snapshots(1, longint'(real'(SNAPSHOT_SAMPLES) * SAMPLE_PERIOD_NS / clk_period_ns) + 20000, status);
    pulse_main_reset(RESET_MINIMUM_NS);
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    load_code_word();
    set_run(1'b1);
    poll_status(STATUS_CAPTURING, 1'b1, 64, "capture after rst_n early in a transform", status);
    set_run(1'b0);
  endtask

  // TEST: PEAKS AND MEMORY BIST
  // The design-review peak cases on their own code spectra, with BIST at
  // idle, in a capture and in a search with RUN left set, and a clean start
  // after each.
  task automatic start_case_snapshot(int entry, int ordinal);
    set_sample_reset(1'b0);
    load_code();
    write_list(entry);
    commit_list();
    expect_snapshot(entry, ordinal);
    set_run(1'b1);
    release_sample_reset();
  endtask

  task automatic test_peaks();
    logic [31:0] status;
    load_case("op1");
    power_up(1'b1);

    step = "BIST at idle";
    load_code();
    expect_status_bit(STATUS_CODE_VALID, 1'b1, "CODE_VALID after the code");
    run_bist(14'd0, 1'b0);

    step = "BIST in a capture";
    load_code();
    write_list(0);
    commit_list();
    set_run(1'b1);
    wait_cycles(random_range(5000, 20000));
    expect_status_bit(STATUS_CAPTURING, 1'b1, "capture before BIST");
    run_bist(14'd0, 1'b1);
    expect_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL after BIST");

    // The list holds two hypotheses behind the designed one, so that BIST
    // can stop the search with reports still to come.
    step = "op1 snapshot";
    start_case_snapshot(0, 1);
    wait_reports(entry_size[0] - 2);
    step = "BIST in a search";
    #(random_real(10.0, 500.0) * clk_period_ns);
    run_bist(14'd0, 1'b1, 1'b1);

    // The BIST clears RUN with the code, so the engine stays idle until a
    // code word and a new RUN.
    step = "RUN held through BIST";
    expect_register(ADDR_CTRL, 32'h0, '1, "CTRL after BIST with RUN held");
    expect_idle("after BIST with RUN held");
    refuse_run("after BIST");
    load_code_word();
    expect_status_bit(STATUS_CODE_VALID, 1'b1, "CODE_VALID after a code word");
    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after a code word");
    set_run(1'b1);
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after RUN with a code word");
    wait_cycles(RUN_START_CYCLES);
    expect_status_bit(STATUS_CAPTURING, 1'b1, "capture after RUN with a code word");
    reg_write(ADDR_STATUS, ~(32'h1 << STATUS_RUN_REFUSED));
    expect_status_bit(STATUS_RUN_REFUSED, 1'b1, "RUN_REFUSED after writing other ones");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_RUN_REFUSED);
    expect_status_bit(STATUS_RUN_REFUSED, 1'b0, "RUN_REFUSED after writing 1");
    set_run(1'b0);

    step = "phase0 snapshot";
    load_case("phase0");
    start_case_snapshot(0, 2);
    wait_snapshots_done();
    set_run(1'b0);
    poll_status(STATUS_RUNNING, 1'b0, 4 * REPORT_SPACING, "idle after RUN cleared", status);
  endtask

  // TEST: BIST WITH A STUCK BIT
  // The bench macro models put a stuck bit in the macro kinds named by
  // +sram_stuck; the map must show exactly their macros.
  function automatic bit names(string list, string kind);
    for (int k = 0; k + kind.len() <= list.len(); k++)
      if (list.substr(k, k + kind.len() - 1) == kind) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_mbist_fault();
    string       stuck;
    logic [13:0] expected_map;
    if (!$value$plusargs("sram_stuck=%s", stuck)) stuck = "";
    expected_map = '0;
    if (names(stuck, "1P_512x64")) expected_map[9:0] = '1;
    if (names(stuck, "1P_256x64")) expected_map[10] = 1'b1;
    if (names(stuck, "2P_512x32")) expected_map[11] = 1'b1;
    if (names(stuck, "2P_256x32")) expected_map[12] = 1'b1;
    if (names(stuck, "1P_64x64")) expected_map[13] = 1'b1;
    if (expected_map == '0) report_error("+sram_stuck names no macro");
    power_up(1'b1);
    run_bist(expected_map, 1'b0);
    step = "map after rst_n";
    pulse_main_reset(RESET_MINIMUM_NS);
    wait_cycles(4);
    check_bist_map(14'd0);
    expect_status_bit(STATUS_MBIST_FAIL, 1'b0, "MBIST_FAIL after rst_n");
  endtask

  // TEST: SCAN SESSION
  // Shift, one capture cycle and shift again at 40 ns, then both resets. The
  // chains are put in at layout, so in RTL the registers go on working in
  // shift. The host keeps reading registers to make the pin registers of
  // group 2 toggle, and never waits for reg_ack, which in a netlist carries
  // scan data.
  localparam int SHIFT_CYCLES = 2000;   // longer than a chain (1,777 flops)
  localparam int TRANSFER_CYCLES = 20;

  localparam logic [7:0] session_reads [0:11] = '{ADDR_ID, ADDR_STATUS, ADDR_HYP_SHADOW, ADDR_HYP_SHADOW + 8'd1,
    ADDR_HYP_SHADOW + 8'd2, ADDR_HYP_SHADOW + 8'd3, ADDR_HYP_SHADOW + 8'd4, ADDR_HYP_SHADOW + 8'd5,
    ADDR_HYP_SHADOW + 8'd6, ADDR_HYP_SHADOW + 8'd7, ADDR_HYP_SHADOW + 8'd8, ADDR_HYP_SHADOW + 8'd9};

  int session_cycle = 0;

  task automatic run_session(int cycles);
    logic [31:0] draw;
    repeat (cycles) begin
      @(posedge clk);
      #(5.0);
      draw = random_word();
      scan_in = draw[7:0];
      case (session_cycle % TRANSFER_CYCLES)
        0: set_request(1'b1);
        TRANSFER_CYCLES / 2: set_request(1'b0);
        TRANSFER_CYCLES - 2: begin
          reg_wr = 1'b0;
          reg_addr = session_reads[(session_cycle / TRANSFER_CYCLES) % 12];
          reg_wdata = random_word();
        end
        default: ;
      endcase
      session_cycle = session_cycle + 1;
    end
  endtask

  // In shift every output is launched by a rising clk edge through its group
  // root. The simulation gives cells no delay, so in RTL and netlists alike no
  // output may change while clk is low.
  bit          output_watch = 1'b0;
  longint      output_changes = 0;
  logic [32:0] host_pins = '0;
  logic [66:0] report_pins = '0;
  logic [9:0]  test_pins = '0;

  always @(reg_ack, reg_rdata, rpt_valid, rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase,
           rpt_exp, scan_out, mbist_done, mbist_fail) begin
    string pins;
    if (output_watch) begin
      output_changes = output_changes + 1;
      if (clk !== 1'b1) begin
        pins = "";
        if (host_pins !== {reg_ack, reg_rdata}) pins = {pins, " reg_ack/reg_rdata"};
        if (report_pins !== {rpt_valid, rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase,
                             rpt_exp})
          pins = {pins, " rpt_*"};
        if (test_pins !== {scan_out, mbist_done, mbist_fail}) pins = {pins, " scan_out/mbist_*"};
        report_error($sformatf("output changed while clk was low:%s", pins));
      end
    end
    host_pins = {reg_ack, reg_rdata};
    report_pins = {rpt_valid, rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase, rpt_exp};
    test_pins = {scan_out, mbist_done, mbist_fail};
  end

  task automatic test_scan();
    power_up(1'b1);
    step = "set-up";
    for (int r = 0; r < 10; r++) reg_write(ADDR_HYP_SHADOW + 8'(r), random_word());
    acquire_port();
    scan_session();
  endtask

  // The caller holds the port. The session ends with both resets and the
  // register defaults checked.
  task automatic scan_session();

    step = "shift";
    park_clock();
    checks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS);
    output_watch = 1'b1;
    restart_clock(1'b1);
    run_session(SHIFT_CYCLES);

    step = "capture";
    park_clock();
    scan_en = 1'b0;
    restart_clock(1'b1);
    run_session(1);

    step = "second shift";
    park_clock();
    scan_en = 1'b1;
    restart_clock(1'b1);
    run_session(SHIFT_CYCLES);

    step = "func after the session";
    park_clock();
    output_watch = 1'b0;
    $display("scan session: %0d output changes", output_changes);
    if (output_changes == 0) report_error("no output changed in the scan session");
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    set_request(1'b0);
    #(SHIFT_PERIOD_NS);
    restart_clock(1'b0);
    set_main_reset(1'b0);
    set_sample_reset(1'b0);
    #(2.0 * clk_period_ns);
    checks_on = 1'b1;
    #(RESET_MINIMUM_NS - 2.0 * clk_period_ns);
    set_main_reset(1'b1);
    release_port();
    release_sample_reset();
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    check_defaults("after the scan session");
  endtask

  // TEST: EMPTY LIST AFTER A RESET
  // A list committed before rst_n must not outlive it. RUN without a new
  // commit then gives a snapshot whose search ends at once, with no report.
  localparam int TRANSFORM_CYCLES = 57527;
  localparam int SEARCH_START_CYCLES = 9;   // transform done to the first frame

  bit report_watch = 1'b0;
  int watched_reports = 0;

  always @(posedge rpt_valid) if (report_watch) watched_reports = watched_reports + 1;

  task automatic test_empty_list();
    logic [31:0] status;
    real         transform_end_ns;
    real         search_end_ns;
    real         window_end_ns;
    load_case("resets");
    power_up(1'b1);

    step = "list before rst_n";
    write_list(0);
    commit_list();
    pulse_main_reset(RESET_MINIMUM_NS);
    wait_cycles(LOST_CYCLES + RESET_SYNC_CYCLES + 2);
    check_defaults("after rst_n");

    step = "RUN without a commit";
    load_code();
    report_watch = 1'b1;
    set_run(1'b1);
    wait_cycles(RUN_START_CYCLES);
    expect_status_bit(STATUS_CAPTURING, 1'b1, "capture after RUN");

    step = "capture";
    wait_cycles(longint'(real'(SNAPSHOT_SAMPLES) * SAMPLE_PERIOD_NS / clk_period_ns) - 2000);
    poll_snapshots(1, 20000, status);
    if (status[STATUS_TRANSFORMING] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h at the start of the transform", status));

    // The read that first shows the transform done took STATUS at most
    // ACK_CYCLES after its request. A read requested SEARCH_START_CYCLES
    // later than that must find the empty search over.
    step = "transform";
    wait_cycles(TRANSFORM_CYCLES - 2000);
    poll_status(STATUS_TRANSFORMING, 1'b0, 4000, "end of the transform", status);
    transform_end_ns = request_rise_ns;

    step = "empty search";
    search_end_ns = transform_end_ns + real'(ACK_CYCLES + SEARCH_START_CYCLES) * clk_period_ns;
    if ($realtime < search_end_ns) #(search_end_ns - $realtime);
    read_status(status);
    if (status[STATUS_SEARCHING] !== 1'b0)
      report_error($sformatf("SEARCHING set %0.1f cycles after the read that saw the transform done (STATUS 0x%08h)",
                             (request_rise_ns - transform_end_ns) / clk_period_ns, status));

    step = "no report";
    window_end_ns = transform_end_ns +
                    real'(SEARCH_START_CYCLES + FIRST_FRAME_TO_REPORT + 3 * REPORT_SPACING) * clk_period_ns;
    if ($realtime < window_end_ns) #(window_end_ns - $realtime);
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_CAPTURING] !== 1'b1 ||
        status[STATUS_TRANSFORMING] !== 1'b0 || status[STATUS_SEARCHING] !== 1'b0 ||
        status[STATUS_BAND_VALID] !== 1'b1 || status[31:16] !== 16'd1)
      report_error($sformatf("STATUS 0x%08h after the empty search", status));

    step = "RUN cleared";
    set_run(1'b0);
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_CAPTURING] !== 1'b0 || status[31:16] !== 16'd1)
      report_error($sformatf("STATUS 0x%08h after RUN cleared", status));
    report_watch = 1'b0;
    $display("empty list: %0d reports", watched_reports);
    if (watched_reports != 0) report_error($sformatf("%0d reports from an empty list", watched_reports));
  endtask

  // TEST: SCAN SESSION IN A SEARCH
  // The scan test's session, entered while reports are leaving. In RTL the
  // peak unit goes on working in shift, so the report pins of group 3 must
  // change there, and only while clk is high.
  longint report_pin_changes = 0;

  always @(rpt_valid, rpt_hyp, rpt_best_mag, rpt_best_phase, rpt_second_mag, rpt_second_phase, rpt_exp)
    if (output_watch) report_pin_changes = report_pin_changes + 1;

  task automatic test_scan_search();
    load_case("resets");
    power_up(1'b0);
    step = "set-up";
    load_code();
    write_list(0);
    commit_list();
    expect_snapshot(0, 1);
    set_run(1'b1);
    release_sample_reset();

    // The session starts right after a report, so that none is left to the
    // monitor once the plan is dropped.
    step = "search";
    wait_reports(2);
    acquire_port();
    abort_snapshots();
    scan_session();

    step = "report pins in the session";
    $display("scan session in a search: %0d report pin changes", report_pin_changes);
    if (report_pin_changes == 0) report_error("report pins did not change in the scan session");
  endtask

  // MUTANTS NO RUN CATCHES
  // Survivors of the mutants check that change no port in documented
  // operation.
  // * acq_cordic.sv:45, bit 11 of y_pipe[4] stuck at 0 (forward butterfly 1).
  //   y after eight iterations lies between 6 and 1,024 for all 16,384
  //   angles, so the bit is always 0.
  // * acq_capture_sample.sv:51, the packer's compare for nibble 14 stuck at 1.
  //   The nibble is then written with every sample, but a word is taken at
  //   count 15 and the count always passes 14 just before, so no word changes.
  // * acq_fft.sv:548, stage_valid never reset. It shifts group_valid, which
  //   is reset, and the transform's clock runs through a reset (61 cycles at
  //   the least), so it holds zeros before the reset ends.
  // Three more show only inside the block, which this bench does not reach,
  // since the same runs go on the netlists. The internal bench catches them:
  // scan_en inverted at SCE of u_ifft_gate, test_mode no longer blocking
  // port A of the delay 256 macro, and men_q of band 0 never reset.

  // MAIN
  longint watchdog_cycles = 0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.138;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    random_state = xorshift(32'h2545_f491 ^ (seed * 32'h9e37_79b9));
    noise_state = xorshift(random_state ^ 32'h6a09_e667);
    sample_hold_ns = random_real(2.0, 40.0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    start_clocks();
    case (test_name)
      "workload":    watchdog_cycles = 1200000;
      "lists":       watchdog_cycles = 1250000;
      "peaks":       watchdog_cycles = 1200000;
      "resets":      watchdog_cycles = 900000;
      "empty_list":  watchdog_cycles = 400000;
      "scan_search": watchdog_cycles = 400000;
      default:       watchdog_cycles = 200000;
    endcase
    fork
      begin
        #(real'(watchdog_cycles) * clk_period_ns);
        report_error("watchdog expired");
        finish_run();
      end
    join_none
    case (test_name)
      "workload":    test_workload();
      "lists":       test_lists();
      "registers":   test_registers();
      "resets":      test_resets();
      "peaks":       test_peaks();
      "mbist_fault": test_mbist_fault();
      "scan":        test_scan();
      "empty_list":  test_empty_list();
      "scan_search": test_scan_search();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    step = "end";
    wait_cycles(16);
    check_plans_done();
    finish_run();
  end

endmodule
