// ============================================================================
// ixm_merge_tree.sv   F-input merge tree of leaves and nodes
// ============================================================================

module ixm_merge_tree
  import ixm_pkg::*;
#(
  localparam int FANIN     = MERGE_FANIN,
  localparam int LEAF_BITS = $clog2(MERGE_FANIN),
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_en,

  // Pass set-up
  input  logic                                start,
  input  logic                                pass2,
  input  logic [COUNT_BITS-1:0]               count,

  // Read requests, by macro group and leaf
  output logic [1:0][FANIN-1:0]               request_valid,
  output logic [1:0][FANIN-1:0][7:0]          request_row,
  output logic [1:0][FANIN-1:0]               request_bank,
  output logic [1:0][FANIN-1:0][1:0]          request_rank,
  input  logic [1:0][FANIN-1:0]               grant,

  // Read return, by macro group
  input  logic [1:0]                          return_valid,
  input  logic [1:0][LEAF_BITS-1:0]           return_leaf,
  input  logic [1:0]                          return_bank,
  input  logic [1:0][ENTRY_BITS-1:0]          return_data,

  // Root
  output logic                                root_valid,
  output logic [WORD_BITS-1:0]                root_word,
  input  logic                                root_pop
);

  localparam int LEVELS    = TREE_LEVELS;
  localparam int POSITIONS = 1 << LEVELS;

  // Heads at every level, position p of level l covering leaves
  // p * 2^l to (p + 1) * 2^l - 1
  logic [POSITIONS-1:0]                valid [LEVELS+1];
  logic [POSITIONS-1:0][WORD_BITS-1:0] word  [LEVELS+1];
  logic [POSITIONS-1:0]                pop   [LEVELS+1];

  // --------------------------------------------------------------------------
  // Leaves
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < POSITIONS; i++) begin : g_leaf
    if (i < FANIN) begin : g_used
      logic [3:0] write_enable;

      for (genvar s = 0; s < 4; s++) begin : g_return
        assign write_enable[s] = return_valid[s / 2]
                               & (return_leaf[s / 2] == LEAF_BITS'(i))
                               & (return_bank[s / 2] == 1'(s % 2));
      end

      ixm_merge_leaf #(
        .INDEX (i)
      ) u_leaf (
        .clk           (clk),
        .rst           (rst),
        .test_en       (test_en),
        .start         (start),
        .pass2         (pass2),
        .count         (count),
        .request_valid ({request_valid[1][i], request_valid[0][i]}),
        .request_row   ({request_row[1][i], request_row[0][i]}),
        .request_bank  ({request_bank[1][i], request_bank[0][i]}),
        .request_rank  ({request_rank[1][i], request_rank[0][i]}),
        .grant         ({grant[1][i], grant[0][i]}),
        .write_enable  (write_enable),
        .write_data    (return_data),
        .head_valid    (valid[0][i]),
        .head_word     (word[0][i]),
        .head_pop      (pop[0][i])
      );
    end else begin : g_absent
      assign valid[0][i] = 1'b0;
      assign word[0][i]  = '0;
    end
  end

  // Positions above the top of each level
  for (genvar l = 1; l <= LEVELS; l++) begin : g_spare
    for (genvar p = (POSITIONS >> l); p < POSITIONS; p++) begin : g_position
      assign valid[l][p] = 1'b0;
      assign word[l][p]  = '0;
    end
    for (genvar p = (POSITIONS >> (l - 1)); p < POSITIONS; p++) begin : g_pop
      assign pop[l-1][p] = 1'b0;
    end
  end
  for (genvar p = 1; p < POSITIONS; p++) begin : g_spare_pop
    assign pop[LEVELS][p] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Nodes
  // --------------------------------------------------------------------------

  // A position whose right half holds no leaf passes its left half up
  // unchanged, so F leaves take exactly F - 1 nodes.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar p = 0; p < (POSITIONS >> (l + 1)); p++) begin : g_position
      localparam int LEFT_FIRST  = (2 * p) << l;
      localparam int RIGHT_FIRST = (2 * p + 1) << l;

      if (RIGHT_FIRST < FANIN) begin : g_node
        ixm_merge_node u_node (
          .clk       (clk),
          .rst       (rst),
          .test_en   (test_en),
          .start     (start),
          .a_valid   (valid[l][2*p]),
          .a_word    (word[l][2*p]),
          .a_pop     (pop[l][2*p]),
          .b_valid   (valid[l][2*p+1]),
          .b_word    (word[l][2*p+1]),
          .b_pop     (pop[l][2*p+1]),
          .out_valid (valid[l+1][p]),
          .out_word  (word[l+1][p]),
          .out_pop   (pop[l+1][p])
        );
      end else if (LEFT_FIRST < FANIN) begin : g_pass
        assign valid[l+1][p] = valid[l][2*p];
        assign word[l+1][p]  = word[l][2*p];
        assign pop[l][2*p]   = pop[l+1][p];
        assign pop[l][2*p+1] = 1'b0;
      end else begin : g_absent
        assign valid[l+1][p] = 1'b0;
        assign word[l+1][p]  = '0;
        assign pop[l][2*p]   = 1'b0;
        assign pop[l][2*p+1] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Root
  // --------------------------------------------------------------------------

  assign root_valid     = valid[LEVELS][0];
  assign root_word      = word[LEVELS][0];
  assign pop[LEVELS][0] = root_pop;

endmodule
