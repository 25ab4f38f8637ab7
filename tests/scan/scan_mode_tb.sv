`timescale 1ns / 1ps

module scan_mode_tb #(
  parameter real SWITCH_AFTER = 5.0,   // scan_en move, earliest after a stopped period begins
  parameter real SWITCH_BEFORE = 10.0, // and latest before the next rising edge of clk
  parameter real MIN_PULSE = 19.0      // the cell model keeps 20 ns, so any cut pulse is shorter
);

  localparam int GROUPS = 4;
  localparam int PHASES = 5;
  localparam real PERIOD = 40.0;
  localparam real HIGH = 20.0;
  localparam real STOP = PERIOD;       // clk held low for one whole period
  localparam int SHIFT_PULSES = 4;

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [GROUPS-1:0] root;
  logic [7:0]  scan_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [8:0]  rpt_hyp;
  logic [15:0] rpt_best_mag;
  logic [9:0]  rpt_best_phase;
  logic [15:0] rpt_second_mag;
  logic [9:0]  rpt_second_phase;
  logic [4:0]  rpt_exp;
  logic        mbist_done;
  logic        mbist_fail;

  amur_acq dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_req         (1'b0),
    .reg_wr          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .smp_clk         (1'b0),
    .smp_rst_n       (1'b1),
    .smp_i           (2'd0),
    .smp_q           (2'd0),
    .rpt_valid       (rpt_valid),
    .rpt_hyp         (rpt_hyp),
    .rpt_best_mag    (rpt_best_mag),
    .rpt_best_phase  (rpt_best_phase),
    .rpt_second_mag  (rpt_second_mag),
    .rpt_second_phase(rpt_second_phase),
    .rpt_exp         (rpt_exp),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .mbist_en        (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // GROUP ROOTS
  // The include holds the output nets of the four root muxes, found by
  // instance name in the netlist, and the number of delay cells a step.
  `include "roots.svh"

  // EDGE AND PULSE MONITOR
  // A pulse belongs to the phase of its rising edge, so a pulse cut by the
  // scan_en move is still measured against the minimum.
  int   phase = -1;
  int   applied [PHASES];
  int   edges [PHASES][GROUPS];
  real  narrowest [PHASES][GROUPS];
  real  latest_rise [PHASES][GROUPS];
  real  clk_rise = 0.0;
  real  rise_time [GROUPS];
  int   rise_phase [GROUPS] = '{default: -1};

  for (genvar g = 0; g < GROUPS; g++) begin : g_monitor
    always @(posedge root[g]) begin
      if (phase >= 0) begin
        edges[phase][g]++;
        rise_time[g] = $realtime;
        rise_phase[g] = phase;
        if ($realtime - clk_rise > latest_rise[phase][g]) begin
          latest_rise[phase][g] = $realtime - clk_rise;
        end
      end
    end

    always @(negedge root[g]) begin
      if (rise_phase[g] >= 0 && $realtime - rise_time[g] < narrowest[rise_phase[g]][g]) begin
        narrowest[rise_phase[g]][g] = $realtime - rise_time[g];
      end
    end
  end

  // CLOCK
  task automatic pulses(int count);
    repeat (count) begin
      clk = 1'b1;
      clk_rise = $realtime;
      applied[phase]++;
      #(HIGH);
      clk = 1'b0;
      #(PERIOD - HIGH);
    end
  endtask

  // Holds clk low for one period from the moment the next pulse was due and
  // moves scan_en at the given time into it, which opens the next phase.
  task automatic stop(real move, logic value);
    #(move);
    phase++;
    scan_en = value;
    #(STOP - move);
  endtask

  real  early_move;
  real  late_move;
  int   errors = 0;
  string modes [PHASES] = '{"shift", "capture", "shift", "capture", "shift"};
  real  moves [PHASES];

  initial begin
    early_move = SWITCH_AFTER;
    late_move = STOP - SWITCH_BEFORE;
    if ($value$plusargs("switch_at=%f", early_move)) begin
      late_move = early_move;
    end
    if (early_move < SWITCH_AFTER || late_move > STOP - SWITCH_BEFORE) begin
      $display("note: scan_en moves %0.2f ns into the stopped period, outside the window from %0.2f to %0.2f ns",
               early_move, SWITCH_AFTER, STOP - SWITCH_BEFORE);
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        narrowest[p][g] = 1.0e9;
        latest_rise[p][g] = 0.0;
      end
    end
    $display("delay cell %0.3f ns, %0d cells a step, group 3 behind clk by %0.2f ns in shift",
             `DELAY_CELL_NS, STEP_CELLS, 3 * STEP_CELLS * `DELAY_CELL_NS);

    // SETTLE
    // Long enough for the delay line to carry clk's low level to every root.
    #(3 * PERIOD);
    phase = 0;
    moves[0] = 0.0;

    // SHIFT, CAPTURE, SHIFT, CAPTURE, SHIFT
    // The first round moves scan_en at the earliest time allowed, the second
    // at the latest.
    pulses(SHIFT_PULSES);
    moves[1] = early_move;
    stop(early_move, 1'b0);
    pulses(1);
    moves[2] = early_move;
    stop(early_move, 1'b1);
    pulses(SHIFT_PULSES);
    moves[3] = late_move;
    stop(late_move, 1'b0);
    pulses(2);
    moves[4] = late_move;
    stop(late_move, 1'b1);
    pulses(SHIFT_PULSES);
    #(2 * PERIOD);

    // CHECKS
    for (int p = 0; p < PHASES; p++) begin
      $display("phase %0d (%s): %0d clk pulses, %s", p, modes[p], applied[p],
               p == 0 ? "scan_en high from the start" : $sformatf("scan_en moved %0.2f ns into the stopped period",
                                                                  moves[p]));
      for (int g = 0; g < GROUPS; g++) begin
        $display("  group %0d: %0d rising edges, narrowest pulse %0.2f ns, latest rise %0.2f ns after clk",
                 g, edges[p][g], edges[p][g] > 0 ? narrowest[p][g] : 0.0, latest_rise[p][g]);
        if (edges[p][g] != applied[p]) begin
          $display("FAIL phase %0d (%s): group %0d has %0d rising edges for %0d clk pulses",
                   p, modes[p], g, edges[p][g], applied[p]);
          errors++;
        end
        if (edges[p][g] > 0 && narrowest[p][g] < MIN_PULSE) begin
          $display("FAIL phase %0d (%s): group %0d has a pulse of %0.2f ns, below %0.2f ns",
                   p, modes[p], g, narrowest[p][g], MIN_PULSE);
          errors++;
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
