// Reset synchronizer with asynchronous assertion and two-flop release.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw, from the pin
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic sync_stage1;
  logic sync_stage2;

  // Test mode keeps the flops and the output out of reset, so shift and
  // capture never see an internal reset.
  assign reset_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n_out = sync_stage2 | test_mode;

endmodule
