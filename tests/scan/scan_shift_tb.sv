// Shift testbench of the placed netlist: chain lengths, walking one and zero, macro clocks held.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 4 * MAX_LENGTH;
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 30.0;    // after the falling edge of every group
  localparam real STROBE = 35.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              rpt_valid;
  logic [8:0]        rpt_hyp;
  logic [15:0]       rpt_best_mag;
  logic [9:0]        rpt_best_phase;
  logic [15:0]       rpt_second_mag;
  logic [9:0]        rpt_second_phase;
  logic [4:0]        rpt_exp;
  logic              mbist_done;
  logic              mbist_fail;

  int macro_pulses = 0;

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
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // MACRO CLOCKS
  bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_clock_monitor u_clock_monitor (
    .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .b_clk(1'b0), .b_bist_clk(1'b0));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_clock_monitor u_clock_monitor (
    .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .b_clk(1'b0), .b_bist_clk(1'b0));
  bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_clock_monitor u_clock_monitor (
    .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .b_clk(1'b0), .b_bist_clk(1'b0));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_clock_monitor u_clock_monitor (
    .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .b_clk(B_CLK), .b_bist_clk(B_BIST_CLK));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_clock_monitor u_clock_monitor (
    .a_clk(A_CLK), .a_bist_clk(A_BIST_CLK), .b_clk(B_CLK), .b_bist_clk(B_BIST_CLK));

  // STIMULUS AND RESPONSE
  // in_bits[k][c] is driven before rising edge c, and out_bits[k][c] is
  // strobed before it, so a chain of L flops gives out[c + L] = in[c].
  int          lengths [CHAINS];
  logic        in_bits [CHAINS][MAX_CYCLES];
  logic        out_bits [CHAINS][MAX_CYCLES];
  int          cycles;
  int          errors = 0;
  int          glitch_cycle = -1;

  task automatic read_lengths(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(handle, "%d", lengths[k]) != 1 || lengths[k] < 1 || lengths[k] > MAX_LENGTH) begin
        $fatal(1, "%s: no length for chain %0d", path, k);
      end
    end
    $fclose(handle);
  endtask

  // One shift cycle, entered at a rising edge of clk and left at the next.
  // Scan enable changes only while clk is low.
  task automatic shift(logic [CHAINS-1:0] bits);
    #(PERIOD / 2);
    clk = 1'b0;
    scan_en = cycles != glitch_cycle;
    #(DRIVE - PERIOD / 2);
    scan_in = bits;
    for (int k = 0; k < CHAINS; k++) begin
      in_bits[k][cycles] = bits[k];
    end
    #(STROBE - DRIVE);
    for (int k = 0; k < CHAINS; k++) begin
      out_bits[k][cycles] = scan_out[k];
    end
    #(PERIOD - STROBE);
    clk = 1'b1;
    cycles++;
  endtask

  // First strobe from start on that shows value, or -1.
  function automatic int arrival(int k, int start, int stop, logic value);
    for (int c = start; c < stop; c++) begin
      if (out_bits[k][c] === value) begin
        return c;
      end
    end
    return -1;
  endfunction

  int longest;
  int pattern_end;
  int one_start;
  int one_end;
  int zero_start;
  int zero_end;
  int first_error [CHAINS];
  logic [31:0] lfsr [CHAINS];
  string lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    void'($value$plusargs("glitch=%d", glitch_cycle));
    read_lengths(lengths_file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = lengths[k] > longest ? lengths[k] : longest;
      lfsr[k] = 32'h1234_5678 ^ (k * 32'h9e37_79b9);
      first_error[k] = -1;
    end
    cycles = 0;

    // PSEUDO-RANDOM PATTERN
    for (int c = 0; c < longest + 64; c++) begin
      logic [CHAINS-1:0] bits;
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        bits[k] = lfsr[k][0];
      end
      shift(bits);
    end
    pattern_end = cycles;

    // WALKING ONE
    // Zeros fill every chain, then a single one follows them.
    repeat (longest) shift('0);
    one_start = cycles;
    shift('1);
    repeat (longest + 8) shift('0);
    one_end = cycles;

    // WALKING ZERO
    repeat (longest) shift('1);
    zero_start = cycles;
    shift('0);
    repeat (longest + 8) shift('1);
    zero_end = cycles;

    // CHECKS
    // Every bit strobed after the first L cycles must be the bit driven L
    // cycles before, which fixes each chain's length exactly.
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int one_seen;
      int zero_seen;
      mismatches = 0;
      for (int c = lengths[k]; c < cycles; c++) begin
        if (out_bits[k][c] !== in_bits[k][c - lengths[k]]) begin
          if (mismatches == 0) begin
            first_error[k] = c;
          end
          mismatches++;
        end
      end
      one_seen = arrival(k, one_start + 1, one_end, 1'b1);
      zero_seen = arrival(k, zero_start + 1, zero_end, 1'b0);
      $display("chain %0d: length %0d, pattern %s, walking one after %0d cycles, walking zero after %0d cycles%s",
               k, lengths[k], mismatches == 0 ? "passed" : "FAILED",
               one_seen < 0 ? -1 : one_seen - one_start, zero_seen < 0 ? -1 : zero_seen - zero_start,
               mismatches == 0 ? "" : $sformatf(", %0d mismatches from cycle %0d", mismatches, first_error[k]));
      if (mismatches != 0 || one_seen - one_start != lengths[k] || zero_seen - zero_start != lengths[k]) begin
        errors++;
      end
    end

    $display("%0d cycles of %0.1f ns, %0d chains failed, %0d SRAM clock pulses", cycles, PERIOD, errors, macro_pulses);
    if (errors != 0 || macro_pulses != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
