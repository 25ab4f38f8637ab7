// Pipelined rotation-mode CORDIC giving the cosine and sine of a fraction of a turn.
module acq_cordic (
  input  logic              clk,
  input  logic [13:0]       angle,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  localparam int ITERATIONS = 12;
  localparam int STAGES = ITERATIONS / 2;

  // Arc tangents in units of 2^-16 turn
  localparam logic signed [16:0] ATAN [ITERATIONS] = '{
    17'sd8192, 17'sd4836, 17'sd2555, 17'sd1297, 17'sd651, 17'sd326,
    17'sd163, 17'sd81, 17'sd41, 17'sd20, 17'sd10, 17'sd5
  };

  logic signed [12:0] x_pipe [STAGES + 1];
  logic signed [12:0] y_pipe [STAGES + 1];
  logic signed [16:0] z_pipe [STAGES + 1];
  logic [1:0]         quadrant_pipe [STAGES + 1];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    x_pipe[0] <= 13'sd622;
    y_pipe[0] <= 13'sd0;
    z_pipe[0] <= {3'b000, angle[11:0], 2'b00};
    quadrant_pipe[0] <= angle[13:12];
  end

  // ITERATIONS, TWO A STAGE
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int K0 = 2 * stage;
    localparam int K1 = 2 * stage + 1;

    logic signed [12:0] x_mid;
    logic signed [12:0] y_mid;
    logic signed [16:0] z_mid;
    logic signed [12:0] x_next;
    logic signed [12:0] y_next;
    logic signed [16:0] z_next;

    always_comb begin
      if (z_pipe[stage] >= 0) begin
        x_mid = x_pipe[stage] - (y_pipe[stage] >>> K0);
        y_mid = y_pipe[stage] + (x_pipe[stage] >>> K0);
        z_mid = z_pipe[stage] - ATAN[K0];
      end else begin
        x_mid = x_pipe[stage] + (y_pipe[stage] >>> K0);
        y_mid = y_pipe[stage] - (x_pipe[stage] >>> K0);
        z_mid = z_pipe[stage] + ATAN[K0];
      end

      if (z_mid >= 0) begin
        x_next = x_mid - (y_mid >>> K1);
        y_next = y_mid + (x_mid >>> K1);
        z_next = z_mid - ATAN[K1];
      end else begin
        x_next = x_mid + (y_mid >>> K1);
        y_next = y_mid - (x_mid >>> K1);
        z_next = z_mid + ATAN[K1];
      end
    end

    always_ff @(posedge clk) begin
      x_pipe[stage + 1] <= x_next;
      y_pipe[stage + 1] <= y_next;
      z_pipe[stage + 1] <= z_next;
      quadrant_pipe[stage + 1] <= quadrant_pipe[stage];
    end
  end

  // ROUNDING AND QUADRANT
  // A negated result is rounded from the complement, (~x + 2) >>> 2 being
  // -((x + 2) >>> 2), so that no negation follows the rounding adder.
  logic signed [9:0] c0;
  logic signed [9:0] s0;
  logic signed [9:0] c0_negated;
  logic signed [9:0] s0_negated;

  assign c0 = 10'((x_pipe[STAGES] + 13'sd2) >>> 2);
  assign s0 = 10'((y_pipe[STAGES] + 13'sd2) >>> 2);
  assign c0_negated = 10'((~x_pipe[STAGES] + 13'sd2) >>> 2);
  assign s0_negated = 10'((~y_pipe[STAGES] + 13'sd2) >>> 2);

  always_ff @(posedge clk) begin
    case (quadrant_pipe[STAGES])
      2'd0: begin
        cosine <= c0;
        sine <= s0;
      end
      2'd1: begin
        cosine <= s0_negated;
        sine <= c0;
      end
      2'd2: begin
        cosine <= c0_negated;
        sine <= s0_negated;
      end
      default: begin
        cosine <= s0;
        sine <= c0_negated;
      end
    endcase
  end

endmodule
