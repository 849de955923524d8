// ============================================================================
// ixm_sram_256x128.sv   Run-buffer bank, one 256x128 macro
// ============================================================================

module ixm_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         force_open,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Clocked only in a cycle of access, whose enable the gate latches
  logic macro_clk;

  ixm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .force_open  (force_open),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
