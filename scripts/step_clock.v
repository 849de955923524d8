// ============================================================================
// step_clock.v   Clock that toggles at every solver step
// ============================================================================

// The SystemVerilog reader keeps no gclk attribute, so this module is read
// as Verilog. The step count saturates at 7.
module step_clock (output reg clk, output reg [2:0] step);
  (* gclk *) reg solver_step;

  initial clk = 1'b0;
  initial step = 3'd0;

  always @(posedge solver_step) begin
    clk <= !clk;
    if (step != 3'd7) step <= step + 3'd1;
  end
endmodule
