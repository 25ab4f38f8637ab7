// Shared parameters and bus types of the Amur-ACQ engine.
package acq_pkg;

  // SIZING
  parameter int FFT_BUTTERFLIES = 2;     // forward butterflies a cycle: 1, 2 or 4

  // FIXED LATENCIES
  parameter int SEARCH_READ_LATENCY = 5; // band read request to data at acq_fft's search port
  parameter int CAPTURE_READ_LATENCY = 2;
  parameter int REPORT_LATENCY = 6;      // last inverse-FFT output to rpt_valid
  parameter int CORDIC_LATENCY = 8;      // angle to cosine and sine
  parameter int TWIDDLE_LEAD = 2;        // inverse twiddle: position count to cosine and sine

  // HYPOTHESES
  parameter int HYPOTHESES = 294;

  // MEMORY BIST BUS
  typedef struct packed {
    logic       block;   // functional enables forced low
    logic       en;      // BIST enable of the macros
    logic       port_b;  // this pass runs through port B
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;    // background written, and expected on read
    logic       clear;   // clears the fail flags
  } mbist_bus_t;

  // FRAME TAG
  typedef struct packed {
    logic        report;  // the frame gives a report
    logic [8:0]  hyp;
    logic [4:0]  exponent;
    logic [31:0] sample0;
  } frame_tag_t;

endpackage
