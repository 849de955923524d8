// ============================================================================
// ixm_clock_gate.sv   Integrated clock gate wrapper
// ============================================================================

module ixm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gclk
);

  // Reset forces the gate open so that gated flops see the synchronous reset
  logic gate_enable;

  assign gate_enable = enable | force_open;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
