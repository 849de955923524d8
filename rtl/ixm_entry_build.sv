// ============================================================================
// ixm_entry_build.sv   Entries, delete markers and run closing
// ============================================================================

module ixm_entry_build
  import ixm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_flagged,
  input  logic [1:0]   in_changed,
  input  logic [63:0]  in_key0,
  input  logic [63:0]  in_key1,
  input  logic [31:0]  in_locator,
  input  logic [23:0]  in_sequence,
  output logic         credit_return,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_close,
  output logic [127:0] out_data
);

  localparam logic [1:0] ITEM_ROW   = 2'd0;
  localparam logic [1:0] ITEM_OLD   = 2'd1;
  localparam logic [1:0] ITEM_TOKEN = 2'd2;
  localparam int         ITEM_BITS  = 189;
  localparam int         PTR_BITS   = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Item queue
  // --------------------------------------------------------------------------

  // The row input holds one credit per place, so the queue never overflows
  logic [ITEM_BITS-1:0] queue [DEPTH];
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS:0]    queue_count;
  logic                 pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic                 place_load;
    logic                 place_clk;
    logic [ITEM_BITS-1:0] item;

    assign place_load = in_valid & (write_ptr == PTR_BITS'(i));
    assign queue[i]   = item;

    ixm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      item <= {in_kind, in_flagged, in_changed, in_key0, in_key1, in_locator, in_sequence};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      queue_count   <= '0;
      credit_return <= 1'b0;
    end else begin
      write_ptr     <= write_ptr + PTR_BITS'(in_valid);
      read_ptr      <= read_ptr + PTR_BITS'(pop);
      queue_count   <= queue_count + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(pop);
      credit_return <= pop;
    end
  end

  logic        head_valid;
  logic [1:0]  head_kind;
  logic        head_flagged;
  logic [1:0]  head_changed;
  logic [63:0] head_key0;
  logic [63:0] head_key1;
  logic [31:0] head_locator;
  logic [23:0] head_sequence;

  assign head_valid = queue_count != '0;
  assign {head_kind, head_flagged, head_changed, head_key0, head_key1, head_locator, head_sequence} = queue[read_ptr];

  // --------------------------------------------------------------------------
  // Slot enables and index IDs
  // --------------------------------------------------------------------------

  logic       config_load;
  logic       config_clk;
  logic       enable0;
  logic       enable1;
  logic [6:0] index0;
  logic [6:0] index1;

  assign config_load = pop & (head_kind == ITEM_TOKEN);

  ixm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      {enable0, index0, enable1, index1} <= '0;
    end else if (config_load) begin
      {enable0, index0, enable1, index1} <= head_locator[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Emission steps
  // --------------------------------------------------------------------------

  // Steps in output order: waiting row inserts (slot 0, 1), delete markers
  // (slot 0, 1), this row's inserts (slot 0, 1), close marker
  logic        pending_valid;
  logic [63:0] pending_key0;
  logic [63:0] pending_key1;
  logic [31:0] pending_locator;
  logic [23:0] pending_sequence;
  logic [10:0] run_count;
  logic        full_pending;
  logic [6:0]  needed;
  logic [6:0]  done;
  logic [6:0]  remaining;
  logic [6:0]  step;
  logic        out_space;
  logic        emit_entry;
  logic        emit_marker;
  logic        emit_full;
  logic        last_step;
  logic        head_old;
  logic        head_insert;

  assign head_old    = head_kind == ITEM_OLD;
  assign head_insert = (head_kind == ITEM_ROW) & !head_flagged;

  always_comb begin
    needed[0] = pending_valid & enable0;
    needed[1] = pending_valid & enable1;
    needed[2] = head_old & pending_valid & enable0 & head_changed[0];
    needed[3] = head_old & pending_valid & enable1 & head_changed[1];
    needed[4] = head_insert & enable0;
    needed[5] = head_insert & enable1;
    needed[6] = (head_kind == ITEM_TOKEN) & ((run_count != '0) | (needed[1:0] & ~done[1:0]) != '0);
  end

  assign remaining = needed & ~done;
  assign step      = remaining & (~remaining + 7'd1);
  assign last_step = (remaining & ~step) == '0;

  assign emit_full   = full_pending & out_space;
  assign emit_entry  = head_valid & !full_pending & out_space & (step[5:0] != '0);
  assign emit_marker = head_valid & !full_pending & out_space & step[6];
  assign pop         = head_valid & !full_pending & (remaining == '0 | (out_space & last_step));

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else if (pop) begin
      done <= '0;
    end else if (emit_entry | emit_marker) begin
      done <= done | step;
    end
  end

  // --------------------------------------------------------------------------
  // Waiting flagged row
  // --------------------------------------------------------------------------

  logic pending_load;
  logic pending_clk;

  assign pending_load = pop & (head_kind == ITEM_ROW) & head_flagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (pop) begin
      pending_valid <= pending_load;
    end
  end

  ixm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_key0     <= head_key0;
    pending_key1     <= head_key1;
    pending_locator  <= head_locator;
    pending_sequence <= head_sequence;
  end

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------

  logic        use_slot1;
  logic        use_pending_key;
  logic        use_pending_sequence;
  logic [6:0]  entry_index;
  logic [63:0] entry_key;
  logic [31:0] entry_locator;
  logic [23:0] entry_sequence;
  logic        entry_delete;
  logic [23:0] run_base;
  logic [23:0] run_oldest;
  logic [23:0] run_newest;
  logic [23:0] min_relative;
  logic [23:0] max_relative;
  logic [23:0] relative;
  logic [23:0] stored_sequence;
  logic [127:0] entry_word;

  assign use_slot1            = step[1] | step[3] | step[5];
  assign use_pending_key      = step[0] | step[1];
  assign use_pending_sequence = step[0] | step[1] | step[2] | step[3];
  assign entry_delete         = step[2] | step[3];

  assign entry_index    = use_slot1 ? index1 : index0;
  assign entry_locator  = use_pending_key ? pending_locator : head_locator;
  assign entry_sequence = use_pending_sequence ? pending_sequence : head_sequence;

  always_comb begin
    case ({use_pending_key, use_slot1})
      2'b11:   entry_key = pending_key1;
      2'b10:   entry_key = pending_key0;
      2'b01:   entry_key = head_key1;
      default: entry_key = head_key0;
    endcase
  end

  // The first entry of a run sets its base, so it is stored relative zero
  assign relative        = (run_count == '0) ? '0 : entry_sequence - run_base;
  assign stored_sequence = ~(relative ^ SEQ_HALF);
  assign entry_word      = {entry_index, entry_key, entry_locator, stored_sequence, entry_delete};

  // --------------------------------------------------------------------------
  // Run bounds
  // --------------------------------------------------------------------------

  logic bounds_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count    <= '0;
      full_pending <= 1'b0;
    end else if (emit_full | emit_marker) begin
      run_count    <= '0;
      full_pending <= 1'b0;
    end else if (emit_entry) begin
      run_count    <= run_count + 11'd1;
      full_pending <= run_count == 11'(RUN_ENTRIES - 1);
    end
  end

  ixm_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (emit_entry),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    if (run_count == '0) begin
      run_base     <= entry_sequence;
      run_oldest   <= entry_sequence;
      run_newest   <= entry_sequence;
      min_relative <= '0;
      max_relative <= '0;
    end else begin
      if ($signed(relative) > $signed(max_relative)) begin
        max_relative <= relative;
        run_newest   <= entry_sequence;
      end
      if ($signed(relative) < $signed(min_relative)) begin
        min_relative <= relative;
        run_oldest   <= entry_sequence;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue, two places
  // --------------------------------------------------------------------------

  logic [3:0]   reason;
  logic         write_item;
  logic         write_close;
  logic [127:0] write_data;
  logic [128:0] place [2];
  logic         out_write_ptr;
  logic         out_read_ptr;
  logic [1:0]   out_count;
  logic         out_take;

  assign reason      = emit_full ? 4'b0001 : {1'b0, head_sequence[2:0]};
  assign write_item  = emit_full | emit_entry | emit_marker;
  assign write_close = emit_full | emit_marker;
  assign write_data  = write_close ? {52'b0, reason, run_base, run_oldest, run_newest} : entry_word;
  assign out_space   = out_count != 2'd2;
  assign out_take    = out_valid & out_ready;

  for (genvar i = 0; i < 2; i++) begin : g_place
    logic         place_load;
    logic         place_clk;
    logic [128:0] word;

    assign place_load = write_item & (out_write_ptr == 1'(i));
    assign place[i]   = word;

    ixm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      word <= {write_close, write_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_ptr <= 1'b0;
      out_read_ptr  <= 1'b0;
      out_count     <= '0;
    end else begin
      out_write_ptr <= out_write_ptr ^ write_item;
      out_read_ptr  <= out_read_ptr ^ out_take;
      out_count     <= out_count + 2'(write_item) - 2'(out_take);
    end
  end

  assign out_valid                = out_count != '0;
  assign {out_close, out_data}    = place[out_read_ptr];

endmodule
