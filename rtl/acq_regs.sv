// Register port with its four-phase handshake, and the register file.
module acq_regs (
  input  logic         clk,
  input  logic         port_clk,     // registers on the host's pins, last shift group
  input  logic         free_clk,     // shift-group clocks ahead of the control and port gates
  input  logic         free_port_clk,
  input  logic         gate_hold,    // gates open through reset
  input  logic         scan_en,
  input  logic         rst_n,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CONTROL AND CODE LOADING
  output logic         run,
  output logic [293:0] hyp_list,
  output logic         code_wr,
  output logic [7:0]   code_wr_addr,
  output logic [63:0]  code_wr_data,

  // STATUS SOURCES
  input  logic         running,
  input  logic         capturing,
  input  logic         transforming,
  input  logic         searching,
  input  logic         band_valid,
  input  logic [15:0]  snapshots,
  input  logic         capture_aborted,   // pulse
  input  logic         report_valid,
  input  logic [4:0]   report_exponent,
  input  logic [31:0]  report_sample0,
  input  logic [31:0]  capture_sample0,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic         memories_invalid,
  input  logic [13:0]  mbist_map
);

  localparam logic [31:0] ID_VALUE = 32'h4143_5131;
  localparam int HYPOTHESES = acq_pkg::HYPOTHESES;
  localparam int SHADOW_WORDS = (HYPOTHESES + 31) / 32;

  // Requests seen this many cycles after the release of the synchronized
  // reset may have been raised before the reset ended, so they are
  // acknowledged without being performed.
  localparam logic [2:0] RESET_WINDOW = 3'd4;

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HYP_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_EXPONENT = 8'h04;
  localparam logic [7:0] ADDR_SAMPLE0 = 8'h05;
  localparam logic [7:0] ADDR_CAPTURE0 = 8'h06;
  localparam logic [7:0] ADDR_MBIST_MAP = 8'h07;
  localparam logic [7:0] ADDR_CODE_ADDR = 8'h08;
  localparam logic [7:0] ADDR_CODE_LO = 8'h09;
  localparam logic [7:0] ADDR_CODE_HI = 8'h0A;
  localparam logic [7:0] ADDR_HYP_SHADOW = 8'h10;

  logic req_sync;
  logic [2:0] settle_count;
  logic settling;
  logic take;                       // request taken this cycle
  logic acknowledging;
  logic access;
  logic write;
  logic shadow_write;
  logic [3:0] shadow_index;
  logic [SHADOW_WORDS*32-1:0] shadow_padded;
  logic [HYPOTHESES-1:0] hyp_shadow;
  logic [7:0] code_addr;
  logic [31:0] code_lo;
  logic code_valid;
  logic lost;
  logic capture_aborted_flag;
  logic code_refused;
  logic run_refused;
  logic mbist_done_flag;
  logic mbist_fail_flag;
  logic [4:0] exponent;
  logic [31:0] sample0;
  logic [31:0] status;
  logic [31:0] read_value;
  logic list_clk;
  logic report_clk;
  logic read_clk;

  // REQUEST SYNCHRONIZER
  acq_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reg_req),
    .q    (req_sync)
  );

  // RESET EXIT WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settling = settle_count != RESET_WINDOW;

  // HANDSHAKE
  // Address, write flag and data are stable while the synchronized request
  // is high, so they are used directly in the access cycle. The acknowledge
  // follows one cycle after the access, so that a reset in between leaves
  // the transfer neither performed nor acknowledged.
  assign take = req_sync && !reg_ack && !acknowledging;
  assign access = take && !settling;
  assign write = access && reg_wr;
  assign shadow_index = reg_addr[3:0];
  assign shadow_write = write && reg_addr[7:4] == ADDR_HYP_SHADOW[7:4] && shadow_index < 4'(SHADOW_WORDS);

  // The registers on the host's pins run on the last shift group, because
  // the tester strobes outputs at the mean clock arrival of all groups and a
  // register of the first group would change them ahead of it in shift.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (acknowledging) begin
      reg_ack <= 1'b1;
    end else if (!req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledging <= 1'b0;
      lost <= 1'b0;
    end else begin
      acknowledging <= take;

      if (take && settling) begin
        lost <= 1'b1;
      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[8]) begin
        lost <= 1'b0;
      end
    end
  end

  // HOST WORD CLOCK GATES
  // The host's words change only in an access, and every access is a cycle
  // with take high. The read data register is on the port clock.
  acq_clock_gate u_list_gate (
    .clk        (free_clk),
    .enable     (take || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  acq_clock_gate u_read_gate (
    .clk        (free_port_clk),
    .enable     (take || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  acq_clock_gate u_report_gate (
    .clk        (free_clk),
    .enable     (report_valid || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  // CONTROL AND CODE WRITE
  // The code write strobe clears on the edge after the access, so it stays on
  // the unit clock. RUN is refused without a valid code, and a memory test
  // clears it, so that the engine never starts against the test background.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      code_wr <= 1'b0;
    end else begin
      code_wr <= write && reg_addr == ADDR_CODE_HI && !running;

      if (memories_invalid) begin
        run <= 1'b0;
      end else if (write && reg_addr == ADDR_CTRL) begin
        run <= reg_wdata[0] && code_valid;
      end
    end
  end

  // HYPOTHESES AND CODE
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_shadow <= '0;
      hyp_list <= '0;
      code_addr <= '0;
      code_lo <= '0;
      code_wr_addr <= '0;
      code_wr_data <= '0;
      run_refused <= 1'b0;
    end else begin
      if (shadow_write) begin
        for (int i = 0; i < 32; i++) begin
          if (32 * int'(shadow_index) + i < HYPOTHESES) begin
            hyp_shadow[32 * shadow_index + i] <= reg_wdata[i];
          end
        end
      end

      if (write && reg_addr == ADDR_HYP_COMMIT) begin
        hyp_list <= hyp_shadow;
      end

      if (write && reg_addr == ADDR_CODE_ADDR) begin
        code_addr <= reg_wdata[7:0];
      end

      if (write && reg_addr == ADDR_CODE_LO) begin
        code_lo <= reg_wdata;
      end

      if (write && reg_addr == ADDR_CODE_HI && !running) begin
        code_wr_addr <= code_addr;
        code_wr_data <= {reg_wdata, code_lo};
        code_addr <= code_addr + 8'd1;
      end

      // a refusal and its clear are accesses of their own
      if (write && reg_addr == ADDR_CTRL && reg_wdata[0] && !code_valid) begin
        run_refused <= 1'b1;
      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[11]) begin
        run_refused <= 1'b0;
      end
    end
  end

  // STATUS FLAGS
  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_aborted_flag <= 1'b0;
      code_refused <= 1'b0;
      code_valid <= 1'b0;
      mbist_done_flag <= 1'b0;
      mbist_fail_flag <= 1'b0;
    end else begin
      if (capture_aborted) begin
        capture_aborted_flag <= 1'b1;
      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[9]) begin
        capture_aborted_flag <= 1'b0;
      end

      if (write && reg_addr == ADDR_CODE_HI && running) begin
        code_refused <= 1'b1;
      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[10]) begin
        code_refused <= 1'b0;
      end

      if (memories_invalid) begin
        code_valid <= 1'b0;
      end else if (write && reg_addr == ADDR_CODE_HI && !running) begin
        code_valid <= 1'b1;
      end

      if (memories_invalid) begin
        mbist_done_flag <= mbist_done;
        mbist_fail_flag <= mbist_fail;
      end
    end
  end

  // REPORT FIELDS
  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      sample0 <= '0;
    end else if (report_valid) begin
      exponent <= report_exponent;
      sample0 <= report_sample0;
    end
  end

  // READ
  assign status = {snapshots,
                   2'b00, mbist_fail_flag, mbist_done_flag,
                   run_refused, code_refused, capture_aborted_flag, lost,
                   2'b00, code_valid, band_valid,
                   searching, transforming, capturing, running};

  assign shadow_padded = {{(SHADOW_WORDS * 32 - HYPOTHESES){1'b0}}, hyp_shadow};

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, run};
      ADDR_STATUS: read_value = status;
      ADDR_EXPONENT: read_value = {27'd0, exponent};
      ADDR_SAMPLE0: read_value = sample0;
      ADDR_CAPTURE0: read_value = capture_sample0;
      ADDR_MBIST_MAP: read_value = {18'd0, mbist_map};
      ADDR_CODE_ADDR: read_value = {24'd0, code_addr};
      ADDR_CODE_LO: read_value = code_lo;
      default: begin
        if (reg_addr[7:4] == ADDR_HYP_SHADOW[7:4] && shadow_index < 4'(SHADOW_WORDS)) begin
          read_value = shadow_padded[32 * shadow_index +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access && !reg_wr) begin
      reg_rdata <= read_value;
    end
  end

endmodule
