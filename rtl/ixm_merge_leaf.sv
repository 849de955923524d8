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
  logic [3:0]              slot_more;
  logic [3:0]              more_next;
  logic [8:0]              row_after [4];

  assign first_row = pass2 ? FIRST_ROW_PASS2 : FIRST_ROW_PASS1;
  assign step      = pass2 ? 9'd1 : 9'(FANIN);

  for (genvar s = 0; s < 4; s++) begin : g_first
    assign first_in_stream[s] = {first_row, 2'(s)} < count;
  end

  // Whether the word after a slot's next word is still in the stream is kept
  // in slot_more, so a pop only picks a registered bit. The count and the
  // pass change only at a pass start, which reloads every slot. Each pass
  // has its own constant step, so the two outcomes are formed apart and the
  // pass picks one at the end.
  localparam logic [8:0] START_AFTER_PASS1 = {1'b0, FIRST_ROW_PASS1[7:0]} + 9'(FANIN);
  localparam logic [8:0] START_AFTER_PASS2 = {1'b0, FIRST_ROW_PASS2[7:0]} + 9'd1;

  for (genvar s = 0; s < 4; s++) begin : g_more
    logic [7:0] row_pass1;
    logic [7:0] row_pass2;
    logic [8:0] after_pass1;
    logic [8:0] after_pass2;
    logic       start_more;
    logic       pop_more;

    assign row_after[s] = {1'b0, slot_row[s]} + step;
    assign row_pass1    = slot_row[s] + 8'(FANIN);
    assign row_pass2    = slot_row[s] + 8'd1;
    assign after_pass1  = {1'b0, row_pass1} + 9'(FANIN);
    assign after_pass2  = {1'b0, row_pass2} + 9'd1;

    assign start_more = pass2 ? ({START_AFTER_PASS2, 2'(s)} < count) & (START_AFTER_PASS2 < LAST_ROW_PASS2)
                              : ({START_AFTER_PASS1, 2'(s)} < count);
    assign pop_more   = pass2 ? ({after_pass2, 2'(s)} < count) & (after_pass2 < LAST_ROW_PASS2)
                              : ({after_pass1, 2'(s)} < count);

    always_comb begin
      if (rst) begin
        more_next[s] = 1'b0;
      end else if (start) begin
        more_next[s] = start_more;
      end else if (head_pop & (head == 2'(s))) begin
        more_next[s] = pop_more;
      end else begin
        more_next[s] = slot_more[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_more <= more_next;
  end

  assign next_row       = row_after[head];
  assign next_in_stream = slot_more[head];

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------

  logic [3:0]              slot_grant;
  slot_state_t             state_next [4];
  logic [7:0]              row_next   [4];
  logic [SEGMENT_BITS-1:0] tag_next   [4];
  logic [1:0]              head_next;
  logic [1:0]              serve_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_grant[s] = grant[s / 2] & (serve[s / 2] == 1'(s % 2));
    end
  end

  always_comb begin
    head_next  = head;
    serve_next = serve;
    state_next = slot_state;
    row_next   = slot_row;
    tag_next   = slot_tag;

    if (rst) begin
      head_next  = 2'd0;
      serve_next = 2'b00;
      for (int s = 0; s < 4; s++) begin
        state_next[s] = SLOT_EMPTY;
        row_next[s]   = 8'd0;
        tag_next[s]   = '0;
      end
    end else if (start) begin
      head_next  = 2'd0;
      serve_next = 2'b00;
      for (int s = 0; s < 4; s++) begin
        state_next[s] = first_in_stream[s] ? SLOT_PENDING : SLOT_EMPTY;
        row_next[s]   = first_row[7:0];
        tag_next[s]   = '0;
      end
    end else begin
      serve_next = serve ^ grant;
      head_next  = head + {1'b0, head_pop};

      for (int s = 0; s < 4; s++) begin
        if (slot_grant[s]) begin
          state_next[s] = SLOT_FLIGHT;
        end
        if (write_enable[s]) begin
          state_next[s] = SLOT_FULL;
        end
      end

      // The popped slot requests the entry four places further on
      if (head_pop) begin
        state_next[head] = next_in_stream ? SLOT_PENDING : SLOT_EMPTY;
        row_next[head]   = next_row[7:0];
        tag_next[head]   = slot_tag[head] + SEGMENT_BITS'(!pass2);
      end
    end
  end

  always_ff @(posedge clk) begin
    head       <= head_next;
    serve      <= serve_next;
    slot_state <= state_next;
    slot_row   <= row_next;
    slot_tag   <= tag_next;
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
  // Requests and ranks are registered from the next slot states. The pop and
  // both grants arrive late, so every combination of them is evaluated and
  // the actual one picks the result at the register input.
  logic [7:0][1:0]      case_valid;
  logic [7:0][1:0][1:0] case_rank;
  logic [7:0][1:0][7:0] case_row;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic        pop;
      logic [1:0]  granted;
      logic [1:0]  first;
      logic [1:0]  served;
      slot_state_t state [4];
      logic [7:0]  row [4];
      logic [3:0]  ready;

      pop     = c[2];
      granted = 2'(c);
      first   = head + {1'b0, pop};
      served  = serve ^ granted;

      for (int s = 0; s < 4; s++) begin
        state[s] = slot_state[s];
        row[s]   = slot_row[s];
        if (granted[s / 2] & (serve[s / 2] == 1'(s % 2))) begin
          state[s] = SLOT_FLIGHT;
        end
        if (write_enable[s]) begin
          state[s] = SLOT_FULL;
        end
      end
      if (pop) begin
        state[head] = next_in_stream ? SLOT_PENDING : SLOT_EMPTY;
        row[head]   = next_row[7:0];
      end

      for (int s = 0; s < 4; s++) begin
        ready[s] = (state[s] == SLOT_FULL) | (state[s] == SLOT_FLIGHT);
      end

      for (int g = 0; g < 2; g++) begin
        logic [1:0] place;
        logic [1:0] ahead;

        place = 2'(2*g + served[g]) - first;
        ahead = 2'd0;
        for (int d = 0; d < 3; d++) begin
          if (2'(d) < place) begin
            ahead = ahead + 2'(ready[first + 2'(d)]);
          end
        end
        case_rank[c][g]  = ahead;
        case_valid[c][g] = state[2*g + served[g]] == SLOT_PENDING;
        case_row[c][g]   = row[2*g + served[g]];
      end
    end
  end

  // A pass start leaves every slot pending or empty and both groups serving
  // their even slot
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 2'b00;
      request_rank  <= '0;
      request_row   <= '0;
    end else if (start) begin
      request_valid <= {first_in_stream[2], first_in_stream[0]};
      request_rank  <= '0;
      request_row   <= {2{first_row[7:0]}};
    end else begin
      request_valid <= case_valid[{head_pop, grant}];
      request_rank  <= case_rank[{head_pop, grant}];
      request_row   <= case_row[{head_pop, grant}];
    end
  end

  assign request_bank = serve;

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head is offered only once the first four words of the pass have all
  // arrived. A leaf drained before then could not be refilled in time, because
  // every leaf loads at once and each group returns one word a cycle.
  logic [3:0] slot_waiting;
  logic       primed_next;

  for (genvar s = 0; s < 4; s++) begin : g_waiting
    assign slot_waiting[s] = (slot_state[s] == SLOT_PENDING) | (slot_state[s] == SLOT_FLIGHT);
  end

  assign primed_next = !(rst | start) & (primed | (slot_waiting == 4'b0000));

  always_ff @(posedge clk) begin
    primed <= primed_next;
  end

  // The head word is a register, so the parent compares flop outputs. Only a
  // filled head is popped, and no word arrives for a filled slot, so the
  // register takes the following slot when the head is filled and the head
  // slot otherwise. The late pop then drives only the clock gate. An empty
  // head slot reads as the end marker, which loses every compare.
  logic                    head_filled;
  logic                    head_ended;
  logic [1:0]              head_after;
  logic                    head_restart;
  logic                    head_written;
  logic [1:0]              target;
  logic                    target_written;
  logic [SEGMENT_BITS-1:0] tag_candidate;
  logic [ENTRY_BITS-1:0]   data_candidate;
  logic [SEGMENT_BITS-1:0] head_tag;
  logic [ENTRY_BITS-1:0]   head_data;
  logic                    head_load;
  logic                    head_clk;

  assign head_after     = head + 2'd1;
  assign head_restart   = rst | start;
  assign head_written   = write_enable[head];
  assign target         = head_restart ? 2'd0 : (head_filled ? head_after : head);
  assign target_written = !head_restart & write_enable[target];

  assign tag_candidate  = head_restart ? '0 : slot_tag[target];

  // An end marker carries a zero payload, so that two of them compare equal
  // on known bits, and a single reset edge loads zero whatever the read
  // return holds. The mask and the restart term read only registers and sit
  // on the slot leg and the select, off the data path from the read return.
  logic target_blank;

  assign target_blank   = head_restart | (slot_state[target] == SLOT_EMPTY);
  assign data_candidate = target_written ? write_data[target[1]]
                                         : slot_data[target] & {ENTRY_BITS{!target_blank}};

  // Both outcomes of the pop are settled before it arrives
  slot_state_t state_stay [4];
  logic        filled_stay;
  logic        filled_pop;
  logic        ended_stay;
  logic        ended_pop;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      state_stay[s] = slot_state[s];
      if (write_enable[s]) begin
        state_stay[s] = SLOT_FULL;
      end
    end
  end

  assign filled_stay = state_stay[head] == SLOT_FULL;
  assign filled_pop  = state_stay[head_after] == SLOT_FULL;
  assign ended_stay  = state_stay[head] == SLOT_EMPTY;
  assign ended_pop   = state_stay[head_after] == SLOT_EMPTY;

  always_ff @(posedge clk) begin
    if (head_restart) begin
      head_filled <= 1'b0;
      head_ended  <= rst | !first_in_stream[0];
      head_valid  <= 1'b0;
    end else if (head_pop) begin
      head_filled <= filled_pop;
      head_ended  <= ended_pop;
      head_valid  <= primed_next & (filled_pop | ended_pop);
    end else begin
      head_filled <= filled_stay;
      head_ended  <= ended_stay;
      head_valid  <= primed_next & (filled_stay | ended_stay);
    end
  end

  assign head_load = start | head_pop | head_written;

  ixm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag  <= tag_candidate;
    head_data <= data_candidate;
  end

  assign head_word = {head_ended, head_tag, head_data};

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
