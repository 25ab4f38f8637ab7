// Streaming 1,024-point inverse FFT, radix-2 squared single-path delay feedback.
module acq_ifft (
  input  logic                clk,         // input, frames and stage 0
  input  logic                middle_clk,  // stages 1 to 3
  input  logic                late_clk,    // stages 4 to 9
  input  logic                free_clk,    // shift-group clocks ahead of the unit gates
  input  logic                free_middle_clk,
  input  logic                free_late_clk,
  input  logic                unit_enable, // enable of the unit gates
  input  logic                gate_hold,   // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                flush,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [15:0]         in_re,
  input  logic [15:0]         in_im,
  input  acq_pkg::frame_tag_t in_tag,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_last,
  output logic [9:0]          out_index,
  output logic [15:0]         out_re,
  output logic [15:0]         out_im,
  output acq_pkg::frame_tag_t out_tag,
  input  acq_pkg::mbist_bus_t mbist,
  output logic [2:0]          mbist_fail
);

  localparam int STAGES = 10;
  localparam int TWIDDLE_LATENCY = 2;
  localparam int MIDDLE_STAGE = 1;   // first stage on middle_clk
  localparam int LATE_STAGE = 4;     // first stage on late_clk

  // Element q of a frame reaches stage s, or the output register for
  // s = STAGES, arrival(s) + q cycles after element 0 was on the ports.
  function automatic int arrival(int stage);
    int cycle;
    cycle = 1;
    for (int s = 0; s < stage; s++) begin
      cycle += (512 >> s) + 1;
      if (s % 2 == 1 && s < STAGES - 1) begin
        cycle += TWIDDLE_LATENCY;
      end
    end
    return cycle;
  endfunction

  localparam int LATENCY = arrival(STAGES);

  logic                start;
  logic                active;
  logic [15:0]         input_re;
  logic [15:0]         input_im;
  logic [15:0]         stage_in_re [STAGES];
  logic [15:0]         stage_in_im [STAGES];
  logic [15:0]         stage_out_re [STAGES];
  logic [15:0]         stage_out_im [STAGES];
  logic [9:0]          input_position;
  logic                entering_valid;
  acq_pkg::frame_tag_t entering_tag;
  logic                waiting_valid;
  acq_pkg::frame_tag_t waiting_tag;
  logic [9:0]          output_position;
  logic [9:0]          output_position_next;
  logic                frame_begins;
  logic                out_valid_next;
  logic                tag_load;
  logic                tag_clk;

  assign start = in_valid & in_first;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DELAY = 512 >> s;
    localparam int ARRIVAL = arrival(s);

    logic        stage_clk;
    logic        stage_free_clk;
    logic [15:0] feedback_re;
    logic [15:0] feedback_im;
    logic [31:0] delayed;

    // The stages are split over three clocks, so that the pipeline's flops
    // fall into the shift groups of the regions where they are placed.
    if (s < MIDDLE_STAGE) begin : g_early_clock
      assign stage_clk = clk;
      assign stage_free_clk = free_clk;
    end else if (s < LATE_STAGE) begin : g_middle_clock
      assign stage_clk = middle_clk;
      assign stage_free_clk = free_middle_clk;
    end else begin : g_late_clock
      assign stage_clk = late_clk;
      assign stage_free_clk = free_late_clk;
    end

    if (s == 0) begin : g_input
      assign stage_in_re[s] = input_re;
      assign stage_in_im[s] = input_im;
    end

    acq_ifft_stage #(
      .DELAY (DELAY),
      .ROTATE(s % 2 == 0),
      .START ((1 - ARRIVAL) & (2 * DELAY - 1))
    ) u_stage (
      .clk        (stage_clk),
      .rst_n      (rst_n),
      .start      (start),
      .in_re      (stage_in_re[s]),
      .in_im      (stage_in_im[s]),
      .delayed_re (delayed[15:0]),
      .delayed_im (delayed[31:16]),
      .feedback_re(feedback_re),
      .feedback_im(feedback_im),
      .out_re     (stage_out_re[s]),
      .out_im     (stage_out_im[s])
    );

    if (DELAY >= 256) begin : g_ram
      acq_ifft_delay_ram #(
        .DELAY(DELAY)
      ) u_delay (
        .clk       (stage_clk),
        .free_clk  (stage_free_clk),
        .unit_enable(unit_enable),
        .gate_hold (gate_hold),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (active),
        .in_data   ({feedback_im, feedback_re}),
        .out_data  (delayed),
        .mbist     (mbist),
        .mbist_fail(mbist_fail[s])
      );
    end else if (DELAY == 128) begin : g_pair
      acq_ifft_delay_pair u_delay (
        .clk       (stage_clk),
        .free_clk  (stage_free_clk),
        .unit_enable(unit_enable),
        .gate_hold (gate_hold),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (active),
        .in_data   ({feedback_im, feedback_re}),
        .out_data  (delayed),
        .mbist     (mbist),
        .mbist_fail(mbist_fail[2])
      );
    end else begin : g_flops
      acq_ifft_delay_flops #(
        .DELAY(DELAY)
      ) u_delay (
        .clk     (stage_clk),
        .scan_en (scan_en),
        .enable  (active),
        .in_data ({feedback_im, feedback_re}),
        .out_data(delayed)
      );
    end

    if (s % 2 == 1 && s < STAGES - 1) begin : g_twiddle
      localparam int GROUP_BITS = 11 - s;
      localparam int LEAD = acq_pkg::TWIDDLE_LEAD;   // angle register and table read
      localparam int MULTIPLY_ARRIVAL = ARRIVAL + DELAY + 1;

      acq_ifft_twiddle #(
        .GROUP_BITS(GROUP_BITS),
        .START     ((1 + LEAD - MULTIPLY_ARRIVAL) & ((1 << GROUP_BITS) - 1))
      ) u_twiddle (
        .clk   (stage_clk),
        .rst_n (rst_n),
        .start (start),
        .in_re (stage_out_re[s]),
        .in_im (stage_out_im[s]),
        .out_re(stage_in_re[s+1]),
        .out_im(stage_in_im[s+1])
      );
    end else if (s < STAGES - 1) begin : g_direct
      assign stage_in_re[s+1] = stage_out_re[s];
      assign stage_in_im[s+1] = stage_out_im[s];
    end
  end

  assign out_re = stage_out_re[STAGES-1];
  assign out_im = stage_out_im[STAGES-1];

  // FRAMES ENTERING
  // A frame's tag moves to the waiting register when its input ends and to
  // out_tag when its output begins, so two frames are tracked at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_position <= '0;
      entering_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (start) begin
        input_position <= '0;
      end else begin
        input_position <= input_position + 1'b1;
      end

      if (start || input_position == 10'd1023) begin
        entering_valid <= start;
        waiting_valid <= entering_valid & !flush;
      end else if (flush) begin
        entering_valid <= 1'b0;
        waiting_valid <= 1'b0;
      end
    end
  end

  // TAG CLOCK GATE
  // The three tags change only in a cycle of tag_load, so the gate is exact.
  assign tag_load = start || input_position == 10'd1023 || (frame_begins && waiting_valid);

  acq_clock_gate u_tag_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (tag_load || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (start) begin
      entering_tag <= in_tag;
    end
    if (start || input_position == 10'd1023) begin
      waiting_tag <= entering_tag;
    end
  end

  // FRAMES LEAVING
  assign output_position_next = start ? 10'((1 - LATENCY) & 1023) : output_position + 1'b1;
  assign frame_begins = output_position_next == 10'd0;

  always_comb begin
    if (frame_begins) begin
      out_valid_next = waiting_valid & !flush;
    end else if (flush) begin
      out_valid_next = 1'b0;
    end else begin
      out_valid_next = out_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      active <= 1'b0;
    end else begin
      output_position <= output_position_next;
      out_valid <= out_valid_next;
      out_first <= out_valid_next & frame_begins;
      out_last <= out_valid_next & output_position_next == 10'd1023;
      active <= in_valid | entering_valid | waiting_valid | out_valid;
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (frame_begins && waiting_valid) begin
      out_tag <= waiting_tag;
    end
  end

  assign out_index = output_position;

endmodule
