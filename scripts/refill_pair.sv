// ============================================================================
// refill_pair.sv   Merge tree and its rank-changed copy, side by side
// ============================================================================

module refill_pair
  import ixm_pkg::*;
#(
  parameter  int ADDRESSES = 1024,
  parameter  int KEY_BITS  = 16,
  localparam int FANIN     = MERGE_FANIN,
  localparam int LEAF_BITS = $clog2(MERGE_FANIN),
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS,
  localparam int END_BIT   = WORD_BITS - 1
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  input  logic                               pass2,
  input  logic [COUNT_BITS-1:0]              count,
  input  logic [ADDRESSES-1:0][KEY_BITS-1:0] keys,
  input  logic                               out_ready,
  output logic [1:0]                         root_valid,
  output logic [1:0][WORD_BITS-1:0]          root_word,
  output logic [1:0][1:0][FANIN-1:0]         grant
);

  // --------------------------------------------------------------------------
  // Two trees, each with the group arbiters and read return of the run buffer
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic [1:0][FANIN-1:0]          request_valid;
    logic [1:0][FANIN-1:0][7:0]     request_row;
    logic [1:0][FANIN-1:0]          request_bank;
    logic [1:0][FANIN-1:0][1:0]     request_rank;
    logic [1:0]                     grant_valid;
    logic [1:0][LEAF_BITS-1:0]      grant_leaf;
    logic [1:0][7:0]                grant_row;
    logic [1:0]                     grant_bank;
    logic [1:0]                     issued_valid;
    logic [1:0][LEAF_BITS-1:0]      issued_leaf;
    logic [1:0]                     issued_bank;
    logic [1:0][7:0]                issued_row;
    logic [1:0]                     return_valid;
    logic [1:0][LEAF_BITS-1:0]      return_leaf;
    logic [1:0]                     return_bank;
    logic [1:0][7:0]                return_row;
    logic [1:0][ENTRY_BITS-1:0]     return_data;
    logic                           root_pop;

    if (k == 0) begin : g_unchanged
      ixm_merge_tree u_tree (
        .clk           (clk),
        .rst           (rst),
        .test_en       (1'b0),
        .start         (start),
        .pass2         (pass2),
        .count         (count),
        .request_valid (request_valid),
        .request_row   (request_row),
        .request_bank  (request_bank),
        .request_rank  (request_rank),
        .grant         (grant[k]),
        .return_valid  (return_valid),
        .return_leaf   (return_leaf),
        .return_bank   (return_bank),
        .return_data   (return_data),
        .root_valid    (root_valid[k]),
        .root_word     (root_word[k]),
        .root_pop      (root_pop)
      );
    end else begin : g_changed
      ixm_merge_tree_changed u_tree (
        .clk           (clk),
        .rst           (rst),
        .test_en       (1'b0),
        .start         (start),
        .pass2         (pass2),
        .count         (count),
        .request_valid (request_valid),
        .request_row   (request_row),
        .request_bank  (request_bank),
        .request_rank  (request_rank),
        .grant         (grant[k]),
        .return_valid  (return_valid),
        .return_leaf   (return_leaf),
        .return_bank   (return_bank),
        .return_data   (return_data),
        .root_valid    (root_valid[k]),
        .root_word     (root_word[k]),
        .root_pop      (root_pop)
      );
    end

    // Group arbiters, as in ixm_run_buffer: lowest rank, then lowest leaf
    for (genvar g = 0; g < 2; g++) begin : g_arbiter
      logic [3:0][FANIN-1:0] at_most;
      logic [3:0]            present;
      logic [FANIN-1:0]      contender;
      logic [FANIN-1:0]      winner;

      for (genvar v = 0; v < 4; v++) begin : g_rank
        for (genvar i = 0; i < FANIN; i++) begin : g_leaf
          assign at_most[v][i] = request_valid[g][i] & ((v == 3) || (request_rank[g][i] <= 2'(v)));
        end
        assign present[v] = |at_most[v];
      end

      assign contender = at_most[0]
                       | (at_most[1] & {FANIN{!present[0]}})
                       | (at_most[2] & {FANIN{!present[1]}})
                       | (at_most[3] & {FANIN{!present[2]}});

      assign winner = contender & ~(contender - FANIN'(1));

      always_comb begin
        grant_leaf[g] = '0;
        grant_row[g]  = 8'd0;
        grant_bank[g] = 1'b0;
        for (int i = 0; i < FANIN; i++) begin
          grant_leaf[g] = grant_leaf[g] | (LEAF_BITS'(i) & {LEAF_BITS{winner[i]}});
          grant_row[g]  = grant_row[g] | (request_row[g][i] & {8{winner[i]}});
          grant_bank[g] = grant_bank[g] | (request_bank[g][i] & winner[i]);
        end
      end

      assign grant_valid[g] = present[3];
      assign grant[k][g]    = winner;
    end

    // Channel register and macro read: the word returns two cycles after
    // its grant, read from the key of its address
    always_ff @(posedge clk) begin
      if (rst) begin
        issued_valid <= 2'b00;
        return_valid <= 2'b00;
      end else begin
        issued_valid <= grant_valid;
        return_valid <= issued_valid;
      end
      issued_leaf <= grant_leaf;
      issued_bank <= grant_bank;
      issued_row  <= grant_row;
      return_leaf <= issued_leaf;
      return_bank <= issued_bank;
      return_row  <= issued_row;
    end

    for (genvar g = 0; g < 2; g++) begin : g_data
      logic [9:0] address;

      assign address = {return_row[g], 1'(g), return_bank[g]};
      assign return_data[g] = (address < 10'(ADDRESSES))
                            ? {keys[address[$clog2(ADDRESSES)-1:0]], {(ENTRY_BITS - KEY_BITS){1'b0}}}
                            : '0;
    end

    // Pass 1 takes a root entry in every cycle, pass 2 when the output is ready
    assign root_pop = root_valid[k] & !root_word[k][END_BIT] & (!pass2 | out_ready);
  end

endmodule
