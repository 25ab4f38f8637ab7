// Peak selection: magnitude, six-entry sorted list and the report registers.
module acq_peak (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                abort,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [9:0]          in_index,
  input  logic [15:0]         in_re,
  input  logic [15:0]         in_im,
  input  acq_pkg::frame_tag_t in_tag,
  output logic                rpt_valid,
  output logic [8:0]          rpt_hyp,
  output logic [15:0]         rpt_best_mag,
  output logic [15:0]         rpt_second_mag,
  output logic [9:0]          rpt_best_phase,
  output logic [9:0]          rpt_second_phase,
  output logic [4:0]          rpt_exp,
  output logic [31:0]         rpt_sample0);

  logic [9:0]          phase;
  acq_pkg::frame_tag_t frame_tag;
  logic                frame_open;

  logic                input_valid;
  logic                input_first;
  logic                input_last;
  logic [9:0]          input_phase;
  logic signed [15:0]  input_re;
  logic signed [15:0]  input_im;

  logic                absolute_valid;
  logic                absolute_first;
  logic                absolute_last;
  logic [9:0]          absolute_phase;
  logic [15:0]         absolute_re;
  logic [15:0]         absolute_im;

  logic                order_valid;
  logic                order_first;
  logic                order_last;
  logic [9:0]          order_phase;
  logic [15:0]         larger;
  logic [15:0]         smaller;

  logic                magnitude_valid;
  logic                magnitude_first;
  logic                magnitude_last;
  logic [9:0]          magnitude_phase;
  logic [15:0]         magnitude;

  logic                list_final;
  logic [15:0]         best_mag;
  logic [9:0]          best_phase;
  logic [15:0]         second_mag;
  logic [9:0]          second_phase;

  logic                tag_clk;
  logic                pipeline_clk;
  logic                list_clk;
  logic                report_load;
  logic                report_clk;

  // CODE PHASE
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      phase[b] = in_index[9-b];
    end
  end

  // FRAME TAG
  // Held from the last output of a frame, since the next frame's tag arrives
  // before the report leaves.
  acq_clock_gate u_tag_gate (
    .clk        (free_clk),
    .enable     (unit_enable && ((in_valid && in_last) || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= '0;
    end else if (in_valid && in_last) begin
      frame_tag <= in_tag;
    end
  end

  // FRAME OPEN
  // Outputs after an abort are dropped up to the next first output, so that the
  // rest of an aborted frame never gives a report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (abort) begin
      frame_open <= 1'b0;
    end else if (in_valid && in_first) begin
      frame_open <= 1'b1;
    end
  end

  // PIPELINE CLOCK GATE
  // The data registers of the four stages below are clocked only while a
  // valid is on its way through. Behind a low valid they keep older values
  // than release 1.1 had, which nothing reads. The valids stay on the unit
  // clock, since each falls on the edge after its condition.
  acq_clock_gate u_pipeline_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (in_valid || input_valid || absolute_valid || order_valid || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      absolute_valid <= 1'b0;
      order_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      input_valid <= in_valid && (in_first || frame_open) && !abort;
      absolute_valid <= input_valid && !abort;
      order_valid <= absolute_valid && !abort;
      magnitude_valid <= order_valid && !abort;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_phase <= '0;
      input_re <= '0;
      input_im <= '0;
    end else begin
      input_first <= in_first;
      input_last <= in_last;
      input_phase <= phase;
      input_re <= in_re;
      input_im <= in_im;
    end
  end

  // ABSOLUTE VALUES
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_first <= 1'b0;
      absolute_last <= 1'b0;
      absolute_phase <= '0;
      absolute_re <= '0;
      absolute_im <= '0;
    end else begin
      absolute_first <= input_first;
      absolute_last <= input_last;
      absolute_phase <= input_phase;
      absolute_re <= input_re[15] ? 16'(-input_re) : 16'(input_re);
      absolute_im <= input_im[15] ? 16'(-input_im) : 16'(input_im);
    end
  end

  // LARGER AND SMALLER
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_first <= 1'b0;
      order_last <= 1'b0;
      order_phase <= '0;
      larger <= '0;
      smaller <= '0;
    end else begin
      order_first <= absolute_first;
      order_last <= absolute_last;
      order_phase <= absolute_phase;
      if (absolute_re >= absolute_im) begin
        larger <= absolute_re;
        smaller <= absolute_im;
      end else begin
        larger <= absolute_im;
        smaller <= absolute_re;
      end
    end
  end

  // MAGNITUDE
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_phase <= '0;
      magnitude <= '0;
    end else begin
      magnitude_first <= order_first;
      magnitude_last <= order_last;
      magnitude_phase <= order_phase;
      magnitude <= larger + (smaller >> 1);
    end
  end

  // SORTED LIST
  // Every register of the list changes only on an insert or a clear.
  acq_clock_gate u_list_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (magnitude_valid || abort || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  acq_peak_list list (
    .clk         (list_clk),
    .rst_n       (rst_n),
    .clear       (abort),
    .insert      (magnitude_valid),
    .restart     (magnitude_first),
    .magnitude   (magnitude),
    .phase       (magnitude_phase),
    .best_mag    (best_mag),
    .best_phase  (best_phase),
    .second_mag  (second_mag),
    .second_phase(second_phase));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_final <= 1'b0;
    end else begin
      list_final <= magnitude_valid && magnitude_last && !abort;
    end
  end

  // REPORT REGISTERS
  // rpt_valid is a strobe and stays on the unit clock.
  assign report_load = list_final && frame_tag.report && !abort;

  acq_clock_gate u_report_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (report_load || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= report_load;
    end
  end

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_hyp <= '0;
      rpt_best_mag <= '0;
      rpt_second_mag <= '0;
      rpt_best_phase <= '0;
      rpt_second_phase <= '0;
      rpt_exp <= '0;
      rpt_sample0 <= '0;
    end else if (report_load) begin
      rpt_hyp <= frame_tag.hyp;
      rpt_best_mag <= best_mag;
      rpt_second_mag <= second_mag;
      rpt_best_phase <= best_phase;
      rpt_second_phase <= second_phase;
      rpt_exp <= frame_tag.exponent;
      rpt_sample0 <= frame_tag.sample0;
    end
  end

  // CHECKS
  // Reference delay line for the latency check only; it drives no output.
  logic [acq_pkg::REPORT_LATENCY-1:0] report_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_due <= '0;
    end else if (abort) begin
      report_due <= '0;
    end else begin
      report_due <= {report_due[acq_pkg::REPORT_LATENCY-2:0], in_valid && in_last && frame_open && in_tag.report};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      report_latency: assert (rpt_valid == report_due[acq_pkg::REPORT_LATENCY-1]);
    end
  end

endmodule
