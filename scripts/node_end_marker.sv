// ============================================================================
// node_end_marker.sv   Two merge nodes alike up to end-marker payload
// ============================================================================

module node_end_marker
  import ixm_pkg::*;
#(
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS,
  localparam int END_BIT   = WORD_BITS - 1
) (
  input logic                      rst_next,
  input logic                      start_next,
  input logic                      a_valid_next,
  input logic                      b_valid_next,
  input logic                      out_pop_next,
  input logic [1:0][WORD_BITS-1:0] a_word_next,
  input logic [1:0][WORD_BITS-1:0] b_word_next
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  // The clock toggles at every solver step, so that the clock gate latches
  // open and close as in hardware. The step count saturates at 7.
  logic       clk;
  logic [2:0] step;

  step_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  logic                      rst;
  logic                      start;
  logic                      a_valid;
  logic                      b_valid;
  logic                      out_pop;
  logic [1:0][WORD_BITS-1:0] a_word;
  logic [1:0][WORD_BITS-1:0] b_word;

  // Inputs move only at the falling edge
  always_ff @(negedge clk) begin
    rst     <= rst_next;
    start   <= start_next;
    a_valid <= a_valid_next;
    b_valid <= b_valid_next;
    out_pop <= out_pop_next;
    a_word  <= a_word_next;
    b_word  <= b_word_next;
  end

  // --------------------------------------------------------------------------
  // Two copies of the node
  // --------------------------------------------------------------------------

  logic [1:0]                a_pop;
  logic [1:0]                b_pop;
  logic [1:0]                out_valid;
  logic [1:0][WORD_BITS-1:0] out_word;

  // Functional mode, test_en low
  for (genvar c = 0; c < 2; c++) begin : g_copy
    ixm_merge_node u_node (
      .clk       (clk),
      .rst       (rst),
      .test_en   (1'b0),
      .start     (start),
      .a_valid   (a_valid),
      .a_word    (a_word[c]),
      .a_pop     (a_pop[c]),
      .b_valid   (b_valid),
      .b_word    (b_word[c]),
      .b_pop     (b_pop[c]),
      .out_valid (out_valid[c]),
      .out_word  (out_word[c]),
      .out_pop   (out_pop)
    );
  end

  // Equal, or two end markers whatever their payload
  function automatic logic alike(logic [WORD_BITS-1:0] first, logic [WORD_BITS-1:0] second);
    return first[END_BIT] == second[END_BIT] && (first[END_BIT] || first == second);
  endfunction

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The start state of both copies is free. Reset is held over the first
  // two rising edges (steps 1 and 3), and the checks start at step 3.
  always_comb begin
    if (step < 3'd3) assume (rst);
    if (a_valid) assume (alike(a_word[0], a_word[1]));
    if (b_valid) assume (alike(b_word[0], b_word[1]));
    if (!clk && out_pop) assume (out_valid[0]);
  end

  // --------------------------------------------------------------------------
  // Outputs and state
  // --------------------------------------------------------------------------

  // The head and tail state and both gate latches are asserted as well,
  // because induction needs them.
  always_comb begin
    if (step >= 3'd3) begin
      assert (a_pop[0] == a_pop[1]);
      assert (b_pop[0] == b_pop[1]);
      assert (out_valid[0] == out_valid[1]);
      if (out_valid[0]) assert (alike(out_word[0], out_word[1]));

      assert (g_copy[0].u_node.done == g_copy[1].u_node.done);
      assert (g_copy[0].u_node.tail_valid == g_copy[1].u_node.tail_valid);
      if (g_copy[0].u_node.tail_valid) begin
        assert (alike(g_copy[0].u_node.tail_word, g_copy[1].u_node.tail_word));
      end
      assert (g_copy[0].u_node.u_head_gate.u_icg.enable_latch
              == g_copy[1].u_node.u_head_gate.u_icg.enable_latch);
      assert (g_copy[0].u_node.u_tail_gate.u_icg.enable_latch
              == g_copy[1].u_node.u_tail_gate.u_icg.enable_latch);
    end
  end

  // --------------------------------------------------------------------------
  // Reached cases
  // --------------------------------------------------------------------------

  always_comb begin
    if (step >= 3'd3) begin
      cover (out_valid[0] && out_word[0][END_BIT] && out_word[0] != out_word[1]);
      cover (out_pop && !out_word[0][END_BIT] && g_copy[0].u_node.tail_valid);
      cover (g_copy[0].u_node.done && a_valid && b_valid && a_word[0] != a_word[1]);
    end
  end

endmodule
