// Amur-ACQ top level: ports, clocking, resets and the units.
module amur_acq (
  // MAIN CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SAMPLE PORT
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,

  // REPORT PORT
  output logic        rpt_valid,
  output logic [8:0]  rpt_hyp,
  output logic [15:0] rpt_best_mag,
  output logic [9:0]  rpt_best_phase,
  output logic [15:0] rpt_second_mag,
  output logic [9:0]  rpt_second_phase,
  output logic [4:0]  rpt_exp,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // SHIFT GROUPS OF THE UNIT CLOCK GATES
  // Each group holds a quarter of the flops in one region of the floorplan.
  localparam int CAPTURE_GROUP = 0;
  localparam int CONTROL_GROUP = 0;      // registers and control
  localparam int SPECMUL_GROUP = 0;
  localparam int IFFT_GROUP = 0;         // inverse input, frames and stage 0
  localparam int FFT_GROUP = 1;
  localparam int FFT_EAST_GROUP = 2;     // forward bank 7
  localparam int IFFT_MIDDLE_GROUP = 2;  // inverse stages 1 to 3
  localparam int IFFT_LATE_GROUP = 3;    // inverse stages 4 to 9
  localparam int PEAK_GROUP = 3;
  localparam int MBIST_GROUP = 3;        // BIST controller
  localparam int PORT_GROUP = 2;         // registers on the host and BIST pins

  logic [3:0] group_clk;
  logic smp_clock;
  logic main_rst_n;
  logic smp_rst_n_sync;
  logic capture_clk;
  logic control_clk;
  logic port_clk;
  logic bist_done;
  logic bist_fail;
  logic fft_clk;
  logic fft_east_clk;
  logic mbist_clk;
  logic specmul_clk;
  logic ifft_clk;
  logic ifft_middle_clk;
  logic ifft_late_clk;
  logic peak_clk;
  logic gate_hold;

  // control
  logic run;
  logic [293:0] hyp_list;
  logic engine_abort;
  logic capture_enable;
  logic fft_enable;
  logic search_enable;
  logic running;
  logic capturing;
  logic transforming;
  logic searching;
  logic band_valid;
  logic [15:0] snapshots;

  // capture
  logic cap_start;
  logic cap_abandon;
  logic cap_busy;
  logic cap_done;
  logic cap_aborted;
  logic cap_smp_in_reset;
  logic [31:0] cap_sample0;
  logic cap_rd_en;
  logic [8:0] cap_rd_addr;
  logic [63:0] cap_rd_data0;
  logic [63:0] cap_rd_data1;

  // forward transform
  logic fft_start;
  logic fft_abort;
  logic fft_busy;
  logic fft_capture_free;
  logic fft_done;
  logic [4:0] fft_exponent;

  // search
  logic frame_start;
  logic frame_zero;
  logic [13:0] frame_center;
  acq_pkg::frame_tag_t frame_tag;
  logic frame_read_done;
  logic srch_rd_en;
  logic [13:0] srch_rd_bin;
  logic [15:0] srch_rd_data;
  logic code_wr;
  logic [7:0] code_wr_addr;
  logic [63:0] code_wr_data;
  logic product_valid;
  logic product_first;
  logic [15:0] product_re;
  logic [15:0] product_im;
  acq_pkg::frame_tag_t product_tag;
  logic ifft_flush;
  logic ifft_valid;
  logic ifft_first;
  logic ifft_last;
  logic [9:0] ifft_index;
  logic [15:0] ifft_re;
  logic [15:0] ifft_im;
  acq_pkg::frame_tag_t ifft_tag;
  logic peak_abort;
  logic [31:0] rpt_sample0;

  // memory BIST
  logic mbist_en_sync;
  acq_pkg::mbist_bus_t mbist;
  logic [13:0] mbist_fail_map;
  logic [13:0] mbist_map;
  logic memories_invalid;

  // SHIFT-CLOCK STAGGER
  acq_stagger u_stagger (
    .clk      (clk),
    .scan_en  (scan_en),
    .group_clk(group_clk)
  );

  // SAMPLE CLOCK
  acq_clock_mux u_smp_clock_mux (
    .clk0   (smp_clk),
    .clk1   (group_clk[CAPTURE_GROUP]),
    .select (test_mode),
    .clk_out(smp_clock)
  );

  // RESETS
  acq_reset_sync u_main_reset_sync (
    .clk      (group_clk[CONTROL_GROUP]),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(main_rst_n)
  );

  acq_reset_sync u_smp_reset_sync (
    .clk      (smp_clock),
    .rst_n    (smp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n_sync)
  );

  // UNIT CLOCK GATES
  // The control gate is always open. It gives the control units the same
  // insertion delay as the gated units they talk to.
  acq_clock_gate u_capture_gate (
    .clk        (group_clk[CAPTURE_GROUP]),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  acq_clock_gate u_control_gate (
    .clk        (group_clk[CONTROL_GROUP]),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // The BIST controller's gate is always open, like the control gate.
  acq_clock_gate u_mbist_gate (
    .clk        (group_clk[MBIST_GROUP]),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (mbist_clk)
  );

  // The port gate is always open too. Its registers drive output pins, which
  // the tester strobes at the mean arrival of all groups in shift, so they
  // sit in a group later than that mean.
  acq_clock_gate u_port_gate (
    .clk        (group_clk[PORT_GROUP]),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  // BIST PINS
  always_ff @(posedge port_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  acq_clock_gate u_fft_gate (
    .clk        (group_clk[FFT_GROUP]),
    .enable     (fft_enable),
    .test_enable(scan_en),
    .gated_clk  (fft_clk)
  );

  acq_clock_gate u_fft_east_gate (
    .clk        (group_clk[FFT_EAST_GROUP]),
    .enable     (fft_enable),
    .test_enable(scan_en),
    .gated_clk  (fft_east_clk)
  );

  acq_clock_gate u_specmul_gate (
    .clk        (group_clk[SPECMUL_GROUP]),
    .enable     (search_enable || code_wr),
    .test_enable(scan_en),
    .gated_clk  (specmul_clk)
  );

  acq_clock_gate u_ifft_gate (
    .clk        (group_clk[IFFT_GROUP]),
    .enable     (search_enable),
    .test_enable(scan_en),
    .gated_clk  (ifft_clk)
  );

  acq_clock_gate u_ifft_middle_gate (
    .clk        (group_clk[IFFT_MIDDLE_GROUP]),
    .enable     (search_enable),
    .test_enable(scan_en),
    .gated_clk  (ifft_middle_clk)
  );

  acq_clock_gate u_ifft_late_gate (
    .clk        (group_clk[IFFT_LATE_GROUP]),
    .enable     (search_enable),
    .test_enable(scan_en),
    .gated_clk  (ifft_late_clk)
  );

  acq_clock_gate u_peak_gate (
    .clk        (group_clk[PEAK_GROUP]),
    .enable     (search_enable),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  // MBIST ENABLE
  acq_sync #(.RESET_VALUE(1'b0)) u_mbist_en_sync (
    .clk  (control_clk),
    .rst_n(main_rst_n),
    .d    (mbist_en),
    .q    (mbist_en_sync)
  );

  // CAPTURE
  acq_capture u_capture (
    .clk         (capture_clk),
    .free_clk    (group_clk[CAPTURE_GROUP]),
    .unit_enable (capture_enable),
    .gate_hold   (gate_hold),
    .rst_n       (main_rst_n),
    .smp_clk     (smp_clock),
    .smp_rst_n   (smp_rst_n_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .start       (cap_start),
    .abandon     (cap_abandon),
    .busy        (cap_busy),
    .done        (cap_done),
    .aborted     (cap_aborted),
    .smp_in_reset(cap_smp_in_reset),
    .sample0     (cap_sample0),
    .rd_en       (cap_rd_en),
    .rd_addr     (cap_rd_addr),
    .rd_data0    (cap_rd_data0),
    .rd_data1    (cap_rd_data1),
    .mbist       (mbist),
    .mbist_fail  (mbist_fail_map[1:0])
  );

  // FORWARD TRANSFORM
  acq_fft #(.BUTTERFLIES(acq_pkg::FFT_BUTTERFLIES)) u_fft (
    .clk         (fft_clk),
    .east_clk    (fft_east_clk),
    .free_clk    (group_clk[FFT_GROUP]),
    .free_east_clk(group_clk[FFT_EAST_GROUP]),
    .unit_enable (fft_enable),
    .gate_hold   (gate_hold),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .start       (fft_start),
    .abort       (fft_abort),
    .busy        (fft_busy),
    .capture_free(fft_capture_free),
    .done        (fft_done),
    .exponent    (fft_exponent),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_data0(cap_rd_data0),
    .cap_rd_data1(cap_rd_data1),
    .srch_rd_en  (srch_rd_en),
    .srch_rd_bin (srch_rd_bin),
    .srch_rd_data(srch_rd_data),
    .mbist       (mbist),
    .mbist_fail  (mbist_fail_map[9:2])
  );

  // SPECTRAL MULTIPLY
  acq_specmul u_specmul (
    .clk            (specmul_clk),
    .free_clk       (group_clk[SPECMUL_GROUP]),
    .unit_enable    (search_enable || code_wr),
    .gate_hold      (gate_hold),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .frame_start    (frame_start),
    .frame_zero     (frame_zero),
    .frame_center   (frame_center),
    .frame_tag      (frame_tag),
    .frame_read_done(frame_read_done),
    .srch_rd_en     (srch_rd_en),
    .srch_rd_bin    (srch_rd_bin),
    .srch_rd_data   (srch_rd_data),
    .code_wr        (code_wr),
    .code_wr_addr   (code_wr_addr),
    .code_wr_data   (code_wr_data),
    .out_valid      (product_valid),
    .out_first      (product_first),
    .out_re         (product_re),
    .out_im         (product_im),
    .out_tag        (product_tag),
    .mbist          (mbist),
    .mbist_fail     (mbist_fail_map[10])
  );

  // INVERSE PIPELINE
  acq_ifft u_ifft (
    .clk       (ifft_clk),
    .middle_clk(ifft_middle_clk),
    .late_clk  (ifft_late_clk),
    .free_clk  (group_clk[IFFT_GROUP]),
    .free_middle_clk(group_clk[IFFT_MIDDLE_GROUP]),
    .free_late_clk(group_clk[IFFT_LATE_GROUP]),
    .unit_enable(search_enable),
    .gate_hold (gate_hold),
    .rst_n     (main_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .flush     (ifft_flush),
    .in_valid  (product_valid),
    .in_first  (product_first),
    .in_re     (product_re),
    .in_im     (product_im),
    .in_tag    (product_tag),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_last  (ifft_last),
    .out_index (ifft_index),
    .out_re    (ifft_re),
    .out_im    (ifft_im),
    .out_tag   (ifft_tag),
    .mbist     (mbist),
    .mbist_fail(mbist_fail_map[13:11])
  );

  // PEAK SELECTION AND REPORT PORT
  acq_peak u_peak (
    .clk             (peak_clk),
    .free_clk        (group_clk[PEAK_GROUP]),
    .unit_enable     (search_enable),
    .gate_hold       (gate_hold),
    .scan_en         (scan_en),
    .rst_n           (main_rst_n),
    .abort           (peak_abort),
    .in_valid        (ifft_valid),
    .in_first        (ifft_first),
    .in_last         (ifft_last),
    .in_index        (ifft_index),
    .in_re           (ifft_re),
    .in_im           (ifft_im),
    .in_tag          (ifft_tag),
    .rpt_valid       (rpt_valid),
    .rpt_hyp         (rpt_hyp),
    .rpt_best_mag    (rpt_best_mag),
    .rpt_second_mag  (rpt_second_mag),
    .rpt_best_phase  (rpt_best_phase),
    .rpt_second_phase(rpt_second_phase),
    .rpt_exp         (rpt_exp),
    .rpt_sample0     (rpt_sample0)
  );

  // CONTROL
  acq_ctrl u_ctrl (
    .clk             (control_clk),
    .free_clk        (group_clk[CONTROL_GROUP]),
    .scan_en         (scan_en),
    .gate_hold       (gate_hold),
    .rst_n           (main_rst_n),
    .run             (run),
    .hyp_list        (hyp_list),
    .engine_abort    (engine_abort),
    .cap_start       (cap_start),
    .cap_abandon     (cap_abandon),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done),
    .cap_aborted     (cap_aborted),
    .cap_smp_in_reset(cap_smp_in_reset),
    .cap_sample0     (cap_sample0),
    .fft_start       (fft_start),
    .fft_abort       (fft_abort),
    .fft_busy        (fft_busy),
    .fft_capture_free(fft_capture_free),
    .fft_done        (fft_done),
    .fft_exponent    (fft_exponent),
    .frame_start     (frame_start),
    .frame_zero      (frame_zero),
    .frame_center    (frame_center),
    .frame_tag       (frame_tag),
    .frame_read_done (frame_read_done),
    .ifft_flush      (ifft_flush),
    .peak_abort      (peak_abort),
    .running         (running),
    .capturing       (capturing),
    .transforming    (transforming),
    .searching       (searching),
    .band_valid      (band_valid),
    .snapshots       (snapshots),
    .capture_enable  (capture_enable),
    .fft_enable      (fft_enable),
    .search_enable   (search_enable)
  );

  // REGISTERS
  acq_regs u_regs (
    .clk             (control_clk),
    .port_clk        (port_clk),
    .free_clk        (group_clk[CONTROL_GROUP]),
    .free_port_clk   (group_clk[PORT_GROUP]),
    .gate_hold       (gate_hold),
    .scan_en         (scan_en),
    .rst_n           (main_rst_n),
    .reg_req         (reg_req),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .run             (run),
    .hyp_list        (hyp_list),
    .code_wr         (code_wr),
    .code_wr_addr    (code_wr_addr),
    .code_wr_data    (code_wr_data),
    .running         (running),
    .capturing       (capturing),
    .transforming    (transforming),
    .searching       (searching),
    .band_valid      (band_valid),
    .snapshots       (snapshots),
    .capture_aborted (cap_aborted),
    .report_valid    (rpt_valid),
    .report_exponent (rpt_exp),
    .report_sample0  (rpt_sample0),
    .capture_sample0 (cap_sample0),
    .mbist_done      (bist_done),
    .mbist_fail      (bist_fail),
    .memories_invalid(memories_invalid),
    .mbist_map       (mbist_map)
  );

  // MEMORY BIST
  acq_mbist u_mbist (
    .clk             (mbist_clk),
    .free_clk        (group_clk[MBIST_GROUP]),
    .gate_hold       (gate_hold),
    .scan_en         (scan_en),
    .rst_n           (main_rst_n),
    .mbist_en        (mbist_en_sync),
    .test_mode       (test_mode),
    .engine_abort    (engine_abort),
    .mbist           (mbist),
    .fail            (mbist_fail_map),
    .mbist_done      (bist_done),
    .mbist_fail      (bist_fail),
    .map             (mbist_map),
    .memories_invalid(memories_invalid)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out.
  assign scan_out = '0;

endmodule
