// ============================================================================
// ixm_merge_leaf.sv   Merge-tree leaf with four reserved slots
// ============================================================================

module ixm_merge_leaf
  import ixm_pkg::*;
#(
  parameter  int INDEX     = 0,
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  // Pass set-up
  input  logic                       start,
  input  logic                       pass2,
  input  logic [COUNT_BITS-1:0]      count,

  // Read requests, one queue for each macro group
  output logic [1:0]                 request_valid,
  output logic [1:0][7:0]            request_row,
  output logic [1:0]                 request_bank,
  output logic [1:0][1:0]            request_rank,
  input  logic [1:0]                 grant,

  // Read return
  input  logic [3:0]                 write_enable,
  input  logic [1:0][ENTRY_BITS-1:0] write_data,

  // Head
  output logic                       head_valid,
  output logic [WORD_BITS-1:0]       head_word,
  input  logic                       head_pop
);

  localparam int FANIN = MERGE_FANIN;

  typedef enum logic [1:0] {
    SLOT_EMPTY   = 2'd0,
    SLOT_PENDING = 2'd1,
    SLOT_FLIGHT  = 2'd2,
    SLOT_FULL    = 2'd3
  } slot_state_t;

  // --------------------------------------------------------------------------
  // Stream addresses
  // --------------------------------------------------------------------------

  // Stream position k sits in slot k % 4, which is also its bank, so the west
  // group fills slots 0 and 1 and the east group slots 2 and 3. A slot keeps
  // the row of its next word and steps it by F (pass 1) or 1 (pass 2).
  localparam logic [8:0] FIRST_ROW_PASS1 = 9'(INDEX);
  localparam logic [8:0] FIRST_ROW_PASS2 = 9'(FANIN * INDEX);
  localparam logic [8:0] LAST_ROW_PASS2  = 9'(FANIN * (INDEX + 1));

  slot_state_t             slot_state [4];
  logic [7:0]              slot_row   [4];
  logic [SEGMENT_BITS-1:0] slot_tag   [4];
  logic [ENTRY_BITS-1:0]   slot_data  [4];
  logic [1:0]              head;
  logic [1:0]              serve;
  logic                    primed;

  logic [8:0]              first_row;
  logic [8:0]              step;
  logic [8:0]              next_row;
  logic                    next_in_stream;
  logic [3:0]              first_in_stream;

  assign first_row = pass2 ? FIRST_ROW_PASS2 : FIRST_ROW_PASS1;
  assign step      = pass2 ? 9'd1 : 9'(FANIN);
  assign next_row  = {1'b0, slot_row[head]} + step;

  assign next_in_stream = ({next_row, head} < count)
                        & (!pass2 | (next_row < LAST_ROW_PASS2));

  for (genvar s = 0; s < 4; s++) begin : g_first
    assign first_in_stream[s] = {first_row, 2'(s)} < count;
  end

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------

  logic [3:0] slot_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_grant[s] = grant[s / 2] & (serve[s / 2] == 1'(s % 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      serve <= 2'b00;
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= SLOT_EMPTY;
        slot_row[s]   <= 8'd0;
        slot_tag[s]   <= '0;
      end
    end else if (start) begin
      head  <= 2'd0;
      serve <= 2'b00;
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= first_in_stream[s] ? SLOT_PENDING : SLOT_EMPTY;
        slot_row[s]   <= first_row[7:0];
        slot_tag[s]   <= '0;
      end
    end else begin
      serve <= serve ^ grant;
      head  <= head + {1'b0, head_pop};

      for (int s = 0; s < 4; s++) begin
        if (slot_grant[s]) begin
          slot_state[s] <= SLOT_FLIGHT;
        end
        if (write_enable[s]) begin
          slot_state[s] <= SLOT_FULL;
        end
      end

      // The popped slot requests the entry four places further on
      if (head_pop) begin
        slot_state[head] <= next_in_stream ? SLOT_PENDING : SLOT_EMPTY;
        slot_row[head]   <= next_row[7:0];
        slot_tag[head]   <= slot_tag[head] + SEGMENT_BITS'(!pass2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot data
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] data;

    ixm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[s]),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= write_data[s / 2];
    end

    assign slot_data[s] = data;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // The rank of a group's oldest request is the number of words held or
  // granted ahead of it in the leaf, so the arbiter serves the nearest need.
  logic [3:0] slot_ready;
  logic [3:0] slot_waiting;

  for (genvar s = 0; s < 4; s++) begin : g_ready
    assign slot_ready[s]   = (slot_state[s] == SLOT_FULL) | (slot_state[s] == SLOT_FLIGHT);
    assign slot_waiting[s] = (slot_state[s] == SLOT_PENDING) | (slot_state[s] == SLOT_FLIGHT);
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [1:0] place;
      logic [1:0] ahead;

      place = 2'(2*g + serve[g]) - head;
      ahead = 2'd0;
      for (int d = 0; d < 3; d++) begin
        if (2'(d) < place) begin
          ahead = ahead + 2'(slot_ready[head + 2'(d)]);
        end
      end
      request_rank[g] = ahead;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_request
    assign request_valid[g] = slot_state[2*g + serve[g]] == SLOT_PENDING;
    assign request_row[g]   = slot_row[2*g + serve[g]];
    assign request_bank[g]  = serve[g];
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head is offered only once the first four words of the pass have all
  // arrived. A leaf drained before then could not be refilled in time, because
  // every leaf loads at once and each group returns one word a cycle.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      primed <= 1'b0;
    end else begin
      primed <= primed | (slot_waiting == 4'b0000);
    end
  end

  // An empty head slot means the stream has ended, and it reads as the end
  // marker, which loses every compare.
  logic head_filled;
  logic head_ended;

  assign head_filled = slot_state[head] == SLOT_FULL;
  assign head_ended  = slot_state[head] == SLOT_EMPTY;

  assign head_valid = primed & (head_filled | head_ended);
  assign head_word  = {head_ended, slot_tag[head], slot_data[head]};

  // --------------------------------------------------------------------------
  // Refill deadline
  // --------------------------------------------------------------------------

  // A leaf that loses its head with more of its stream to come has a filled
  // head again within five cycles. The check keeps its own history, because
  // $past of a memory element does not parse in every tool.
  always_ff @(posedge clk) begin : refill_deadline
    logic [4:0] lost;
    logic [3:0] filled;

    if (!rst) begin
      assert (!(lost[4] && (filled == 4'b0000) && !head_filled))
        else $error("leaf %0d head not refilled within five cycles", INDEX);
    end

    lost   <= {lost[3:0], head_pop & (slot_state[head + 2'd1] != SLOT_EMPTY)};
    filled <= {filled[2:0], head_filled};
  end

endmodule
