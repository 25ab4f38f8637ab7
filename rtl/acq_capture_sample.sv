// Sample-domain half of the capture unit: sample register, packer, counter and FIFO write side.
module acq_capture_sample (
  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic [1:0]       smp_i,
  input  logic [1:0]       smp_q,
  input  logic             fifo_clear,      // main-domain reset request, synchronized
  output logic             reset_request,   // to the main domain
  output logic [2:0]       write_gray,
  output logic [3:0][63:0] fifo_word,
  output logic [3:0][27:0] fifo_count);     // bits 31:4 of the count of sample 0

  logic [3:0]  sample;
  logic        sample_valid;
  logic [31:0] sample_count;                // count of the sample in the sample register
  logic [59:0] packer;
  logic [2:0]  write_pointer;
  logic [2:0]  write_next;
  logic        word_complete;

  // RESET REQUEST
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      reset_request <= 1'b1;
    end else begin
      reset_request <= 1'b0;
    end
  end

  // SAMPLE REGISTER AND COUNTER
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      sample <= {smp_q, smp_i};
      sample_valid <= 1'b1;
      if (sample_valid) begin
        sample_count <= sample_count + 32'd1;
      end
    end
  end

  // PACKER
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      packer <= '0;
    end else if (sample_valid) begin
      for (int n = 0; n < 15; n++) begin
        if (sample_count[3:0] == 4'(n)) begin
          packer[4*n +: 4] <= sample;
        end
      end
    end
  end

  assign word_complete = sample_valid && (sample_count[3:0] == 4'd15);

  // FIFO WRITE SIDE
  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (word_complete) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // The reader drains a word within a few clk cycles and a word takes 16 sample
  // periods, so the FIFO never fills and the write side keeps no full flag.
  always_ff @(posedge smp_clk) begin
    if (word_complete && !fifo_clear) begin
      fifo_word[write_pointer[1:0]] <= {sample, packer};
      fifo_count[write_pointer[1:0]] <= sample_count[31:4];
    end
  end

endmodule
