`timescale 1ns / 1ps

package amur_acq_tb_pkg;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_HYP_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_EXPONENT   = 8'h04;
  localparam logic [7:0] ADDR_SAMPLE0    = 8'h05;
  localparam logic [7:0] ADDR_CAPTURE0   = 8'h06;
  localparam logic [7:0] ADDR_MBIST_MAP  = 8'h07;
  localparam logic [7:0] ADDR_CODE_ADDR  = 8'h08;
  localparam logic [7:0] ADDR_CODE_LO    = 8'h09;
  localparam logic [7:0] ADDR_CODE_HI    = 8'h0A;
  localparam logic [7:0] ADDR_HYP_SHADOW = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4143_5131;

  // STATUS FIELDS
  localparam int STATUS_RUNNING         = 0;
  localparam int STATUS_CAPTURING       = 1;
  localparam int STATUS_TRANSFORMING    = 2;
  localparam int STATUS_SEARCHING       = 3;
  localparam int STATUS_BAND_VALID      = 4;
  localparam int STATUS_CODE_VALID      = 5;
  localparam int STATUS_LOST            = 8;
  localparam int STATUS_CAPTURE_ABORTED = 9;
  localparam int STATUS_CODE_REFUSED    = 10;
  localparam int STATUS_RUN_REFUSED     = 11;
  localparam int STATUS_MBIST_DONE      = 12;
  localparam int STATUS_MBIST_FAIL      = 13;

  // SIZES
  localparam int HYPOTHESES       = 294;
  localparam int SNAPSHOT_SAMPLES = 16384;
  localparam int CODE_WORDS       = 256;

  // TIMING OF THE PORTS
  localparam real SAMPLE_PERIOD_NS  = 122.07;
  localparam real SHIFT_PERIOD_NS   = 40.0;   // clk in shift and capture
  localparam real RESET_MINIMUM_NS  = 500.0;
  localparam int  ACK_CYCLES        = 6;
  localparam int  LOST_CYCLES       = 4;
  localparam int  RESET_SYNC_CYCLES = 2;
  localparam int  RUN_START_CYCLES  = 8;
  localparam int  REPORT_SPACING    = 1024;
  localparam int  BIST_EXIT_CYCLES  = 6;
  localparam int  BIST_CYCLES       = 10300;
  localparam int  SAMPLE_ZERO_EDGE  = 2;   // rising edges after the release of smp_rst_n before count 0

  // The search phase is dated from its first frame, which starts
  // FIRST_FRAME_TO_REPORT cycles ahead of the first report (the interface's
  // report port timing).
  localparam int FIRST_FRAME_TO_REPORT = 2080;

endpackage
