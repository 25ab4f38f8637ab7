// Six largest magnitudes of a frame, sorted, with the best and second-best pick.
module acq_peak_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert,
  input  logic        restart,     // first output of a frame
  input  logic [15:0] magnitude,
  input  logic [9:0]  phase,
  output logic [15:0] best_mag,
  output logic [9:0]  best_phase,
  output logic [15:0] second_mag,
  output logic [9:0]  second_phase);

  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][15:0] entry_mag;
  logic [ENTRIES-1:0][9:0]  entry_phase;
  logic [ENTRIES-1:0]       behind;       // new output goes at or ahead of this entry
  logic [ENTRIES-1:0][9:0]  distance;
  logic [ENTRIES-1:0]       far;
  logic [ENTRIES-1:0]       pick;

  // INSERTION
  // An entry of equal magnitude stays ahead, so ties keep the earlier output.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      behind[e] = !entry_valid[e] || (magnitude > entry_mag[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_mag <= '0;
      entry_phase <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (insert && restart) begin
      entry_valid <= ENTRIES'(1);
      entry_mag[0] <= magnitude;
      entry_phase[0] <= phase;
    end else if (insert) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (behind[e]) begin
          if (e > 0 && behind[e-1]) begin
            entry_valid[e] <= entry_valid[e-1];
            entry_mag[e] <= entry_mag[e-1];
            entry_phase[e] <= entry_phase[e-1];
          end else begin
            entry_valid[e] <= 1'b1;
            entry_mag[e] <= magnitude;
            entry_phase[e] <= phase;
          end
        end
      end
    end
  end

  // SELECTION
  // Phases within two of the best, modulo 1,024, are the same peak.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      distance[e] = entry_phase[e] - entry_phase[0];
      far[e] = (e > 0) && entry_valid[e] && (distance[e] > 10'd2) && (distance[e] < 10'd1022);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      pick[e] = far[e];
      for (int k = 0; k < e; k++) begin
        if (far[k]) begin
          pick[e] = 1'b0;
        end
      end
    end
    second_mag = '0;
    second_phase = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_mag = second_mag | ({16{pick[e]}} & entry_mag[e]);
      second_phase = second_phase | ({10{pick[e]}} & entry_phase[e]);
    end
  end

  assign best_mag = entry_mag[0];
  assign best_phase = entry_phase[0];

endmodule
