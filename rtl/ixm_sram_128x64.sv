// ============================================================================
// ixm_sram_128x64.sv   Filter register file wrapper
// ============================================================================

module ixm_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        force_open,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Each port clocked only in a cycle of its own access
  logic write_clk;
  logic read_clk;

  ixm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .force_open  (force_open),
    .gclk        (write_clk)
  );

  ixm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .force_open  (force_open),
    .gclk        (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
