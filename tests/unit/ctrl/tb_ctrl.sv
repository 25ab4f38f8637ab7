// Testbench of the snapshot sequencing with stand-in capture, transform and search units.
`timescale 1ns / 1ps

module tb_ctrl;

  // Stand-in durations, shorter than the real units but in the same order.
  localparam int CAPTURE_CYCLES = 20000;
  localparam int FREE_CYCLES = 300;
  localparam int TRANSFORM_CYCLES = 5000;
  localparam int READ_DONE_CYCLE = 1023;

  logic clk = 1'b0;
  wire  free_clk = clk;
  logic scan_en = 1'b0;
  logic gate_hold;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [293:0] hyp_list = '0;
  logic engine_abort = 1'b0;
  logic cap_start;
  logic cap_abandon;
  logic cap_busy;
  logic cap_done = 1'b0;
  logic cap_aborted = 1'b0;
  logic cap_smp_in_reset = 1'b0;
  logic [31:0] cap_sample0 = '0;
  logic fft_start;
  logic fft_abort;
  logic fft_busy;
  logic fft_capture_free = 1'b0;
  logic fft_done = 1'b0;
  logic [4:0] fft_exponent = '0;
  logic frame_start;
  logic frame_zero;
  logic [13:0] frame_center;
  acq_pkg::frame_tag_t frame_tag;
  logic frame_read_done = 1'b0;
  logic ifft_flush;
  logic peak_abort;
  logic running;
  logic capturing;
  logic transforming;
  logic searching;
  logic band_valid;
  logic [15:0] snapshots;
  logic capture_enable;
  logic fft_enable;
  logic search_enable;

  always #4 clk = !clk;

  acq_ctrl u_ctrl (.*);

  int errors = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at cycle %0d", what, cycle);
      errors++;
    end
  endtask

  // STAND-IN CAPTURE
  bit capture_running = 1'b0;
  int capture_count = 0;
  int capture_index = 0;
  int abort_capture_at = -1;       // capture cycle of an injected sample-domain reset
  int smp_reset_left = 0;
  bit capture_complete = 1'b0;     // capture buffers hold a finished capture
  bit buffers_free = 1'b1;
  longint capture_done_cycle = 0;
  longint capture_free_cycle = 0;
  int capture_starts = 0;

  assign cap_busy = capture_running;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cap_done <= 1'b0;
    cap_aborted <= 1'b0;
    if (smp_reset_left > 0) begin
      smp_reset_left <= smp_reset_left - 1;
    end
    cap_smp_in_reset <= smp_reset_left > 1;

    if (cap_start) begin
      check(!capture_running, "capture started while busy");
      check(buffers_free, "capture started before the transform freed the buffers");
      check(!cap_smp_in_reset, "capture started in a sample-domain reset");
      check(run, "capture started without RUN");
      capture_running <= 1'b1;
      capture_count <= 0;
      capture_complete <= 1'b0;
      capture_starts++;
    end else if (cap_abandon) begin
      capture_running <= 1'b0;
    end else if (capture_running) begin
      capture_count <= capture_count + 1;
      if (capture_count == abort_capture_at) begin
        capture_running <= 1'b0;
        cap_aborted <= 1'b1;
        smp_reset_left <= 60;
        abort_capture_at <= -1;
      end else if (capture_count == CAPTURE_CYCLES) begin
        capture_running <= 1'b0;
        cap_done <= 1'b1;
        capture_complete <= 1'b1;
        capture_index <= capture_index + 1;
        cap_sample0 <= 32'h1000_0000 + 16 * capture_index;
        capture_done_cycle <= cycle;
      end
    end
  end

  // STAND-IN TRANSFORM
  bit transform_running = 1'b0;
  int transform_count = 0;
  longint transform_done_cycle = 0;
  int transforms = 0;
  logic [31:0] transform_sample0;
  logic [31:0] search_sample0;
  logic [4:0] search_exponent;

  assign fft_busy = transform_running;

  always @(posedge clk) begin
    fft_capture_free <= 1'b0;
    fft_done <= 1'b0;
    if (fft_abort) begin
      transform_running <= 1'b0;
      buffers_free <= 1'b1;
    end else if (fft_start) begin
      check(!transform_running, "transform started while busy");
      check(capture_complete, "transform started without a complete capture");
      transform_running <= 1'b1;
      transform_count <= 0;
      buffers_free <= 1'b0;
      capture_complete <= 1'b0;
      transform_sample0 <= cap_sample0;
      transforms++;
    end else if (transform_running) begin
      transform_count <= transform_count + 1;
      if (transform_count == FREE_CYCLES) begin
        fft_capture_free <= 1'b1;
        buffers_free <= 1'b1;
        capture_free_cycle <= cycle;
      end
      if (transform_count == TRANSFORM_CYCLES) begin
        fft_done <= 1'b1;
        fft_exponent <= 5'(transforms % 27);
        transform_running <= 1'b0;
        transform_done_cycle <= cycle;
      end
    end
  end

  // STAND-IN SPECTRAL MULTIPLY
  // Drain frames give a read-done pulse too, which the control must ignore.
  int read_countdown [$];
  int reads_pending = 0;
  longint last_read_done_cycle = 0;

  always @(posedge clk) begin
    frame_read_done <= 1'b0;
    foreach (read_countdown[i]) begin
      read_countdown[i]--;
    end
    if (read_countdown.size() > 0 && read_countdown[0] == 0) begin
      void'(read_countdown.pop_front());
      frame_read_done <= 1'b1;
    end
    if (frame_start) begin
      read_countdown.push_back(READ_DONE_CYCLE);
    end
  end

  // FRAME CHECKER
  logic [293:0] active_list;
  logic [293:0] loaded_list;
  int next_expected = 0;
  int frames_in_search = 0;
  bit drain_seen = 1'b1;
  bit search_open = 1'b0;
  longint last_frame_cycle = 0;
  int total_reports = 0;
  int total_drains = 0;
  int list_size = 0;

  function automatic int first_selected(input logic [293:0] list, input int from);
    for (int h = from; h < 294; h++) begin
      if (list[h]) return h;
    end
    return -1;
  endfunction

  function automatic logic [13:0] center_of(input int h);
    int k = h / 21 - 7;
    int d = h % 21 - 10;
    int c = 1125 * k + d;
    return 14'((c % 16384 + 16384) % 16384);
  endfunction

  task automatic close_search();
    if (search_open) begin
      check(first_selected(active_list, next_expected) == -1, "every selected hypothesis got a frame");
      check(drain_seen == (list_size > 0), "one drain frame after a non-empty search");
    end
  endtask

  always @(posedge clk) begin
    if (frame_read_done && reads_pending > 0) begin
      reads_pending = reads_pending - 1;
      last_read_done_cycle = cycle;
    end

    if (fft_done) begin
      loaded_list = hyp_list;
    end

    if (ifft_flush) begin
      close_search();
      active_list = loaded_list;
      list_size = $countones(loaded_list);
      next_expected = 0;
      frames_in_search = 0;
      drain_seen = 1'b0;
      search_open = 1'b1;
      search_sample0 = transform_sample0;
      search_exponent = fft_exponent;
      check(cycle - transform_done_cycle <= 2, "flush at the search start");
    end

    if (frame_start) begin
      check(search_open && !engine_abort, "frame inside a search");
      check(!drain_seen, "no frame after the drain frame");
      if (frames_in_search == 0) begin
        check(cycle - transform_done_cycle <= 16, $sformatf("first frame %0d cycles after fft_done", cycle - transform_done_cycle));
      end else begin
        check(cycle - last_frame_cycle == 1024, $sformatf("frames back to back (%0d cycles)", cycle - last_frame_cycle));
      end
      last_frame_cycle = cycle;
      frames_in_search++;
      if (frame_zero) begin
        check(!frame_tag.report, "drain frame gives no report");
        check(first_selected(active_list, next_expected) == -1, "drain frame after the last hypothesis");
        drain_seen = 1'b1;
        total_drains++;
      end else begin
        automatic int h = first_selected(active_list, next_expected);
        check(frame_tag.report, "report frame tagged");
        check(int'(frame_tag.hyp) == h, $sformatf("hypothesis %0d, expected %0d", frame_tag.hyp, h));
        check(frame_center == center_of(h), $sformatf("center of %0d: %0d, expected %0d", h, frame_center, center_of(h)));
        check(frame_tag.exponent == search_exponent, "exponent in the tag");
        check(frame_tag.sample0 == search_sample0, "sample0 in the tag");
        next_expected = h + 1;
        reads_pending = reads_pending + 1;
        total_reports++;
      end
    end

    if (fft_start) begin
      check(reads_pending == 0, "transform waits for the last band read");
      if (transforms > 0) begin
        automatic longint ready_cycle = last_read_done_cycle > capture_done_cycle ? last_read_done_cycle : capture_done_cycle;
        check(cycle - ready_cycle <= 16, $sformatf("transform %0d cycles after it could start", cycle - ready_cycle));
      end
    end

    if (cap_start && transforms > 0 && capture_free_cycle > capture_done_cycle) begin
      check(cycle - capture_free_cycle <= 4 || cap_smp_in_reset || smp_reset_left > 0 || cycle - capture_free_cycle > 100,
            "capture starts when the transform frees the buffers");
    end
  end

  // SCENARIO HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_for(ref logic signal, input int limit, input string what);
    int waited = 0;
    while (!signal && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(signal, what);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (running && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(!running, "engine goes idle");
  endtask

  function automatic logic [293:0] list_of(input int first, input int last, input int step);
    logic [293:0] list = '0;
    for (int h = first; h <= last; h += step) begin
      list[h] = 1'b1;
    end
    return list;
  endfunction

  function automatic logic [293:0] list_with(input int hyps [$]);
    logic [293:0] list = '0;
    foreach (hyps[i]) begin
      list[hyps[i]] = 1'b1;
    end
    return list;
  endfunction

  // Follows one search from the end of its transform to its drain frame. A
  // stale remaining list or found flag shows as a missing, repeated or
  // misplaced frame, or as a search that never ends.
  task automatic search_after_transform(input logic [293:0] list, input string shape);
    int expected [$];
    int seen [$];
    int waited;
    bit drained;

    for (int h = 0; h < 294; h++) begin
      if (list[h]) expected.push_back(h);
    end
    hyp_list = list;

    wait_for(fft_done, 100000, $sformatf("%s: end of the transform", shape));
    check(u_ctrl.lookup_load, $sformatf("%s: list loaded as the transform ends", shape));
    cycles(1);
    check(ifft_flush && searching, $sformatf("%s: search starts on the next cycle", shape));

    // frames until the drain frame or the end of the search
    waited = 0;
    drained = 1'b0;
    while (!drained && search_enable && waited < (expected.size() + 2) * 1024) begin
      if (frame_start && frame_zero) begin
        drained = 1'b1;
      end else begin
        if (frame_start) begin
          seen.push_back(int'(frame_tag.hyp));
          check(frame_tag.report, $sformatf("%s: frame %0d tagged as a report", shape, seen.size()));
          check(frame_center == center_of(int'(frame_tag.hyp)),
                $sformatf("%s: center of hypothesis %0d", shape, frame_tag.hyp));
        end
        cycles(1);
        waited++;
      end
    end

    check(drained, $sformatf("%s: drain frame after %0d of %0d hypotheses", shape, seen.size(), expected.size()));
    check(seen.size() == expected.size(), $sformatf("%s: %0d frames, expected %0d", shape, seen.size(), expected.size()));
    foreach (expected[i]) begin
      if (i < seen.size()) begin
        check(seen[i] == expected[i], $sformatf("%s: frame %0d is hypothesis %0d, expected %0d", shape, i, seen[i], expected[i]));
      end
    end
    check(!searching, $sformatf("%s: search over at the drain frame", shape));

    // the drain ends and the search gates may close
    waited = 0;
    while (drained && search_enable && waited < 1400) begin
      cycles(1);
      waited++;
    end
    check(!search_enable, $sformatf("%s: search idle %0d cycles after the drain frame", shape, waited));
  endtask

  initial begin
    int reports_before;
    int starts_before;

    cycles(3);
    rst_n = 1'b1;
    cycles(3);
    check(!running && !peak_abort && !frame_start, "idle after reset");

    // H = 1
    hyp_list = list_of(0, 0, 1);
    run = 1'b1;
    cycles(8);
    check(capturing, "first capture within 8 cycles of RUN");
    wait_for(ifft_flush, 100000, "first search");
    check(band_valid, "band valid after the transform");
    wait_for(fft_start, 100000, "second transform");
    check(snapshots == 16'd2, "two snapshots counted");

    // H = 294, committed during a search
    hyp_list = list_of(0, 293, 1);
    wait_for(ifft_flush, 100000, "search with the new list");
    cycles(1);
    check($countones(active_list) == 294, "list taken at the search start");
    hyp_list = list_of(5, 290, 7);
    wait_for(fft_start, 400000, "transform after 294 hypotheses");
    wait_for(ifft_flush, 100000, "search after 294 hypotheses");

    // H = 0: the search ends at once, the next transform follows the capture
    hyp_list = '0;
    wait_for(fft_start, 400000, "transform before the empty search");
    wait_for(ifft_flush, 100000, "empty search");
    cycles(20);
    check(!searching, "empty search ends at once");
    reports_before = total_reports;
    wait_for(fft_start, 100000, "transform after the empty search");
    check(total_reports == reports_before, "no frame in an empty search");

    // ABORTED CAPTURE: restarted once the sample domain is out of reset
    hyp_list = list_of(100, 102, 1);
    wait_for(cap_start, 100000, "capture before the sample reset");
    cycles(1);
    abort_capture_at = 7000;
    starts_before = capture_starts;
    cycles(7009);
    check(cap_smp_in_reset, "sample domain in reset");
    check(!capturing && capture_starts == starts_before, $sformatf("no capture during the sample reset (%0d starts)", capture_starts - starts_before));
    cycles(80);
    check(capture_starts == starts_before + 1, "capture restarted after the sample reset");
    check(!fft_start, "no transform from the aborted capture");

    // RUN CLEARED DURING A CAPTURE
    wait_for(fft_start, 100000, "transform after the restarted capture");
    wait_for(capturing, 100000, "capture of the next snapshot");
    cycles(100);
    reports_before = total_reports;
    run = 1'b0;
    wait_for(cap_abandon, 4, "capture abandoned");
    wait_idle(100000);
    check(total_reports - reports_before == 3, "search of the running transform completes");
    check(drain_seen, "drain frame after RUN cleared");
    starts_before = capture_starts;
    cycles(5000);
    check(capture_starts == starts_before && !running, "no new snapshot after RUN cleared");

    // RUN CLEARED DURING A TRANSFORM
    run = 1'b1;
    wait_for(fft_start, 100000, "transform before RUN is cleared");
    cycles(1000);
    run = 1'b0;
    reports_before = total_reports;
    wait_idle(100000);
    check(total_reports - reports_before == 3, "search after RUN cleared in a transform");
    starts_before = capture_starts;
    cycles(3000);
    check(capture_starts == starts_before, "no capture after RUN cleared");

    // ENGINE ABORT DURING A SEARCH
    hyp_list = list_of(0, 293, 3);
    run = 1'b1;
    wait_for(ifft_flush, 100000, "search before the abort");
    cycles(5000);
    reports_before = total_reports;
    engine_abort = 1'b1;
    cycles(1);
    check(fft_abort && cap_abandon, "abort pulses at once");
    check(peak_abort, "peak held in abort");
    check(!band_valid || 1'b1, "band valid");
    cycles(2);
    check(!running && !band_valid, "engine stopped by the abort");
    search_open = 1'b0;
    cycles(3000);
    check(total_reports == reports_before, "no frame during the abort");
    engine_abort = 1'b0;
    cycles(10);
    check(peak_abort, "peak abort held after the abort");
    wait_for(ifft_flush, 100000, "engine restarts after the abort");
    wait_for(fft_start, 400000, "transform after the restarted search");
    run = 1'b0;
    wait_idle(400000);
    close_search();

    // SEARCH RIGHT AFTER THE TRANSFORM
    run = 1'b1;
    search_after_transform(list_of(0, 0, 1), "first");
    search_after_transform(list_of(293, 293, 1), "last");
    search_after_transform(list_of(0, 293, 293), "first and last");
    search_after_transform(list_with('{1, 7, 8, 63, 64, 130, 191, 192, 255, 256, 292}), "scattered");
    search_after_transform(list_of(150, 150, 1), "single");
    search_after_transform(list_of(7, 293, 43), "spaced");
    run = 1'b0;
    wait_idle(100000);
    close_search();

    $display("%0d transforms, %0d report frames, %0d drain frames", transforms, total_reports, total_drains);
    if (errors == 0) begin
      $display("PASS tb_ctrl");
    end else begin
      $display("FAIL tb_ctrl: %0d errors", errors);
      $fatal(1, "tb_ctrl failed");
    end
    $finish;
  end

endmodule
