// ============================================================================
// ixm_reset_sync.sv   Asynchronous-assert, synchronous-release reset
// ============================================================================

module ixm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test mode hands the reset to the pin so that scan controls it directly
  assign rst = test_mode ? !rst_n_async : !stage2_n;

endmodule
