// ============================================================================
// tree_known.sv   Known control of the merge tree after reset
// ============================================================================

// Each monitor arms at the first clk edge that samples rst high, and from
// then on reports every edge at which a control signal is unknown, or the
// end bit of a valid word is. The last line counts the edges watched.

module tree_known_leaf (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic       head_pop,
  input logic       head_end,
  input logic [1:0] request_valid,
  input logic [3:0] write_enable
);
  logic armed = 1'b0;
  always @(posedge clk) begin
    if (armed && ($isunknown({rst, head_valid, head_pop, request_valid, write_enable})
                  || (head_valid === 1'b1 && $isunknown(head_end))))
      $display("KNOWN leaf %m: rst %b valid %b pop %b end %b request %b write %b at %t",
               rst, head_valid, head_pop, head_end, request_valid, write_enable, $time);
    if (rst === 1'b1) armed <= 1'b1;
  end
endmodule

module tree_known_node (
  input logic clk,
  input logic rst,
  input logic a_pop,
  input logic b_pop,
  input logic out_valid,
  input logic out_end,
  input logic push,
  input logic done,
  input logic tail_valid
);
  logic armed = 1'b0;
  always @(posedge clk) begin
    if (armed && ($isunknown({rst, a_pop, b_pop, out_valid, push, done, tail_valid})
                  || (out_valid === 1'b1 && $isunknown(out_end))))
      $display("KNOWN node %m: pops %b%b valid %b end %b push %b done %b tail %b at %t",
               a_pop, b_pop, out_valid, out_end, push, done, tail_valid, $time);
    if (rst === 1'b1) armed <= 1'b1;
  end
endmodule

module tree_known_buffer (
  input logic       clk,
  input logic       rst,
  input logic       root_pop,
  input logic       out_valid,
  input logic [1:0] return_valid
);
  logic armed = 1'b0;
  int   edges = 0;
  always @(posedge clk) begin
    if (armed) edges <= edges + 1;
    if (armed && $isunknown({rst, root_pop, out_valid, return_valid}))
      $display("KNOWN buffer %m: root_pop %b out_valid %b return %b at %t", root_pop, out_valid, return_valid, $time);
    if (rst === 1'b1) armed <= 1'b1;
  end
  final $display("KNOWN done: %0d edges watched", edges);
endmodule

bind ixm_merge_leaf tree_known_leaf u_tree_known (
  .clk (clk), .rst (rst), .head_valid (head_valid), .head_pop (head_pop),
  .head_end (head_word[WORD_BITS-1]), .request_valid (request_valid), .write_enable (write_enable)
);

bind ixm_merge_node tree_known_node u_tree_known (
  .clk (clk), .rst (rst), .a_pop (a_pop), .b_pop (b_pop), .out_valid (out_valid),
  .out_end (out_word[WORD_BITS-1]), .push (push), .done (done), .tail_valid (tail_valid)
);

bind ixm_run_buffer tree_known_buffer u_tree_known (
  .clk (clk), .rst (rst), .root_pop (root_pop), .out_valid (out_valid), .return_valid (return_valid)
);
