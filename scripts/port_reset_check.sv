// ============================================================================
// port_reset_check.sv   No transfer at a port shut by its reset copy
// ============================================================================

module port_reset_check (
  input logic clk,
  input logic rst_n,

  input logic row_port_rst,
  input logic row_valid,
  input logic row_ready,
  input logic row_take,
  input logic row_logic_ready,

  input logic pri_port_rst,
  input logic pri_valid,
  input logic pri_ready,
  input logic pri_last_valid,
  input logic pri_last_give,

  input logic idx_port_rst,
  input logic idx_valid,
  input logic idx_ready,
  input logic idx_last_valid,
  input logic idx_last_give
);

  int checks;
  int violations;
  int row_shut_offers;
  int pri_shut_offers;
  int idx_shut_offers;

  // Checked at every edge, in reset or not, once rst_n has been seen low
  logic armed = 1'b0;

  always @(negedge rst_n) armed <= 1'b1;

  function automatic void violation(string message);
    violations++;
    if (violations <= 10) $display("%0.3f ns  port_reset_check: %s", $realtime, message);
  endfunction

  // Ports
  row_taken_shut:   assert property (@(posedge clk) armed |-> !(row_port_rst && row_valid && row_ready))
                      else violation("a row was taken at row_* while its reset copy was asserted");
  row_logic_shut:   assert property (@(posedge clk) armed |-> !(row_port_rst && row_take))
                      else violation("the row input took a row while the row_* reset copy was asserted");
  pri_given_shut:   assert property (@(posedge clk) armed |-> !(pri_port_rst && pri_valid && pri_ready))
                      else violation("a beat was given at pri_* while its reset copy was asserted");
  idx_given_shut:   assert property (@(posedge clk) armed |-> !(idx_port_rst && idx_valid && idx_ready))
                      else violation("a beat was given at idx_* while its reset copy was asserted");

  // Last stages behind the ports
  pri_stage_shut:   assert property (@(posedge clk) armed |-> !(pri_port_rst && pri_last_give))
                      else violation("the last pass-through stage gave a beat while the pri_* copy was asserted");
  idx_stage_shut:   assert property (@(posedge clk) armed |-> !(idx_port_rst && idx_last_give))
                      else violation("the index output stage gave a beat while the idx_* copy was asserted");

  // Cases that reach each check
  always @(posedge clk) begin
    if (armed) begin
      checks++;
      if (row_port_rst && row_valid && row_logic_ready) row_shut_offers++;
      if (pri_port_rst && pri_last_valid && pri_ready) pri_shut_offers++;
      if (idx_port_rst && idx_last_valid && idx_ready) idx_shut_offers++;
    end
  end

endmodule

bind catfish_ixm port_reset_check u_port_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .row_port_rst    (row_port_rst),
  .row_valid       (row_valid),
  .row_ready       (row_ready),
  .row_take        (u_row_input.port_take),
  .row_logic_ready (u_row_input.ready_register),
  .pri_port_rst    (pri_port_rst),
  .pri_valid       (pri_valid),
  .pri_ready       (pri_ready),
  .pri_last_valid  (u_pass_through.g_stage[2].main_valid),
  .pri_last_give   (u_pass_through.g_stage[2].give),
  .idx_port_rst    (idx_port_rst),
  .idx_valid       (idx_valid),
  .idx_ready       (idx_ready),
  .idx_last_valid  (u_index_out.main_valid),
  .idx_last_give   (u_index_out.give)
);
