// Sample capture: sample-to-clk FIFO and the two capture buffers.
module acq_capture (
  input  logic                clk,
  input  logic                free_clk,     // shift-group clock ahead of the unit gate
  input  logic                unit_enable,  // enable of the unit gate
  input  logic                gate_hold,    // gates open through reset
  input  logic                rst_n,
  input  logic                smp_clk,
  input  logic                smp_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [1:0]          smp_i,
  input  logic [1:0]          smp_q,
  input  logic                start,
  input  logic                abandon,
  output logic                busy,
  output logic                done,
  output logic                aborted,
  output logic                smp_in_reset,
  output logic [31:0]         sample0,
  input  logic                rd_en,
  input  logic [8:0]          rd_addr,
  output logic [63:0]         rd_data0,
  output logic [63:0]         rd_data1,
  input  acq_pkg::mbist_bus_t mbist,
  output logic [1:0]          mbist_fail);

  localparam int WORDS = 1024;

  logic             main_reset_request;
  logic             fifo_clear;
  logic             sample_reset_request;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_sync;
  logic [2:0]       write_gray_late;
  logic [2:0]       write_gray_seen;
  logic [3:0][63:0] fifo_word;
  logic [3:0][27:0] fifo_count;

  logic [2:0]       read_pointer;
  logic [2:0]       read_gray;
  logic             pop;
  logic             pop_capture;
  logic             last_word;
  logic             reset_seen;
  logic [9:0]       word_count;
  logic [27:0]      first_count;
  logic [27:0]      sample0_count;
  logic             stamp_window;
  logic             stamp_clk;

  logic             write_enable0;
  logic             write_enable1;
  logic [8:0]       write_address;
  logic [63:0]      write_data;

  // SAMPLE DOMAIN
  acq_capture_sample sample_side (
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .fifo_clear   (fifo_clear),
    .reset_request(sample_reset_request),
    .write_gray   (write_gray),
    .fifo_word    (fifo_word),
    .fifo_count   (fifo_count));

  // RESET REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_reset_request <= 1'b1;
    end else begin
      main_reset_request <= 1'b0;
    end
  end

  acq_sync #(.RESET_VALUE(1'b1)) main_reset_sync (
    .clk  (smp_clk),
    .rst_n(smp_rst_n),
    .d    (main_reset_request),
    .q    (fifo_clear));

  acq_sync #(.RESET_VALUE(1'b1)) sample_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sample_reset_request),
    .q    (smp_in_reset));

  // WRITE POINTER SYNCHRONIZERS
  for (genvar b = 0; b < 3; b++) begin : gray_sync
    acq_sync #(.RESET_VALUE(1'b0)) pointer_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[b]),
      .q    (write_gray_sync[b]));
  end

  // The pointer takes two flops more than the sample reset request, so a pointer
  // cleared by smp_rst_n always arrives after the request that blocks the reader.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_late <= write_gray_sync;
      write_gray_seen <= write_gray_late;
    end
  end

  // FIFO READ SIDE
  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign pop = (read_gray != write_gray_seen) && !smp_in_reset;
  assign pop_capture = pop && busy;
  assign last_word = pop_capture && (word_count == 10'(WORDS - 1)) && !start && !abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (smp_in_reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // CAPTURE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_count <= '0;
      reset_seen <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      reset_seen <= smp_in_reset;
      done <= last_word;
      aborted <= busy && smp_in_reset && !reset_seen && !start;
      if (start) begin
        busy <= 1'b1;
        word_count <= '0;
      end else if (abandon || last_word || (smp_in_reset && !reset_seen)) begin
        busy <= 1'b0;
      end else if (pop_capture) begin
        word_count <= word_count + 10'd1;
      end
    end
  end

  // SAMPLE 0 COUNT
  // Both counts load only on a pop of the first or the last word of a capture.
  assign stamp_window = busy && (word_count == '0 || word_count == 10'(WORDS - 1));

  acq_clock_gate u_stamp_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (stamp_window || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_count <= '0;
      sample0_count <= '0;
    end else begin
      if (pop_capture && (word_count == '0)) begin
        first_count <= fifo_count[read_pointer[1:0]];
      end
      if (last_word) begin
        sample0_count <= first_count;
      end
    end
  end

  assign sample0 = {sample0_count, 4'd0};

  // BUFFER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable0 <= pop_capture && !word_count[9];
      write_enable1 <= pop_capture && word_count[9];
      if (pop_capture) begin
        write_address <= word_count[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_capture) begin
      write_data <= fifo_word[read_pointer[1:0]];
    end
  end

  // CAPTURE BUFFERS
  acq_capture_buffer buffer0 (
    .clk          (clk),
    .free_clk     (free_clk),
    .unit_enable  (unit_enable),
    .gate_hold    (gate_hold),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_enable (write_enable0),
    .write_address(write_address),
    .write_data   (write_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data0),
    .mbist        (mbist),
    .mbist_fail   (mbist_fail[0]));

  acq_capture_buffer buffer1 (
    .clk          (clk),
    .free_clk     (free_clk),
    .unit_enable  (unit_enable),
    .gate_hold    (gate_hold),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_enable (write_enable1),
    .write_address(write_address),
    .write_data   (write_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data1),
    .mbist        (mbist),
    .mbist_fail   (mbist_fail[1]));

  // CHECKS
  // The transform reads the buffers only between captures.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_during_write: assert (!(rd_en && (write_enable0 || write_enable1)));
    end
  end

endmodule
