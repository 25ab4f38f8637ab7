// March C- controller driving the BIST bus of all fourteen collars.
module acq_mbist (
  input  logic                clk,
  input  logic                free_clk,          // shift-group clock ahead of the BIST gate
  input  logic                gate_hold,         // gates open through reset
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                mbist_en,          // synchronized
  input  logic                test_mode,
  output logic                engine_abort,
  output acq_pkg::mbist_bus_t mbist,
  input  logic [13:0]         fail,
  output logic                mbist_done,
  output logic                mbist_fail,
  output logic [13:0]         map,
  output logic                memories_invalid   // pulse at the start and the end of a test
);

  localparam int ENTRY_CYCLES = 2;
  localparam int EXIT_CYCLES = 3;
  localparam int SETTLE_CYCLES = 6;  // last read to the collars' fail flags
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    MARCH,
    EXIT,
    SETTLE,
    DONE
  } state_t;

  state_t state;
  logic mbist_en_last;
  logic rise;
  logic start_request;               // a rise that came outside IDLE
  logic start;
  logic stop;
  logic stopped;                     // the test was cut short
  logic [2:0] wait_count;
  logic [2:0] element;
  logic op;                          // second operation of the address
  logic [8:0] address;
  logic port_b;
  logic two_ops;
  logic descending;
  logic is_write;
  logic op_data;
  logic last_op;
  logic last_address;
  logic sequencer_clk;

  // MARCH C- ELEMENTS
  // 0: any order w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1,
  // 4: down r1 w0, 5: any order r0
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_write = element == 3'd0 || (two_ops && op);
  assign op_data = two_ops && (op ^ (element == 3'd2 || element == 3'd4));
  assign last_op = !two_ops || op;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  // CONTROL
  // Only IDLE takes a start, so a rise while a stopped test winds down is
  // kept until the sequencer is back in IDLE. A stop clears it.
  assign rise = mbist_en && !mbist_en_last;
  assign start = (rise || start_request) && !test_mode;
  assign stop = !mbist_en || test_mode;

  // The invalid pulse falls on the edge after the one that enters IDLE, while
  // the sequencer gate is closed, so the pulse stays on the unit clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_last <= 1'b0;
      start_request <= 1'b0;
      memories_invalid <= 1'b0;
    end else begin
      mbist_en_last <= mbist_en;
      start_request <= (rise || start_request) && !stop && state != IDLE;
      memories_invalid <= (state == IDLE && start) || (state == SETTLE && wait_count == '0);
    end
  end

  // SEQUENCER CLOCK GATE
  // Outside IDLE the sequencer may change on every edge, and in IDLE only a
  // start changes it. The bus strobes fall while the state is still active.
  acq_clock_gate u_sequencer_gate (
    .clk        (free_clk),
    .enable     (state != IDLE || start || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (sequencer_clk)
  );

  // SEQUENCER
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stopped <= 1'b0;
      wait_count <= '0;
      element <= '0;
      op <= 1'b0;
      address <= '0;
      port_b <= 1'b0;
      mbist <= '0;
      engine_abort <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      map <= '0;
    end else begin
      mbist.clear <= 1'b0;
      mbist.men <= 1'b0;
      mbist.wen <= 1'b0;
      mbist.ren <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTRY;
            stopped <= 1'b0;
            wait_count <= 3'(ENTRY_CYCLES - 1);
            element <= '0;
            op <= 1'b0;
            address <= '0;
            port_b <= 1'b0;
            engine_abort <= 1'b1;
            map <= '0;
            mbist.block <= 1'b1;
            mbist.clear <= 1'b1;
            mbist.port_b <= 1'b0;
          end
        end

        ENTRY: begin
          if (stop) begin
            state <= EXIT;
            stopped <= 1'b1;
            wait_count <= 3'(EXIT_CYCLES - 1);
          end else if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= MARCH;
            mbist.en <= 1'b1;
          end
        end

        MARCH: begin
          if (stop) begin
            state <= EXIT;
            stopped <= 1'b1;
            wait_count <= 3'(EXIT_CYCLES - 1);
            mbist.en <= 1'b0;
          end else begin
            // issue the current operation
            mbist.men <= 1'b1;
            mbist.wen <= is_write;
            mbist.ren <= !is_write;
            mbist.addr <= address;
            mbist.data <= op_data;
            mbist.port_b <= port_b;

            // step to the next one
            if (!last_op) begin
              op <= 1'b1;
            end else if (!last_address) begin
              op <= 1'b0;
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              op <= 1'b0;
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (!port_b) begin
              op <= 1'b0;
              element <= '0;
              address <= '0;
              port_b <= 1'b1;
            end else begin
              state <= EXIT;
              wait_count <= 3'(EXIT_CYCLES - 1);
            end
          end
        end

        EXIT: begin
          // the functional enables stay blocked for two cycles after the
          // BIST enable falls, because the macros sample both one cycle
          // behind the bus; a stop here or in SETTLE ends the test without
          // mbist_done, however soon the enable rises again
          mbist.en <= 1'b0;
          if (stop) stopped <= 1'b1;
          if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= SETTLE;
            wait_count <= 3'(SETTLE_CYCLES - 1);
            mbist.block <= 1'b0;
            mbist.port_b <= 1'b0;
          end
        end

        SETTLE: begin
          if (stop) stopped <= 1'b1;
          if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else if (stopped || stop) begin
            state <= IDLE;
            engine_abort <= 1'b0;
          end else begin
            state <= DONE;
            map <= fail;
            mbist_done <= 1'b1;
            mbist_fail <= |fail;
          end
        end

        DONE: begin
          if (stop) begin
            state <= IDLE;
            engine_abort <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
