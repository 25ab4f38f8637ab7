// Pipelined search for the lowest selected hypothesis and its carrier bin.
module acq_ctrl_next_hyp (
  input  logic         clk,
  input  logic         free_clk,    // shift-group clock ahead of the control gate
  input  logic         gate_hold,   // gate open through reset
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         load,        // takes a new list
  input  logic [293:0] list,
  input  logic         take,        // removes the current hypothesis and searches again
  output logic         ready,       // found, hyp and center are settled
  output logic         found,
  output logic [8:0]   hyp,
  output logic [13:0]  center       // (1125 k + d) mod 16384
);

  localparam int HYPOTHESES = acq_pkg::HYPOTHESES;
  localparam int BYTES = 40;
  localparam int GROUPS = 5;         // of eight bytes
  localparam int STAGES = 7;
  localparam logic [13:0] CENTER_OFFSET = 14'd8499;   // -7885 mod 16384

  logic [BYTES*8-1:0] remaining;
  logic [2:0] settle_count;

  // stage 1: bytes
  logic [BYTES-1:0] byte_any;
  logic [2:0] byte_first [BYTES];

  // stage 2: groups of eight bytes
  logic [GROUPS-1:0] group_any;
  logic [5:0] group_first [GROUPS];

  // stage 3: lowest hypothesis
  logic found_s3;
  logic [8:0] hyp_s3;

  // stage 4 and 5: slot k + 7 = h div 21, as (h * 3121) >> 16
  logic found_s4;
  logic [8:0] hyp_s4;
  logic [19:0] product_high;
  logic [19:0] product_low;
  logic found_s5;
  logic [8:0] hyp_s5;
  logic [3:0] slot;

  // stage 6 and 7: center = 1104 (h div 21) + h - 7885
  logic found_s6;
  logic [8:0] hyp_s6;
  logic [13:0] center_slot;
  logic [13:0] center_hyp;

  logic [19:0] hyp_times_three;
  logic [19:0] hyp_times_49;
  logic search_clk;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  // SETTLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (load || take) begin
      settle_count <= 3'(STAGES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign ready = settle_count == '0;

  // SEARCH CLOCK GATE
  // The list and the seven stages change only on a load or a take and on the
  // seven edges after it, while the settle count runs. The settle count stays
  // on the unit clock because it opens the gate. After reset center_hyp takes
  // its offset on the first edges, which the reset hold covers.
  acq_clock_gate u_search_gate (
    .clk        (free_clk),
    .enable     (load || take || settle_count != '0 || gate_hold),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  // REMAINING LIST
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= {{(BYTES * 8 - HYPOTHESES){1'b0}}, list};
    end else if (take) begin
      remaining[hyp] <= 1'b0;
    end
  end

  // STAGE 1
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_any <= '0;
      for (int b = 0; b < BYTES; b++) begin
        byte_first[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BYTES; b++) begin
        byte_any[b] <= |remaining[8*b +: 8];
        byte_first[b] <= first_of_eight(remaining[8*b +: 8]);
      end
    end
  end

  // STAGE 2
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [2:0] first_byte;
        first_byte = first_of_eight(byte_any[8*g +: 8]);
        group_any[g] <= |byte_any[8*g +: 8];
        group_first[g] <= {first_byte, byte_first[8*g + int'(first_byte)]};
      end
    end
  end

  // STAGE 3
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_s3 <= 1'b0;
      hyp_s3 <= '0;
    end else begin
      found_s3 <= |group_any;
      hyp_s3 <= '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_any[g]) begin
          hyp_s3 <= 9'(64 * g) + 9'(group_first[g]);
        end
      end
    end
  end

  // STAGE 4 AND 5
  assign hyp_times_three = 20'(hyp_s3) + (20'(hyp_s3) << 1);
  assign hyp_times_49 = (20'(hyp_s3) << 5) + (20'(hyp_s3) << 4) + 20'(hyp_s3);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_s4 <= 1'b0;
      hyp_s4 <= '0;
      product_high <= '0;
      product_low <= '0;
      found_s5 <= 1'b0;
      hyp_s5 <= '0;
      slot <= '0;
    end else begin
      found_s4 <= found_s3;
      hyp_s4 <= hyp_s3;
      product_high <= hyp_times_three << 10;
      product_low <= hyp_times_49;
      found_s5 <= found_s4;
      hyp_s5 <= hyp_s4;
      slot <= 4'((product_high + product_low) >> 16);
    end
  end

  // STAGE 6 AND 7
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_s6 <= 1'b0;
      hyp_s6 <= '0;
      center_slot <= '0;
      center_hyp <= '0;
      found <= 1'b0;
      hyp <= '0;
      center <= '0;
    end else begin
      found_s6 <= found_s5;
      hyp_s6 <= hyp_s5;
      center_slot <= {slot, slot, 6'd0} + (14'(slot) << 4);
      center_hyp <= 14'(hyp_s5) + CENTER_OFFSET;
      found <= found_s6;
      hyp <= hyp_s6;
      center <= center_slot + center_hyp;
    end
  end

endmodule
