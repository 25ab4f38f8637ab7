// Synchronizer model whose first flop takes a changing input one cycle late at random.
module acq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic late;      // the last edge left a change behind, so this one takes it

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      late <= 1'b0;
      q <= RESET_VALUE;
    end else begin
      late <= 1'b0;
      if (d == stage1 || late || $urandom_range(1) == 0) begin
        stage1 <= d;
      end else begin
        late <= 1'b1;
      end
      q <= stage1;
    end
  end

endmodule
