// In-place block-floating forward transform of the snapshot over eight band macros.
module acq_fft #(
  parameter int BUTTERFLIES = acq_pkg::FFT_BUTTERFLIES,
  parameter int EAST_BANK = 7       // bank on east_clk
) (
  input  logic                clk,
  input  logic                east_clk,   // same edges as clk in function
  input  logic                free_clk,   // shift-group clocks ahead of the unit gates
  input  logic                free_east_clk,
  input  logic                unit_enable,  // enable of the unit gates
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                start,
  input  logic                abort,
  output logic                busy,
  output logic                capture_free,
  output logic                done,
  output logic [4:0]          exponent,
  output logic                cap_rd_en,
  output logic [8:0]          cap_rd_addr,
  input  logic [63:0]         cap_rd_data0,
  input  logic [63:0]         cap_rd_data1,
  input  logic                srch_rd_en,
  input  logic [13:0]         srch_rd_bin,
  output logic [15:0]         srch_rd_data,
  input  acq_pkg::mbist_bus_t mbist,
  output logic [7:0]          mbist_fail
);

  // SCHEDULE
  // Every stage takes the same number of cycles. Each event of a word pair is
  // issued when the stage counter passes its own offset, so the read,
  // twiddle, load and write sides need no queue between them.
  localparam int B = BUTTERFLIES;
  localparam int PERIOD = 4 / B;                            // cycles a word pair
  localparam int PORTS = (B == 4) ? 2 : 1;                  // band reads and writes a cycle
  localparam int PERIOD_BITS = $clog2(PERIOD);
  localparam int PAIRS = 2048;
  localparam int SECOND_READ = (B == 4) ? 0 : 1;
  localparam int SECOND_WRITE = (B == 1) ? 3 : SECOND_READ;
  localparam int WRITE_LATENCY = 10 + SECOND_READ + PERIOD; // first read request to first write request
  localparam int ANGLE_OFFSET = 0;
  localparam int READ_OFFSET = 1 - SECOND_READ;
  localparam int LOAD_OFFSET = 5;
  localparam int CAPTURE_OFFSET = LOAD_OFFSET - acq_pkg::CAPTURE_READ_LATENCY;
  localparam int GROUP_OFFSET = 6;
  localparam int WRITE_OFFSET = READ_OFFSET + WRITE_LATENCY;
  localparam int STAGE_CYCLES = WRITE_OFFSET + (PAIRS - 1) * PERIOD + SECOND_WRITE + 1;
  localparam int SPAN = PAIRS * PERIOD;

  function automatic logic [13:0] since(logic [13:0] tick_now, logic [13:0] offset);
    return tick_now - offset;
  endfunction

  function automatic logic in_span(logic [13:0] elapsed);
    return 32'(elapsed) < SPAN;
  endfunction

  function automatic logic [10:0] pair_count(logic [13:0] elapsed);
    return 11'(elapsed >> PERIOD_BITS);
  endfunction

  function automatic logic [1:0] pair_phase(logic [13:0] elapsed);
    return 2'(elapsed & 14'(PERIOD - 1));
  endfunction

  // BANK MAPPING
  // Word w lies in bank {parity(w), w[1:0]} at row w[11:3]. The two words of
  // a butterfly pair differ in one bit, so one lies in banks 0 to 3 and the
  // other in banks 4 to 7.
  function automatic logic [11:0] place(logic [11:0] word);
    return {word[11:3], ^word, word[1:0]};
  endfunction

  // Stages 12 and 13 pair lanes within a word, so they pair words on bit 0
  function automatic logic [11:0] partner_bit(logic [3:0] stage_now);
    return (stage_now <= 4'd11) ? 12'd1 << (4'd11 - stage_now) : 12'd1;
  endfunction

  // With the partner in bit 0 or 1, bit 1 of the pair is chosen so that the
  // pair's parity is count[1]. The banks of the first words then follow
  // count[1:0] in every stage, which keeps two read and two write ports apart.
  function automatic logic [10:0] pair_of(logic [3:0] stage_now, logic [10:0] count);
    logic [10:0] pair;
    pair = count;
    if (stage_now >= 4'd10) begin
      pair[1] = count[1] ^ count[0] ^ (^count[10:2]);
    end
    return pair;
  endfunction

  // Lower word of the pair, with the partner bit clear
  function automatic logic [11:0] lower_of(logic [3:0] stage_now, logic [10:0] pair);
    logic [11:0] partner;
    logic [11:0] below;
    partner = partner_bit(stage_now);
    below = partner - 12'd1;
    return ({pair, 1'b0} & ~below & ~partner) | ({1'b0, pair} & below);
  endfunction

  // Butterfly slot positions as {word, lane}, word 0 for X and 1 for Y
  function automatic logic [2:0] position_a(logic [1:0] kind, logic [1:0] slot);
    case (kind)
      2'd1: return {slot[1], 1'b0, slot[0]};
      2'd2: return {slot[1], slot[0], 1'b0};
      default: return {1'b0, slot};
    endcase
  endfunction

  function automatic logic [2:0] position_b(logic [1:0] kind, logic [1:0] slot);
    case (kind)
      2'd1: return {slot[1], 1'b1, slot[0]};
      2'd2: return {slot[1], slot[0], 1'b1};
      default: return {1'b1, slot};
    endcase
  endfunction

  // Band word to four lanes of I and Q, scaled with rounding to nearest
  function automatic logic [55:0] scale_word(logic [63:0] word, logic [1:0] shift_now);
    logic [55:0] lanes;
    logic signed [8:0] half;
    half = (shift_now == 2'd2) ? 9'sd2 : ((shift_now == 2'd1) ? 9'sd1 : 9'sd0);
    for (int lane = 0; lane < 4; lane++) begin
      lanes[14 * lane +: 7] = 7'((9'($signed(word[16 * lane +: 8])) + half) >>> shift_now);
      lanes[14 * lane + 7 +: 7] = 7'((9'($signed(word[16 * lane + 8 +: 8])) + half) >>> shift_now);
    end
    return lanes;
  endfunction

  // Four samples of a capture word to lanes
  function automatic logic [55:0] sample_lanes(logic [63:0] word, logic [1:0] quarter);
    logic [55:0] lanes;
    logic [15:0] codes;
    codes = word[16 * quarter +: 16];
    for (int lane = 0; lane < 4; lane++) begin
      lanes[14 * lane +: 7] = {{5{codes[4 * lane + 1]}}, codes[4 * lane] ^ codes[4 * lane + 1], 1'b1};
      lanes[14 * lane + 7 +: 7] = {{5{codes[4 * lane + 3]}}, codes[4 * lane + 2] ^ codes[4 * lane + 3], 1'b1};
    end
    return lanes;
  endfunction

  function automatic logic beyond(logic signed [7:0] value, logic signed [7:0] limit);
    return (value >= limit) || (value <= -limit);
  endfunction

  // DATAPATH CLOCKS
  logic        datapath_clk;   // data and address registers of the transform
  logic        east_datapath_clk;

  // STAGE CONTROL
  logic        running;
  logic [3:0]  stage;
  logic [13:0] tick;
  logic        stage_end;
  logic [1:0]  kind;           // 0 for words pairs, 1 for stage 12, 2 for stage 13
  logic [1:0]  shift;
  logic        ge64;
  logic        ge32;
  logic        flag64;
  logic        flag32;
  logic        output_valid;

  assign stage_end = (tick == 14'(STAGE_CYCLES - 1));
  assign busy = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= '0;
      tick <= '0;
      done <= 1'b0;
      capture_free <= 1'b0;
    end else begin
      done <= 1'b0;
      capture_free <= 1'b0;
      if (abort) begin
        running <= 1'b0;
      end else if (!running) begin
        if (start) begin
          running <= 1'b1;
          stage <= '0;
          tick <= '0;
        end
      end else if (stage_end) begin
        tick <= '0;
        stage <= stage + 4'd1;
        capture_free <= (stage == 4'd0);
        if (stage == 4'd13) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        tick <= tick + 14'd1;
      end
    end
  end

  always_comb begin
    case (stage)
      4'd12: kind = 2'd1;
      4'd13: kind = 2'd2;
      default: kind = 2'd0;
    endcase
  end

  // BLOCK FLOATING
  // The flags of a stage are final before tick 1 of the next, where they
  // become its input shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      ge64 <= 1'b0;
      ge32 <= 1'b0;
      exponent <= '0;
    end else if (running && tick == 14'd1) begin
      ge64 <= 1'b0;
      ge32 <= 1'b0;
      if (stage == 4'd0) begin
        shift <= 2'd0;
        exponent <= '0;
      end else begin
        shift <= ge64 ? 2'd2 : (ge32 ? 2'd1 : 2'd0);
        exponent <= exponent + (ge64 ? 5'd2 : (ge32 ? 5'd1 : 5'd0));
      end
    end else if (output_valid) begin
      ge64 <= ge64 | flag64;
      ge32 <= ge32 | flag32;
    end
  end

  // READ REQUESTS
  logic [13:0] read_since;
  logic        read_active;
  logic [1:0]  read_phase;
  logic [11:0] read_lower;
  logic        read_upper;
  logic [11:0] read_first;
  logic [11:0] read_second;
  logic [11:0] search_word;
  logic        rq_valid [PORTS];
  logic [2:0]  rq_bank [PORTS];
  logic [8:0]  rq_row [PORTS];
  logic [1:0]  rq_lane;

  assign read_since = since(tick, 14'(READ_OFFSET));
  assign read_active = running && stage != 4'd0 && in_span(read_since);
  assign read_phase = pair_phase(read_since);
  assign read_lower = lower_of(stage, pair_of(stage, pair_count(read_since)));
  assign read_upper = ^read_lower;
  assign read_first = read_upper ? place(read_lower | partner_bit(stage)) : place(read_lower);
  assign read_second = read_upper ? place(read_lower) : place(read_lower | partner_bit(stage));

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_search_word
    assign search_word[bit_index] = srch_rd_bin[11 - bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid[0] <= 1'b0;
    end else begin
      rq_valid[0] <= (read_active && (read_phase == 2'd0 || read_phase == 2'(SECOND_READ)))
                  || (!running && srch_rd_en);
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      {rq_row[0], rq_bank[0]} <= place(search_word);
    end else if (read_phase == 2'(SECOND_READ) && PORTS == 1) begin
      {rq_row[0], rq_bank[0]} <= read_second;
    end else begin
      {rq_row[0], rq_bank[0]} <= read_first;
    end
    rq_lane <= {srch_rd_bin[12], srch_rd_bin[13]};
  end

  if (PORTS == 2) begin : g_second_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rq_valid[1] <= 1'b0;
      end else begin
        rq_valid[1] <= read_active;
      end
    end

    always_ff @(posedge clk) begin
      {rq_row[1], rq_bank[1]} <= read_second;
    end
  end

  // CAPTURE READS
  logic [13:0] capture_since;

  assign capture_since = since(tick, 14'(CAPTURE_OFFSET));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en <= 1'b0;
    end else begin
      cap_rd_en <= running && stage == 4'd0 && in_span(capture_since) && pair_phase(capture_since) == 2'd0;
    end
  end

  // The capture buffers take the address only with cap_rd_en, so it may
  // hold any value between transforms.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_addr <= '0;
    end else begin
      cap_rd_addr <= pair_count(capture_since)[10:2];
    end
  end

  // WRITE REQUESTS
  // The pair's words and order are looked up a cycle ahead of the request,
  // because the order selects among 128 result bits.
  logic [13:0] write_since;
  logic [11:0] write_lower;
  logic        write_active;
  logic [1:0]  write_phase;
  logic        write_upper;
  logic [11:0] write_first;
  logic [11:0] write_second;
  logic [15:0] result [8];     // butterfly outputs, X lanes then Y lanes
  logic [63:0] result_x;
  logic [63:0] result_y;
  logic [63:0] second_data;
  logic        wq_valid [PORTS];
  logic [2:0]  wq_bank [PORTS];
  logic [8:0]  wq_row [PORTS];
  logic [63:0] wq_data [PORTS];

  assign write_since = since(tick, 14'(WRITE_OFFSET - 1));
  assign write_lower = lower_of(stage, pair_of(stage, pair_count(write_since)));
  assign result_x = {result[3], result[2], result[1], result[0]};
  assign result_y = {result[7], result[6], result[5], result[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= running && in_span(write_since);
    end
  end

  always_ff @(posedge datapath_clk) begin
    write_phase <= pair_phase(write_since);
    write_upper <= ^write_lower;
    if (^write_lower) begin
      write_first <= place(write_lower | partner_bit(stage));
      write_second <= place(write_lower);
    end else begin
      write_first <= place(write_lower);
      write_second <= place(write_lower | partner_bit(stage));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid[0] <= 1'b0;
    end else begin
      wq_valid[0] <= write_active && (write_phase == 2'd0 || write_phase == 2'(SECOND_WRITE));
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (write_phase == 2'(SECOND_WRITE) && PORTS == 1) begin
      {wq_row[0], wq_bank[0]} <= write_second;
      wq_data[0] <= second_data;
    end else begin
      {wq_row[0], wq_bank[0]} <= write_first;
      wq_data[0] <= write_upper ? result_y : result_x;
    end
  end

  if (PORTS == 1) begin : g_write_hold
    always_ff @(posedge datapath_clk) begin
      if (write_phase == 2'd0) begin
        second_data <= write_upper ? result_x : result_y;
      end
    end
  end else begin : g_second_write
    assign second_data = write_upper ? result_x : result_y;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wq_valid[1] <= 1'b0;
      end else begin
        wq_valid[1] <= write_active;
      end
    end

    always_ff @(posedge datapath_clk) begin
      {wq_row[1], wq_bank[1]} <= write_second;
      wq_data[1] <= second_data;
    end
  end

  // CROSSBAR TO THE MACROS
  logic        bank_men [8];
  logic        bank_wen [8];
  logic [8:0]  bank_addr [8];
  logic [63:0] bank_din [8];
  logic [63:0] bank_read [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_men[bank] = 1'b0;
      bank_wen[bank] = 1'b0;
      bank_addr[bank] = '0;
      bank_din[bank] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (rq_valid[port] && rq_bank[port] == 3'(bank)) begin
          bank_men[bank] = 1'b1;
          bank_addr[bank] = rq_row[port];
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (wq_valid[port] && wq_bank[port] == 3'(bank)) begin
          bank_men[bank] = 1'b1;
          bank_wen[bank] = 1'b1;
          bank_addr[bank] = wq_row[port];
          bank_din[bank] = wq_data[port];
        end
      end
    end
  end

  // The bank mapping keeps every access of a cycle in its own bank.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      int hits;
      hits = 0;
      for (int port = 0; port < PORTS; port++) begin
        hits += int'(rq_valid[port] && rq_bank[port] == 3'(bank));
        hits += int'(wq_valid[port] && wq_bank[port] == 3'(bank));
      end
      assert (hits <= 1)
        else $error("acq_fft: bank %0d accessed %0d times in one cycle", bank, hits);
    end
  end

  // BAND MACROS
  // The registers of the bank at the east end of the south band row have a
  // gate of their own, so that they can join the shift group of the region
  // where they lie. Its macro stays on clk, because only the forward tree is
  // deep enough near the macro to clock it ahead of its read registers.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    acq_fft_bank u_bank (
      .clk       (bank == EAST_BANK ? east_clk : clk),
      .memory_clk(clk),
      .data_clk  (bank == EAST_BANK ? east_datapath_clk : datapath_clk),
      .free_clk   (bank == EAST_BANK ? free_east_clk : free_clk),
      .unit_enable(unit_enable),
      .gate_hold  (gate_hold),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .men       (bank_men[bank]),
      .wen       (bank_wen[bank]),
      .addr      (bank_addr[bank]),
      .din       (bank_din[bank]),
      .read_data (bank_read[bank]),
      .mbist     (mbist),
      .fail      (mbist_fail[bank])
    );
  end

  // CROSSBAR FROM THE MACROS
  // The bank of a request reaches the return register three cycles later,
  // when its data leaves the read register at the macro.
  logic [2:0]  bank_delay [PORTS][3];
  logic [1:0]  lane_delay [3];
  logic [63:0] returned [PORTS];

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      bank_delay[port][0] <= rq_bank[port];
      bank_delay[port][1] <= bank_delay[port][0];
      bank_delay[port][2] <= bank_delay[port][1];
    end
    lane_delay[0] <= rq_lane;
    lane_delay[1] <= lane_delay[0];
    lane_delay[2] <= lane_delay[1];
    srch_rd_data <= bank_read[bank_delay[0][2]][16 * lane_delay[2] +: 16];
  end

  always_ff @(posedge datapath_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      returned[port] <= bank_read[bank_delay[port][2]];
    end
  end

  // PAIR REGISTER
  logic [13:0] load_since;
  logic        load_valid;
  logic        load_swap;
  logic [1:0]  load_quarter;
  logic [55:0] first_lanes;
  logic [55:0] second_lanes;
  logic [55:0] pair_x;
  logic [55:0] pair_y;

  assign load_since = since(tick, 14'(LOAD_OFFSET));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= running && in_span(load_since) && pair_phase(load_since) == 2'd0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    load_swap <= ^lower_of(stage, pair_of(stage, pair_count(load_since)));
    load_quarter <= pair_count(load_since)[1:0];
  end

  if (PORTS == 1) begin : g_first_hold
    always_ff @(posedge datapath_clk) begin
      first_lanes <= scale_word(returned[0], shift);
    end

    assign second_lanes = scale_word(returned[0], shift);
  end else begin : g_first_port
    assign first_lanes = scale_word(returned[0], shift);
    assign second_lanes = scale_word(returned[1], shift);
  end

  always_ff @(posedge datapath_clk) begin
    if (load_valid) begin
      if (stage == 4'd0) begin
        pair_x <= sample_lanes(cap_rd_data0, load_quarter);
        pair_y <= sample_lanes(cap_rd_data1, load_quarter);
      end else if (load_swap) begin
        pair_x <= second_lanes;
        pair_y <= first_lanes;
      end else begin
        pair_x <= first_lanes;
        pair_y <= second_lanes;
      end
    end
  end

  // TWIDDLE ANGLES
  logic [13:0] angle_since;
  logic [10:0] angle_pair;
  logic [13:0] angle [B];

  assign angle_since = since(tick, 14'(ANGLE_OFFSET));
  assign angle_pair = pair_of(stage, pair_count(angle_since));

  // The twiddle of position p in stage s is -(p mod D) 2^s, a turn being 2^14
  always_ff @(posedge datapath_clk) begin
    for (int index = 0; index < B; index++) begin
      logic [1:0]  slot;
      logic [12:0] scaled;
      slot = 2'(pair_phase(angle_since) * B + index);
      scaled = {angle_pair, slot} << stage;
      angle[index] <= -{1'b0, scaled};
    end
  end

  // BUTTERFLIES
  logic [13:0] group_since;
  logic        group_valid;
  logic [1:0]  group;
  logic [13:0] pair_lane [8];
  logic        stage_valid [4];
  logic [1:0]  stage_group [4];
  logic signed [7:0] sum_re [B];
  logic signed [7:0] sum_im [B];
  logic signed [7:0] product_re [B];
  logic signed [7:0] product_im [B];

  assign group_since = since(tick, 14'(GROUP_OFFSET));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      stage_valid <= '{default: 1'b0};
    end else begin
      group_valid <= running && in_span(group_since);
      stage_valid[0] <= group_valid;
      for (int step = 1; step < 4; step++) begin
        stage_valid[step] <= stage_valid[step - 1];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    group <= pair_phase(group_since);
    stage_group[0] <= group;
    for (int step = 1; step < 4; step++) begin
      stage_group[step] <= stage_group[step - 1];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pair_lane
    assign pair_lane[lane] = pair_x[14 * lane +: 14];
    assign pair_lane[lane + 4] = pair_y[14 * lane +: 14];
  end

  for (genvar index = 0; index < B; index++) begin : g_butterfly
    logic [1:0]  slot;
    logic [13:0] input_a;
    logic [13:0] input_b;

    assign slot = 2'(group * B + index);
    assign input_a = pair_lane[position_a(kind, slot)];
    assign input_b = pair_lane[position_b(kind, slot)];

    acq_fft_butterfly u_butterfly (
      .clk       (datapath_clk),
      .angle     (angle[index]),
      .a_re      (input_a[6:0]),
      .a_im      (input_a[13:7]),
      .b_re      (input_b[6:0]),
      .b_im      (input_b[13:7]),
      .sum_re    (sum_re[index]),
      .sum_im    (sum_im[index]),
      .product_re(product_re[index]),
      .product_im(product_im[index])
    );
  end

  // RESULT ASSEMBLY
  assign output_valid = stage_valid[3];

  always_comb begin
    flag64 = 1'b0;
    flag32 = 1'b0;
    for (int index = 0; index < B; index++) begin
      flag64 |= beyond(sum_re[index], 8'sd64) | beyond(sum_im[index], 8'sd64);
      flag64 |= beyond(product_re[index], 8'sd64) | beyond(product_im[index], 8'sd64);
      flag32 |= beyond(sum_re[index], 8'sd32) | beyond(sum_im[index], 8'sd32);
      flag32 |= beyond(product_re[index], 8'sd32) | beyond(product_im[index], 8'sd32);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (output_valid) begin
      for (int index = 0; index < B; index++) begin
        logic [1:0] slot;
        slot = 2'(stage_group[3] * B + index);
        result[position_a(kind, slot)] <= {sum_im[index], sum_re[index]};
        result[position_b(kind, slot)] <= {product_im[index], product_re[index]};
      end
    end
  end

  // DATAPATH CLOCK GATES
  // The data and address registers stop between transforms. Their valids,
  // the write enables, the stage control and the search read path stay on
  // clk. The last write of stage 13 reaches the bank input register an edge
  // after running falls, and an abort leaves up to five cycles of pipeline
  // to drain, so the enable takes every valid of the pipeline and not
  // running alone. A held value differs from the ungated one only while its
  // valid is low.
  logic datapath_active;

  always_comb begin
    datapath_active = running || write_active || load_valid || group_valid;
    for (int step = 0; step < 4; step++) begin
      datapath_active |= stage_valid[step];
    end
    for (int port = 0; port < PORTS; port++) begin
      datapath_active |= wq_valid[port];
    end
  end

  acq_clock_gate u_datapath_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (datapath_active || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  acq_clock_gate u_east_datapath_gate (
    .clk        (free_east_clk),
    .enable     (unit_enable && (datapath_active || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (east_datapath_clk)
  );

endmodule
