// Unit testbench of the inverse twiddle multipliers, against the model's CORDIC and against release 1.0.
`timescale 1ns / 1ps

module tb_twiddle;

  localparam real PERIOD = 8.138;
  localparam int MULTIPLIERS = 4;               // stages 1, 3, 5 and 7
  localparam int TWIDDLE_LATENCY = 2;           // in_re to out_re, as in acq_ifft
  localparam int RELEASE10_LEAD = acq_pkg::CORDIC_LATENCY + 1;

  // MULTIPLY SCHEDULE
  // Cycles after reset. The second start begins the next frame, the third
  // comes in the middle of a frame and breaks every count's sequence.
  localparam int FIRST_START = 40;
  localparam int NEXT_FRAME = FIRST_START + 1024;
  localparam int RESTART = NEXT_FRAME + 1024 + 333;
  localparam int LAST_CYCLE = RESTART + 2100;
  localparam int SETTLE = 1 + RELEASE10_LEAD + TWIDDLE_LATENCY;                 // start to release 1.0 outputs of its count
  localparam int RESTART_MIXED = 1 + acq_pkg::TWIDDLE_LEAD + TWIDDLE_LATENCY;   // start to new outputs of its count
  localparam logic [15:0] EXTREMES [4] = '{16'h8000, 16'h7fff, 16'hffff, 16'h0001};

  // Element q of a frame reaches stage s arrival(s) + q cycles after
  // element 0 was on the ports of acq_ifft.
  function automatic int arrival(int stage);
    int cycle;
    cycle = 1;
    for (int s = 0; s < stage; s++) begin
      cycle += (512 >> s) + 1;
      if (s % 2 == 1 && s < 9) begin
        cycle += TWIDDLE_LATENCY;
      end
    end
    return cycle;
  endfunction

  function automatic int multiply_arrival(int stage);
    return arrival(stage) + (512 >> stage) + 1;
  endfunction

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        start_late;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;
  logic [15:0] new_re [MULTIPLIERS];
  logic [15:0] new_im [MULTIPLIERS];
  logic [15:0] old_re [MULTIPLIERS];
  logic [15:0] old_im [MULTIPLIERS];
  logic [19:0] tables [MULTIPLIERS][256];
  int          table_bits [MULTIPLIERS];
  int          late_stage = 0;

  always #(PERIOD / 2) clk = !clk;

  always_ff @(posedge clk) begin
    start_late <= start;
  end

  // MULTIPLIERS
  // Each pair gets the START values that acq_ifft gives its stage with the
  // lead of its own release. +late_start=STAGE delays the new multiplier's
  // start by a cycle, which has the effect of a START one lower.
  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_multiplier
    localparam int STAGE = 2 * i + 1;
    localparam int GROUP_BITS = 11 - STAGE;
    localparam int RESIDUALS = 1 << (GROUP_BITS - 2);
    localparam int MULTIPLY_ARRIVAL = multiply_arrival(STAGE);
    localparam int MASK = (1 << GROUP_BITS) - 1;

    acq_ifft_twiddle #(
      .GROUP_BITS(GROUP_BITS),
      .START     ((1 + acq_pkg::TWIDDLE_LEAD - MULTIPLY_ARRIVAL) & MASK)
    ) u_new (
      .clk   (clk),
      .rst_n (rst_n),
      .start (late_stage == STAGE ? start_late : start),
      .in_re (in_re),
      .in_im (in_im),
      .out_re(new_re[i]),
      .out_im(new_im[i])
    );

    acq_ifft_twiddle_release10 #(
      .GROUP_BITS(GROUP_BITS),
      .START     ((1 + RELEASE10_LEAD - MULTIPLY_ARRIVAL) & MASK)
    ) u_old (
      .clk   (clk),
      .rst_n (rst_n),
      .start (start),
      .in_re (in_re),
      .in_im (in_im),
      .out_re(old_re[i]),
      .out_im(old_im[i])
    );

    initial begin
      table_bits[i] = $bits(u_new.TABLE);
      for (int r = 0; r < RESIDUALS; r++) begin
        tables[i][r] = u_new.TABLE[20*r +: 20];
      end
    end
  end

  string test;
  string vectors;
  int    errors;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("%s", what);
    end
  endtask

  // TABLE TEST
  task automatic check_tables();
    int          file;
    int          group_bits;
    int          residual;
    int          cosine;
    int          sine;
    int          index;
    int          entries [MULTIPLIERS];
    logic [19:0] expected;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    file = $fopen({vectors, "/table.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/table.txt", vectors);
    end

    entries = '{default: 0};
    while ($fscanf(file, "%d %d %d %d\n", group_bits, residual, cosine, sine) == 4) begin
      if (!(group_bits inside {10, 8, 6, 4}) || residual < 0 || residual >= 1 << (group_bits - 2)) begin
        $fatal(1, "no table entry %0d for %0d group bits", residual, group_bits);
      end
      index = (10 - group_bits) / 2;
      expected = {10'(cosine), 10'(sine)};
      if (tables[index][residual] !== expected) begin
        fail($sformatf("table %0d entry %0d: cosine %0d sine %0d, model %0d %0d", group_bits, residual,
                       $signed(tables[index][residual][19:10]), $signed(tables[index][residual][9:0]),
                       cosine, sine));
      end
      entries[index]++;
    end
    if (!$feof(file)) begin
      $fatal(1, "unreadable line in %s/table.txt", vectors);
    end

    for (int i = 0; i < MULTIPLIERS; i++) begin
      group_bits = 10 - 2 * i;
      if (table_bits[i] != 20 << (group_bits - 2)) begin
        fail($sformatf("table %0d: %0d bits, expected %0d", group_bits, table_bits[i], 20 << (group_bits - 2)));
      end
      if (entries[i] != 1 << (group_bits - 2)) begin
        fail($sformatf("table %0d: %0d entries in the vectors", group_bits, entries[i]));
      end
    end
    $display("table: %0d entries of %0d tables, %0d errors", entries.sum(), MULTIPLIERS, errors);
  endtask

  // MULTIPLY TEST
  // Outputs are compared at every cycle once both releases carry the
  // twiddles of the first start. After the restart the new count reaches
  // the multiplier seven cycles before the release 1.0 count, so the
  // outputs in between are left out. They belong to the frame that the
  // restart cuts, which acq_ifft never gives out.
  task automatic check_multipliers();
    int compared;
    int mixed;
    int mixed_differing;

    if (FIRST_START + multiply_arrival(7) + 1023 + TWIDDLE_LATENCY >= RESTART + RESTART_MIXED
        || RESTART + multiply_arrival(7) + 1023 + TWIDDLE_LATENCY >= LAST_CYCLE) begin
      $fatal(1, "the schedule misses a frame position at stage 7");
    end

    compared = 0;
    mixed = 0;
    mixed_differing = 0;
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      start = 1'(cycle == FIRST_START || cycle == NEXT_FRAME || cycle == RESTART);
      if ($urandom_range(7) == 0) begin
        in_re = EXTREMES[$urandom_range(3)];
        in_im = EXTREMES[$urandom_range(3)];
      end else begin
        in_re = 16'($urandom);
        in_im = 16'($urandom);
      end

      if (cycle >= RESTART + RESTART_MIXED && cycle < RESTART + SETTLE) begin
        mixed++;
        for (int i = 0; i < MULTIPLIERS; i++) begin
          mixed_differing += int'(new_re[i] !== old_re[i] || new_im[i] !== old_im[i]);
        end
      end else if (cycle >= FIRST_START + SETTLE) begin
        compared++;
        for (int i = 0; i < MULTIPLIERS; i++) begin
          if (new_re[i] !== old_re[i] || new_im[i] !== old_im[i]) begin
            fail($sformatf("stage %0d cycle %0d: %h %h, release 1.0 %h %h", 2 * i + 1, cycle,
                           new_re[i], new_im[i], old_re[i], old_im[i]));
          end
        end
      end
    end
    $display("multiply: %0d cycles compared at each of %0d multipliers, %0d left out after the restart (%0d outputs differ there), %0d errors",
             compared, MULTIPLIERS, mixed, mixed_differing, errors);
  endtask

  // RUN
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "no +test=table or +test=multiply given");
    end
    void'($value$plusargs("late_start=%d", late_stage));
    if (!(late_stage inside {0, 1, 3, 5, 7})) begin
      $fatal(1, "no multiplier at stage %0d", late_stage);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (test == "table") begin
      check_tables();
    end else if (test == "multiply") begin
      check_multipliers();
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
