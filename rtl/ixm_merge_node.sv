// ============================================================================
// ixm_merge_node.sv   Merge-tree compare-and-select node
// ============================================================================

module ixm_merge_node
  import ixm_pkg::*;
#(
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 start,

  input  logic                 a_valid,
  input  logic [WORD_BITS-1:0] a_word,
  output logic                 a_pop,

  input  logic                 b_valid,
  input  logic [WORD_BITS-1:0] b_word,
  output logic                 b_pop,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_word,
  input  logic                 out_pop
);

  // --------------------------------------------------------------------------
  // Greater-than tree
  // --------------------------------------------------------------------------

  // The key is {end, tag, entry[127:1]}. The delete bit rides along unsorted.
  // Both inputs are registers, so the tree starts at a flop output.
  localparam int KEY_BITS = WORD_BITS - 1;
  localparam int STAGES   = $clog2(KEY_BITS);

  logic [KEY_BITS-1:0] greater [STAGES+1];
  logic [KEY_BITS-1:0] equal   [STAGES+1];

  // Bit compares
  assign greater[0] = a_word[WORD_BITS-1:1] & ~b_word[WORD_BITS-1:1];
  assign equal[0]   = ~(a_word[WORD_BITS-1:1] ^ b_word[WORD_BITS-1:1]);

  // Pairwise merge, upper half first, an odd top element passing up
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int INPUTS = ((KEY_BITS - 1) >> s) + 1;

    for (genvar p = 0; p < KEY_BITS; p++) begin : g_pair
      if (2 * p + 1 < INPUTS) begin : g_merge
        assign greater[s+1][p] = greater[s][2*p+1] | (equal[s][2*p+1] & greater[s][2*p]);
        assign equal[s+1][p]   = equal[s][2*p+1] & equal[s][2*p];
      end else if (2 * p < INPUTS) begin : g_carry
        assign greater[s+1][p] = greater[s][2*p];
        assign equal[s+1][p]   = equal[s][2*p];
      end else begin : g_unused
        assign greater[s+1][p] = 1'b0;
        assign equal[s+1][p]   = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select and pop
  // --------------------------------------------------------------------------

  logic a_wins;
  logic both_end;
  logic push;
  logic done;
  logic head_valid;
  logic tail_valid;

  // Ties go to input a, the lower-numbered leaves
  assign a_wins   = !greater[STAGES][0];
  assign both_end = a_word[WORD_BITS-1] & b_word[WORD_BITS-1];

  assign push = a_valid & b_valid & !tail_valid & !done;

  // An end marker is never popped, so it stays at the head of a finished input
  assign a_pop = push & a_wins & !both_end;
  assign b_pop = push & !a_wins & !both_end;

  // --------------------------------------------------------------------------
  // Output FIFO, head and tail registers
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] winner;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] tail_word;
  logic                 head_load;
  logic                 tail_load;
  logic                 head_clk;
  logic                 tail_clk;

  assign winner = a_wins ? a_word : b_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      done       <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & !out_pop);
      tail_valid <= (tail_valid | (push & head_valid)) & !out_pop;
      done       <= done | (push & both_end);
    end
  end

  // The tail takes every winner that meets an occupied head. When the head
  // pops in the same cycle, the winner goes to the head and the tail copy is
  // left invalid, which keeps the pop off the tail enable.
  assign head_load = (push | tail_valid) & (!head_valid | out_pop);
  assign tail_load = push & head_valid;

  ixm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (head_clk)
  );

  ixm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (tail_clk)
  );

  // One AND-OR level after the compare, with the tail select settled early
  logic take_a;
  logic take_b;

  assign take_a = !tail_valid & a_wins;
  assign take_b = !tail_valid & !a_wins;

  always_ff @(posedge head_clk) begin
    head_word <= ({WORD_BITS{tail_valid}} & tail_word)
               | ({WORD_BITS{take_a}} & a_word)
               | ({WORD_BITS{take_b}} & b_word);
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= winner;
  end

  assign out_valid = head_valid;
  assign out_word  = head_word;

endmodule
