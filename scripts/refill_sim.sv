// ============================================================================
// refill_sim.sv   Passes through both trees, roots compared each cycle
// ============================================================================

`timescale 1ns/1ps

module refill_sim
  import ixm_pkg::*;
#(
  localparam int ADDRESSES = 1024,
  localparam int KEY_BITS  = 16,
  localparam int FANIN     = MERGE_FANIN,
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS,
  localparam int END_BIT   = WORD_BITS - 1,
  localparam int PATTERNS  = 7
);

  logic                               clk = 1'b0;
  logic                               rst;
  logic                               start;
  logic                               pass2;
  logic [COUNT_BITS-1:0]              count;
  logic [ADDRESSES-1:0][KEY_BITS-1:0] keys;
  logic                               out_ready;
  logic [1:0]                         root_valid;
  logic [1:0][WORD_BITS-1:0]          root_word;
  logic [1:0][1:0][FANIN-1:0]         grant;

  always #0.5 clk = !clk;

  refill_pair #(
    .ADDRESSES (ADDRESSES),
    .KEY_BITS  (KEY_BITS)
  ) u_pair (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .pass2      (pass2),
    .count      (count),
    .keys       (keys),
    .out_ready  (out_ready),
    .root_valid (root_valid),
    .root_word  (root_word),
    .grant      (grant)
  );

  // --------------------------------------------------------------------------
  // Stored keys
  // --------------------------------------------------------------------------

  // Pattern 0 is free, 1 sorts each stream, 2 ascends over the region, 3
  // sorts four values in each stream, and 4 sorts near values in each stream
  // so that the leaves interleave in short bursts. A stream is one group of
  // four in pass 1 and one segment of 4F in pass 2. Patterns 5 and 6 deal
  // bursts of one to four keys in turn to leaves 0 to a random last leaf, and
  // give the later leaves the highest key, as the burst run of the order
  // tests does.
  function automatic int stream_address(input logic second, input int leaf, input int segment, input int place);
    return second ? 4 * FANIN * leaf + place : 4 * (segment * FANIN + leaf) + place;
  endfunction

  task automatic deal_bursts(input logic second);
    int last;
    int longest;
    int length;
    int value;
    int dealt [FANIN];

    last    = $urandom_range(1, FANIN - 1);
    longest = $urandom_range(1, 4);
    length  = second ? 4 * FANIN : 4;
    value   = 0;
    for (int a = 0; a < ADDRESSES; a++) keys[a] = '1;
    for (int segment = 0; segment < (second ? 1 : FANIN); segment++) begin
      int left;

      for (int leaf = 0; leaf < FANIN; leaf++) dealt[leaf] = 0;
      left = (last + 1) * length;
      while (left > 0) begin
        int leaf;
        int burst;

        do leaf = $urandom_range(0, last); while (dealt[leaf] == length);
        burst = $urandom_range(1, longest);
        for (int b = 0; b < burst && dealt[leaf] < length; b++) begin
          keys[stream_address(second, leaf, segment, dealt[leaf])] = KEY_BITS'(value);
          value++;
          dealt[leaf]++;
          left--;
        end
      end
    end
  endtask

  task automatic make_keys(input int pattern, input logic second);
    int chunk;
    int value;

    if (pattern >= 5) begin
      deal_bursts(second);
      return;
    end

    chunk = second ? 4 * FANIN : 4;
    for (int a = 0; a < ADDRESSES; a++) begin
      case (pattern)
        0, 1:    value = $urandom_range(0, (1 << KEY_BITS) - 1);
        2:       value = a;
        3:       value = $urandom_range(0, 3);
        default: value = $urandom_range(0, 2 * FANIN);
      endcase
      keys[a] = KEY_BITS'(value);
    end
    if (pattern == 0 || pattern == 2) return;

    for (int first = 0; first < ADDRESSES; first += chunk) begin
      for (int a = first + 1; a < first + chunk && a < ADDRESSES; a++) begin
        for (int b = a; b > first && keys[b - 1] > keys[b]; b--) begin
          logic [KEY_BITS-1:0] held;
          held        = keys[b];
          keys[b]     = keys[b - 1];
          keys[b - 1] = held;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  function automatic logic alike(logic [WORD_BITS-1:0] first, logic [WORD_BITS-1:0] second);
    return first[END_BIT] == second[END_BIT] && (first[END_BIT] || first == second);
  endfunction

  int passes;
  int fixed_pattern;
  int seed;
  int ready_pct;
  int cycles;
  int taken;
  int moved_passes;
  int moved_grants;
  int total_cycles;
  int both_grants = 0;
  int rank_moved = 0;
  logic moved;

  initial begin
    if (!$value$plusargs("passes=%d", passes)) passes = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pattern=%d", fixed_pattern)) fixed_pattern = -1;
    void'($urandom(seed));
    moved_passes = 0;
    moved_grants = 0;
    total_cycles = 0;
    rst       = 1'b1;
    start     = 1'b0;
    out_ready = 1'b1;
    pass2     = 1'b0;
    count     = '0;

    for (int pass = 0; pass < passes; pass++) begin
      int pattern;

      pattern   = fixed_pattern >= 0 ? fixed_pattern : $urandom_range(0, PATTERNS - 1);
      pass2     = 1'($urandom_range(0, 1));
      count     = COUNT_BITS'($urandom_range(1, 4 * FANIN * FANIN));
      ready_pct = pass2 ? int'($urandom_range(0, 3)) * 25 : 0;
      make_keys(pattern, pass2);

      // The first reset is long enough to clear the leaves' deadline history
      rst = 1'b1;
      repeat (pass == 0 ? 8 : 2) @(negedge clk);
      rst   = 1'b0;
      start = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 0;
      taken  = 0;
      moved  = 1'b0;

      // Both roots alike in every cycle until the last entry leaves
      while (taken < int'(count)) begin
        out_ready = ready_pct == 0 || $urandom_range(0, 99) >= ready_pct;
        #0.1;
        if (root_valid[0] != root_valid[1] || (root_valid[0] && !alike(root_word[0], root_word[1]))) begin
          $display("DIFFER pass %0d cycle %0d pattern %0d pass2 %0d count %0d ready %0d%%: valid %b/%b word %h/%h",
                   pass, cycles, pattern, pass2, count, ready_pct, root_valid[0], root_valid[1],
                   root_word[0], root_word[1]);
          $display("refill_sim: FAIL after %0d passes", pass + 1);
          $finish;
        end
        if (grant[0][0][2] && grant[0][1][2] && !u_pair.g_copy[0].g_unchanged.u_tree.g_leaf[2].g_used.u_leaf.head_pop) both_grants++;
        if (u_pair.g_copy[0].request_rank[0][2] != u_pair.g_copy[1].request_rank[0][2]) rank_moved++;
        if (grant[0] != grant[1]) begin
          moved = 1'b1;
          moved_grants++;
        end
        if (root_valid[0] && !root_word[0][END_BIT] && (!pass2 || out_ready)) taken++;
        @(negedge clk);
        cycles++;
        if (cycles > 20000) begin
          $display("refill_sim: FAIL, pass %0d did not end (count %0d)", pass, count);
          $finish;
        end
      end
      total_cycles += cycles;
      if (moved) moved_passes++;
    end

    $display("refill_sim: %0d passes, %0d cycles, %0d with a moved grant, %0d cycle grant differences, roots alike",
             passes, total_cycles, moved_passes, moved_grants);
    $display("refill_sim: leaf 2 took both grants without a pop in %0d cycles, its west rank differed in %0d", both_grants, rank_moved);

    // Roots that stay alike say nothing where the changed rank never showed
    if (rank_moved == 0) begin
      $display("refill_sim: FAIL, the changed rank was never reached");
    end else begin
      $display("refill_sim: PASS");
    end
    $finish;
  end

endmodule
