// Spectral multiply: band reads of a hypothesis times the stored code spectrum.
module acq_specmul (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                frame_start,
  input  logic                frame_zero,
  input  logic [13:0]         frame_center,
  input  acq_pkg::frame_tag_t frame_tag,
  output logic                frame_read_done,
  output logic                srch_rd_en,
  output logic [13:0]         srch_rd_bin,
  input  logic [15:0]         srch_rd_data,
  input  logic                code_wr,
  input  logic [7:0]          code_wr_addr,
  input  logic [63:0]         code_wr_data,
  output logic                out_valid,
  output logic                out_first,
  output logic [15:0]         out_re,
  output logic [15:0]         out_im,
  output acq_pkg::frame_tag_t out_tag,
  input  acq_pkg::mbist_bus_t mbist,
  output logic                mbist_fail);

  localparam int READ_LATENCY = acq_pkg::SEARCH_READ_LATENCY;

  // The code word of elements 4w to 4w+3 is read with the band read of element
  // 4w + READ_LATENCY - 2, so that it reaches its register with band element 4w.
  localparam logic [1:0] CODE_READ_LANE = 2'(READ_LATENCY - 2);

  logic                issue_valid;
  logic                issue_zero;
  logic [9:0]          element;
  logic                code_read;
  logic [7:0]          code_read_addr;

  logic [READ_LATENCY-1:0] wait_valid;
  logic [READ_LATENCY-1:0] wait_first;
  logic [READ_LATENCY-1:0] wait_zero;
  logic [READ_LATENCY-1:0][1:0] wait_lane;

  logic                code_enable;
  logic                code_enable_gated;
  logic [7:0]          code_address;
  logic [63:0]         code_dout;
  logic [63:0]         code_word;
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [7:0]          bist_addr;
  logic [63:0]         bist_din;

  logic [15:0]         band_bin;
  logic [15:0]         code_bin;
  logic                operand_valid;
  logic                operand_first;
  logic                partial_valid;
  logic                partial_first;
  logic                tag_clk;

  // READ ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_zero <= 1'b0;
      element <= '0;
      srch_rd_en <= 1'b0;
      srch_rd_bin <= '0;
      frame_read_done <= 1'b0;
      code_read <= 1'b0;
      code_read_addr <= '0;
    end else begin
      frame_read_done <= issue_valid && !issue_zero && (element == 10'd1022) && !frame_start;
      code_read <= issue_valid && !issue_zero && (element[1:0] == CODE_READ_LANE - 2'd1) && !frame_start;
      code_read_addr <= element[9:2];
      if (frame_start) begin
        issue_valid <= 1'b1;
        issue_zero <= frame_zero;
        element <= '0;
        srch_rd_en <= !frame_zero;
        srch_rd_bin <= frame_center;
      end else if (issue_valid) begin
        element <= element + 10'd1;
        // Element 512 is the line 1,024 below the carrier: b(512) = b(511) - 2,046.
        if (element == 10'd511) begin
          srch_rd_bin <= srch_rd_bin - 14'd2046;
        end else begin
          srch_rd_bin <= srch_rd_bin + 14'd2;
        end
        if (element == 10'd1023) begin
          issue_valid <= 1'b0;
          srch_rd_en <= 1'b0;
        end
      end
    end
  end

  // FRAME TAG
  acq_clock_gate u_tag_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (frame_start || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (frame_start) begin
      out_tag <= frame_tag;
    end
  end

  // READ WAIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_first <= '0;
      wait_zero <= '0;
      wait_lane <= '0;
    end else begin
      wait_valid <= {wait_valid[READ_LATENCY-2:0], issue_valid};
      wait_first <= {wait_first[READ_LATENCY-2:0], issue_valid && (element == '0)};
      wait_zero <= {wait_zero[READ_LATENCY-2:0], issue_zero};
      wait_lane <= {wait_lane[READ_LATENCY-2:0], element[1:0]};
    end
  end

  // CODE MEMORY
  assign code_enable = code_read || code_wr;
  assign code_address = code_wr ? code_wr_addr : code_read_addr;

  acq_mbist_collar #(
    .WIDTH    (64),
    .ADDR_BITS(8),
    .WORDS    (256),
    .TWO_PORT (0)
  ) code_collar (
    .clk        (clk),
    .free_clk   (free_clk),
    .unit_enable(unit_enable),
    .gate_hold  (gate_hold),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .mbist      (mbist),
    .a_men_in   (code_enable),
    .b_men_in   (1'b0),
    .a_men_out  (code_enable_gated),
    .b_men_out  (),
    .a_bist_en  (bist_en),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (),
    .b_bist_men (),
    .b_bist_wen (),
    .b_bist_ren (),
    .b_bist_addr(),
    .b_bist_din (),
    .a_dout     (code_dout),
    .b_dout     ('0),
    .fail       (mbist_fail));

  acq_sram_256x64 code_memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .men      (code_enable_gated),
    .wen      (code_wr),
    .ren      (code_read),
    .addr     (code_address),
    .din      (code_wr_data),
    .dout     (code_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din));

  // Loaded every cycle straight from the macro, which holds its output between
  // reads, so each word stays for the four cycles of its elements.
  always_ff @(posedge clk) begin
    code_word <= code_dout;
  end

  // OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      band_bin <= '0;
      code_bin <= '0;
    end else begin
      operand_valid <= wait_valid[READ_LATENCY-1];
      operand_first <= wait_first[READ_LATENCY-1];
      band_bin <= wait_zero[READ_LATENCY-1] ? 16'd0 : srch_rd_data;
      code_bin <= code_word[16*wait_lane[READ_LATENCY-1] +: 16];
    end
  end

  // PRODUCT
  acq_specmul_multiply multiply (
    .clk       (clk),
    .band_re   (band_bin[7:0]),
    .band_im   (band_bin[15:8]),
    .code_re   (code_bin[7:0]),
    .code_im   (code_bin[15:8]),
    .product_re(out_re),
    .product_im(out_im));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      out_valid <= partial_valid;
      out_first <= partial_first;
    end
  end

  // CHECKS
  // The register port writes code words only while the engine is idle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      code_write_while_running: assert (!(code_wr && (code_read || issue_valid)));
    end
  end

endmodule
