// ============================================================================
// leaf_miter.sv   Leaf 2 against its rank-changed copy
// ============================================================================

module leaf_miter
  import ixm_pkg::*;
#(
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS,
  localparam int END_BIT   = WORD_BITS - 1
) (
  input logic                       rst_next,
  input logic                       start_next,
  input logic                       pass2_next,
  input logic [COUNT_BITS-1:0]      count_next,
  input logic [1:0]                 grant_next,
  input logic                       head_pop_next,
  input logic [1:0][ENTRY_BITS-1:0] write_data_next
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  logic       clk;
  logic [2:0] step;

  step_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  logic                       rst;
  logic                       start;
  logic                       pass2;
  logic [COUNT_BITS-1:0]      count;
  logic [1:0]                 grant;
  logic                       head_pop;
  logic [1:0][ENTRY_BITS-1:0] write_data;

  // Inputs move only at the falling edge
  always_ff @(negedge clk) begin
    rst        <= rst_next;
    start      <= start_next;
    grant      <= grant_next;
    head_pop   <= head_pop_next;
    write_data <= write_data_next;
    if (rst_next | start_next) begin
      pass2 <= pass2_next;
      count <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Two copies of leaf 2
  // --------------------------------------------------------------------------

  logic [1:0][1:0]           request_valid;
  logic [1:0][1:0][7:0]      request_row;
  logic [1:0][1:0]           request_bank;
  logic [1:0][1:0][1:0]      request_rank;
  logic [1:0]                head_valid;
  logic [1:0][WORD_BITS-1:0] head_word;
  logic [3:0]                write_enable;

  ixm_merge_leaf #(
    .INDEX (2)
  ) u_unchanged (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .start         (start),
    .pass2         (pass2),
    .count         (count),
    .request_valid (request_valid[0]),
    .request_row   (request_row[0]),
    .request_bank  (request_bank[0]),
    .request_rank  (request_rank[0]),
    .grant         (grant),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .head_valid    (head_valid[0]),
    .head_word     (head_word[0]),
    .head_pop      (head_pop)
  );

  ixm_merge_leaf_changed #(
    .INDEX (2)
  ) u_changed (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .start         (start),
    .pass2         (pass2),
    .count         (count),
    .request_valid (request_valid[1]),
    .request_row   (request_row[1]),
    .request_bank  (request_bank[1]),
    .request_rank  (request_rank[1]),
    .grant         (grant),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .head_valid    (head_valid[1]),
    .head_word     (head_word[1]),
    .head_pop      (head_pop)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // A granted request returns its word two cycles later to the slot that the
  // group served, as through the channel register and the macro
  logic [1:0] granted_slot [2];
  logic [1:0] issued       [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      issued[0][g]       <= grant[g] & !rst & !start;
      granted_slot[0][g] <= request_bank[0][g];
    end
    issued[1]       <= issued[0];
    granted_slot[1] <= granted_slot[0];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_enable[s] = issued[1][s / 2] & (granted_slot[1][s / 2] == 1'(s % 2));
    end
  end

  // Reset over the first two rising edges. A group grants only a request
  // that the leaf offers, and the parent pops only an offered head.
  // Both copies power up alike, so the words that no reset clears start equal
  always_comb begin
    if (step == 3'd0) begin
      for (int s = 0; s < 4; s++) begin
        assume (u_unchanged.slot_data[s] == u_changed.slot_data[s]);
      end
      assume (u_unchanged.head_data == u_changed.head_data);
      assume (u_unchanged.head_tag == u_changed.head_tag);
    end
  end

  always_comb begin
    if (step < 3'd3) assume (rst);
    if (!clk) begin
      for (int g = 0; g < 2; g++) begin
        if (grant[g]) assume (request_valid[0][g]);
      end
      if (head_pop) assume (head_valid[0] & !head_word[0][END_BIT]);
      if (start) assume (!rst);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and state
  // --------------------------------------------------------------------------

  // Every output but the rank, and the state that induction needs
  always_comb begin
    if (step >= 3'd3) begin
      assert (request_valid[0] == request_valid[1]);
      assert (request_row[0] == request_row[1]);
      assert (request_bank[0] == request_bank[1]);
      assert (head_valid[0] == head_valid[1]);
      assert (head_word[0][END_BIT] == head_word[1][END_BIT]);
      if (head_valid[0] & !head_word[0][END_BIT]) assert (head_word[0] == head_word[1]);

      for (int s = 0; s < 4; s++) begin
        assert (u_unchanged.slot_state[s] == u_changed.slot_state[s]);
        assert (u_unchanged.slot_row[s] == u_changed.slot_row[s]);
        assert (u_unchanged.slot_tag[s] == u_changed.slot_tag[s]);
      end
      assert (u_unchanged.slot_more == u_changed.slot_more);
      assert (u_unchanged.head == u_changed.head);
      assert (u_unchanged.serve == u_changed.serve);
      assert (u_unchanged.primed == u_changed.primed);
      assert (u_unchanged.head_filled == u_changed.head_filled);
      assert (u_unchanged.head_ended == u_changed.head_ended);
      for (int s = 0; s < 4; s++) begin
        assert (u_unchanged.slot_data[s] == u_changed.slot_data[s]);
      end
      assert (u_unchanged.head_data == u_changed.head_data);
      assert (u_unchanged.head_tag == u_changed.head_tag);
    end
  end

  // The rank is the one output that the change moves
  always_comb begin
    if (step >= 3'd3) begin
      cover (request_valid[0][0] && request_rank[0][0] != request_rank[1][0]);
    end
  end

endmodule
