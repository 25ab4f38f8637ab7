// Snapshot sequencing: capture, forward transform and the search frames.
module acq_ctrl (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the control gate
  input  logic                scan_en,
  output logic                gate_hold,    // unit clocks run through reset
  input  logic                rst_n,
  input  logic                run,
  input  logic [293:0]        hyp_list,           // committed list
  input  logic                engine_abort,       // level: BIST holds the engine

  // CAPTURE
  output logic                cap_start,
  output logic                cap_abandon,
  input  logic                cap_busy,
  input  logic                cap_done,
  input  logic                cap_aborted,
  input  logic                cap_smp_in_reset,
  input  logic [31:0]         cap_sample0,

  // FORWARD TRANSFORM
  output logic                fft_start,
  output logic                fft_abort,
  input  logic                fft_busy,
  input  logic                fft_capture_free,
  input  logic                fft_done,
  input  logic [4:0]          fft_exponent,

  // SEARCH FRAMES
  output logic                frame_start,
  output logic                frame_zero,
  output logic [13:0]         frame_center,
  output acq_pkg::frame_tag_t frame_tag,
  input  logic                frame_read_done,
  output logic                ifft_flush,
  output logic                peak_abort,

  // STATUS
  output logic                running,
  output logic                capturing,
  output logic                transforming,
  output logic                searching,
  output logic                band_valid,
  output logic [15:0]         snapshots,

  // UNIT CLOCK GATES
  output logic                capture_enable,
  output logic                fft_enable,
  output logic                search_enable
);

  localparam logic [9:0] FRAME_LAST = 10'd1023;

  // The drain frame is followed by this many cycles, so that the last
  // report of the search has left before the search gates close.
  localparam logic [10:0] DRAIN_CYCLES = 11'd1280;

  // Reports of frames already in the inverse pipeline are suppressed this
  // long after an abort ends.
  localparam logic [11:0] ABORT_HOLD = 12'd4095;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_RUNNING,
    CAPTURE_READY
  } capture_state_t;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_LOAD,
    SEARCH_FRAMES,
    SEARCH_DRAIN
  } search_state_t;

  capture_state_t capture_state;
  search_state_t search_state;
  logic abort_last;
  logic abort_begin;
  logic [11:0] abort_hold_count;
  logic buffers_free;
  logic [1:0] restart_wait;          // cycles after a capture abort before a restart
  logic [31:0] ready_sample0;        // sample 0 of the capture waiting for its transform
  logic [31:0] snapshot_sample0;     // sample 0 of the snapshot being searched
  logic [4:0] snapshot_exponent;
  logic [1:0] reads_pending;         // report frames whose band reads are not all issued
  logic [10:0] frame_timer;
  logic frame_due;
  logic lookup_load;
  logic lookup_take;
  logic lookup_ready;
  logic lookup_found;
  logic [8:0] lookup_hyp;
  logic [13:0] lookup_center;
  logic band_in_use;
  logic capture_go;
  logic transform_go;
  logic [2:0] reset_hold;          // unit clocks run through reset and a few cycles after
  logic capture_end;
  logic frame_load;
  logic frame_enable;
  logic frame_clk;

  // NEXT HYPOTHESIS
  acq_ctrl_next_hyp u_next_hyp (
    .clk      (clk),
    .free_clk (free_clk),
    .gate_hold(gate_hold),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .load     (lookup_load),
    .list     (hyp_list),
    .take     (lookup_take),
    .ready    (lookup_ready),
    .found    (lookup_found),
    .hyp      (lookup_hyp),
    .center   (lookup_center)
  );

  // FRAME CLOCK GATE
  // Tags, stamps and the abort hold count change only under these conditions,
  // so the gate is exact. The hold count keeps the gate open while it runs.
  assign capture_end = !engine_abort && capture_state == CAPTURE_RUNNING && run && !cap_aborted
                    && cap_done;
  assign frame_load = !engine_abort
                   && (lookup_take || (search_state == SEARCH_FRAMES && frame_due && lookup_ready));
  assign frame_enable = frame_load || capture_end || transform_go || lookup_load || engine_abort
                     || abort_hold_count != '0;

  acq_clock_gate u_frame_gate (
    .clk        (free_clk),
    .enable     (frame_enable || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  // ABORT
  assign abort_begin = engine_abort && !abort_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_last <= 1'b0;
      peak_abort <= 1'b0;
    end else begin
      abort_last <= engine_abort;
      peak_abort <= engine_abort || abort_hold_count != '0;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_hold_count <= '0;
    end else if (engine_abort) begin
      abort_hold_count <= ABORT_HOLD;
    end else if (abort_hold_count != '0) begin
      abort_hold_count <= abort_hold_count - 12'd1;
    end
  end

  // START CONDITIONS
  // The band memory is free once the search has issued the band reads of
  // its last hypothesis. The drain frame reads no band word.
  assign band_in_use = reads_pending != '0
                    || search_state == SEARCH_LOAD
                    || (search_state == SEARCH_FRAMES && !(lookup_ready && !lookup_found));

  assign capture_go = run && !engine_abort && capture_state == CAPTURE_IDLE && buffers_free
                   && !cap_busy && !cap_smp_in_reset && !cap_start && restart_wait == '0;

  assign transform_go = run && !engine_abort && capture_state == CAPTURE_READY
                     && !transforming && !band_in_use && !fft_start;

  // CAPTURE
  // A restart after an abort waits a few cycles, so that the sample-domain
  // reset is seen in cap_smp_in_reset before the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_wait <= '0;
    end else if (cap_aborted) begin
      restart_wait <= 2'd3;
    end else if (restart_wait != '0) begin
      restart_wait <= restart_wait - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      cap_start <= 1'b0;
      cap_abandon <= 1'b0;
    end else begin
      cap_start <= 1'b0;
      cap_abandon <= 1'b0;

      if (engine_abort) begin
        cap_abandon <= abort_begin;
        capture_state <= CAPTURE_IDLE;
      end else begin
        case (capture_state)
          CAPTURE_IDLE: begin
            if (capture_go) begin
              cap_start <= 1'b1;
              capture_state <= CAPTURE_RUNNING;
            end
          end

          CAPTURE_RUNNING: begin
            if (!run) begin
              cap_abandon <= 1'b1;
              capture_state <= CAPTURE_IDLE;
            end else if (cap_aborted) begin
              capture_state <= CAPTURE_IDLE;
            end else if (cap_done) begin
              capture_state <= CAPTURE_READY;
            end
          end

          CAPTURE_READY: begin
            if (!run) begin
              capture_state <= CAPTURE_IDLE;
            end else if (transform_go) begin
              capture_state <= CAPTURE_IDLE;
            end
          end

          default: begin
            capture_state <= CAPTURE_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample0 <= '0;
    end else if (capture_end) begin
      ready_sample0 <= cap_sample0;
    end
  end

  // FORWARD TRANSFORM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      fft_abort <= 1'b0;
      transforming <= 1'b0;
      buffers_free <= 1'b1;
      band_valid <= 1'b0;
    end else begin
      fft_start <= 1'b0;
      fft_abort <= 1'b0;

      if (engine_abort) begin
        fft_abort <= abort_begin;
        transforming <= 1'b0;
        buffers_free <= 1'b1;
        band_valid <= 1'b0;
      end else if (transform_go) begin
        fft_start <= 1'b1;
        transforming <= 1'b1;
        buffers_free <= 1'b0;
        band_valid <= 1'b0;
      end else begin
        if (fft_capture_free) begin
          buffers_free <= 1'b1;
        end
        if (fft_done && transforming) begin
          transforming <= 1'b0;
          band_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshots <= '0;
      snapshot_sample0 <= '0;
      snapshot_exponent <= '0;
    end else begin
      if (transform_go) begin
        snapshots <= snapshots + 16'd1;
        snapshot_sample0 <= ready_sample0;
      end
      if (lookup_load) begin
        snapshot_exponent <= fft_exponent;
      end
    end
  end

  // SEARCH
  assign frame_due = frame_timer == 11'(FRAME_LAST);
  assign lookup_load = !engine_abort && fft_done && transforming;
  assign lookup_take = !engine_abort && lookup_ready && lookup_found
                    && ((search_state == SEARCH_LOAD) || (search_state == SEARCH_FRAMES && frame_due));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      frame_timer <= '0;
      frame_start <= 1'b0;
      frame_zero <= 1'b0;
      ifft_flush <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_zero <= 1'b0;
      ifft_flush <= 1'b0;
      if (search_state != SEARCH_IDLE) begin
        frame_timer <= frame_timer + 11'd1;
      end

      if (engine_abort) begin
        search_state <= SEARCH_IDLE;
      end else begin
        case (search_state)
          SEARCH_IDLE: begin
            if (lookup_load) begin
              search_state <= SEARCH_LOAD;
              ifft_flush <= 1'b1;
            end
          end

          SEARCH_LOAD: begin
            if (lookup_ready && !lookup_found) begin
              search_state <= SEARCH_IDLE;
            end else if (lookup_take) begin
              search_state <= SEARCH_FRAMES;
            end
          end

          SEARCH_FRAMES: begin
            if (frame_due && lookup_ready && !lookup_found) begin
              search_state <= SEARCH_DRAIN;
            end
          end

          SEARCH_DRAIN: begin
            if (frame_timer == DRAIN_CYCLES - 11'd1) begin
              search_state <= SEARCH_IDLE;
            end
          end

          default: begin
            search_state <= SEARCH_IDLE;
          end
        endcase

        // frames of the selected hypotheses, then the drain frame
        if (frame_load) begin
          frame_start <= 1'b1;
          frame_zero <= !lookup_take;
          frame_timer <= '0;
        end
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_center <= '0;
      frame_tag <= '0;
    end else if (lookup_take) begin
      frame_center <= lookup_center;
      frame_tag.report <= 1'b1;
      frame_tag.hyp <= lookup_hyp;
      frame_tag.exponent <= snapshot_exponent;
      frame_tag.sample0 <= snapshot_sample0;
    end else if (frame_load) begin
      frame_center <= '0;
      frame_tag <= '0;
    end
  end

  // BAND READS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_pending <= '0;
    end else if (engine_abort) begin
      reads_pending <= '0;
    end else begin
      case ({frame_start && !frame_zero, frame_read_done && reads_pending != '0})
        2'b10: reads_pending <= reads_pending + 2'd1;
        2'b01: reads_pending <= reads_pending - 2'd1;
        default: reads_pending <= reads_pending;
      endcase
    end
  end

  // STATUS
  assign capturing = capture_state == CAPTURE_RUNNING;
  assign searching = search_state == SEARCH_LOAD || search_state == SEARCH_FRAMES;
  assign running = capture_state != CAPTURE_IDLE || transforming || search_state != SEARCH_IDLE;

  // UNIT CLOCK GATES
  // The gated units keep their clocks through the main reset and for seven
  // cycles after it, so that every flop behind a gate sees clock edges while
  // its reset is low. A simulator that starts with the reset already low
  // gives an asynchronous reset no edge, and a stopped clock would then leave
  // such flops unreset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 3'd7;
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
  end

  assign gate_hold = reset_hold != 3'd0;

  // The capture unit drains its FIFO even while no capture runs, so its
  // gate stays open.
  assign capture_enable = 1'b1;
  assign fft_enable = transforming || fft_start || fft_abort || fft_busy
                   || search_state != SEARCH_IDLE || engine_abort || reset_hold != 3'd0;
  assign search_enable = search_state != SEARCH_IDLE || ifft_flush || peak_abort || engine_abort
                      || reset_hold != 3'd0;

endmodule
