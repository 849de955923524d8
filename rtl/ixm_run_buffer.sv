// ============================================================================
// ixm_run_buffer.sv   Run-buffer regions, pass control and bank ports
// ============================================================================

module ixm_run_buffer
  import ixm_pkg::*;
#(
  localparam int FANIN     = MERGE_FANIN,
  localparam int LEAF_BITS = $clog2(MERGE_FANIN),
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS,
  localparam int META_BITS = 76
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_en,

  // Fill from the sorting network
  input  logic                                fill_valid,
  output logic                                fill_ready,
  input  logic [4*ENTRY_BITS-1:0]             fill_group,
  input  logic [2:0]                          fill_count,
  input  logic                                fill_close,
  input  logic [META_BITS-1:0]                fill_meta,

  // Release gate
  output logic                                merged_valid,
  output logic [COUNT_BITS-1:0]               merged_count,
  output logic [META_BITS-1:0]                merged_meta,
  input  logic                                pass2_start,

  // Pass-2 stream
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic [ENTRY_BITS-1:0]               out_entry,
  output logic                                out_last,

  // Merge tree
  output logic                                tree_start,
  output logic                                tree_pass2,
  output logic [COUNT_BITS-1:0]               tree_count,
  input  logic [1:0][FANIN-1:0]               request_valid,
  input  logic [1:0][FANIN-1:0][7:0]          request_row,
  input  logic [1:0][FANIN-1:0]               request_bank,
  input  logic [1:0][FANIN-1:0][1:0]          request_rank,
  output logic [1:0][FANIN-1:0]               grant,
  output logic [1:0]                          return_valid,
  output logic [1:0][LEAF_BITS-1:0]           return_leaf,
  output logic [1:0]                          return_bank,
  output logic [1:0][ENTRY_BITS-1:0]          return_data,
  input  logic                                root_valid,
  input  logic [WORD_BITS-1:0]                root_word,
  output logic                                root_pop
);

  localparam int REGIONS = 3;
  localparam int RUNS    = 3;

  typedef enum logic [2:0] {
    REGION_FREE         = 3'd0,
    REGION_FILLING      = 3'd1,
    REGION_FULL         = 3'd2,
    REGION_PASS1_SOURCE = 3'd3,
    REGION_PASS1_DEST   = 3'd4,
    REGION_MERGED       = 3'd5,
    REGION_PASS2_SOURCE = 3'd6
  } region_state_t;

  // ==========================================================================
  // Region and run bookkeeping
  // ==========================================================================

  region_state_t          region_state [REGIONS];

  // Closed runs in fill order, oldest in place 0
  logic [RUNS-1:0]        run_valid;
  logic [1:0]             run_region [RUNS];
  logic [COUNT_BITS-1:0]  run_count  [RUNS];
  logic [META_BITS-1:0]   run_meta   [RUNS];

  logic                   pass_active;
  logic                   pass_second;
  logic [1:0]             pass_source;
  logic [1:0]             pass_dest;
  logic [1:0]             pass_run;
  logic [COUNT_BITS-1:0]  pass_count;
  logic [COUNT_BITS-1:0]  pass_taken;
  logic                   released;

  logic                   fill_active;
  logic [1:0]             fill_region;
  logic [7:0]             fill_row;
  logic [COUNT_BITS-1:0]  fill_entries;

  // --------------------------------------------------------------------------
  // Free regions and waiting runs
  // --------------------------------------------------------------------------

  region_state_t          run_state [RUNS];
  logic [REGIONS-1:0]     free_mask;
  logic [1:0]             free_total;
  logic [1:0]             full_total;
  logic [RUNS-1:0]        run_full;
  logic                   full_waiting;
  logic [1:0]             full_region;
  logic [COUNT_BITS-1:0]  full_count;
  logic [1:0]             full_oldest;

  always_comb begin
    free_total = 2'd0;
    full_total = 2'd0;
    for (int r = 0; r < REGIONS; r++) begin
      free_mask[r] = region_state[r] == REGION_FREE;
      free_total   = free_total + 2'(free_mask[r]);
      full_total   = full_total + 2'(region_state[r] == REGION_FULL);
    end
  end

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_state[k] = REGION_FREE;
      for (int r = 0; r < REGIONS; r++) begin
        if (run_region[k] == 2'(r)) begin
          run_state[k] = region_state[r];
        end
      end
    end
  end

  // Oldest full run
  always_comb begin
    full_oldest = 2'd0;
    full_region = 2'd0;
    full_count  = '0;
    for (int k = RUNS - 1; k >= 0; k--) begin
      run_full[k] = run_valid[k] & (run_state[k] == REGION_FULL);
      if (run_full[k]) begin
        full_oldest = 2'(k);
        full_region = run_region[k];
        full_count  = run_count[k];
      end
    end
  end

  assign full_waiting = |run_full;

  // --------------------------------------------------------------------------
  // Fill allocation
  // --------------------------------------------------------------------------

  // The fill is served ahead of pass 1, so that a merged run waiting for the
  // watermark does not stop the input. It leaves the last free region to
  // pass 1 only when both other regions hold full runs, because a third
  // unmerged run would leave pass 1 no destination.
  logic [1:0] fill_choice;
  logic       fill_held;
  logic       fill_allocate;

  always_comb begin
    fill_choice = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (free_mask[r]) begin
        fill_choice = 2'(r);
      end
    end
  end

  assign fill_held     = (free_total == 2'd1) & (full_total == 2'd2);
  assign fill_allocate = !fill_active & (free_total != 2'd0) & !fill_held;

  // --------------------------------------------------------------------------
  // Pass start
  // --------------------------------------------------------------------------

  logic [REGIONS-1:0] dest_mask;
  logic [1:0]         dest_choice;
  logic               head_merged;
  logic               start_pass2;
  logic               start_pass1;

  always_comb begin
    dest_choice = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      dest_mask[r] = free_mask[r] & !(fill_allocate & (fill_choice == 2'(r)));
      if (dest_mask[r]) begin
        dest_choice = 2'(r);
      end
    end
  end

  assign head_merged = run_valid[0] & (run_state[0] == REGION_MERGED);

  // A released run goes first, then pass 1 of the oldest full run
  assign start_pass2 = !pass_active & head_merged & released;
  assign start_pass1 = !pass_active & !start_pass2 & full_waiting & (|dest_mask);

  assign merged_valid = head_merged & !released;
  assign merged_count = run_count[0];
  assign merged_meta  = run_meta[0];

  // Unmerged runs never hold all three regions
  logic [REGIONS-1:0] unmerged_mask;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      unmerged_mask[r] = (region_state[r] == REGION_FILLING) | (region_state[r] == REGION_FULL);
    end
  end

  assert property (@(posedge clk) disable iff (rst) unmerged_mask != 3'b111)
    else $error("three regions hold runs waiting for pass 1");

  // --------------------------------------------------------------------------
  // Fill accept and close
  // --------------------------------------------------------------------------

  logic                  fill_accept;
  logic                  fill_write;
  logic [COUNT_BITS-1:0] fill_total;
  logic                  fill_closing;

  assign fill_ready  = fill_active;
  assign fill_accept = fill_valid & fill_active;
  assign fill_write  = fill_accept & (fill_count != 3'd0);
  assign fill_total  = fill_entries + COUNT_BITS'(fill_count);

  // A close of a run with no entries does nothing. The entry count never
  // reaches the width of the sum, so a zero total needs no adder.
  assign fill_closing = fill_accept & fill_close & ((fill_entries != '0) | (fill_count != 3'd0));

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------

  logic pass_end;

  assign pass_end = root_pop & (pass_taken == pass_count - COUNT_BITS'(1));

  // --------------------------------------------------------------------------
  // Region states
  // --------------------------------------------------------------------------

  // No two of these events meet on one region in one cycle
  region_state_t region_next [REGIONS];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_next[r] = region_state[r];
      if (fill_allocate & (fill_choice == 2'(r))) begin
        region_next[r] = REGION_FILLING;
      end
      if (fill_closing & (fill_region == 2'(r))) begin
        region_next[r] = REGION_FULL;
      end
      if (start_pass2 & (run_region[0] == 2'(r))) begin
        region_next[r] = REGION_PASS2_SOURCE;
      end
      if (start_pass1 & (full_region == 2'(r))) begin
        region_next[r] = REGION_PASS1_SOURCE;
      end
      if (start_pass1 & (dest_choice == 2'(r))) begin
        region_next[r] = REGION_PASS1_DEST;
      end
      if (pass_end & (pass_source == 2'(r))) begin
        region_next[r] = REGION_FREE;
      end
      if (pass_end & !pass_second & (pass_dest == 2'(r))) begin
        region_next[r] = REGION_MERGED;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [RUNS-1:0] run_load;
  logic [1:0]      run_tail;
  logic            run_shift;

  assign run_shift = pass_end & pass_second;

  // A closing run goes behind the last valid run, after any shift
  always_comb begin
    run_tail = 2'd0;
    for (int k = 0; k < RUNS; k++) begin
      run_tail = run_tail + 2'(run_valid[k]);
    end
    run_tail = run_tail - 2'(run_shift);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < REGIONS; r++) begin
        region_state[r] <= REGION_FREE;
      end
      for (int k = 0; k < RUNS; k++) begin
        run_region[k] <= 2'd0;
      end
      run_valid    <= '0;
      pass_active  <= 1'b0;
      pass_second  <= 1'b0;
      pass_source  <= 2'd0;
      pass_dest    <= 2'd0;
      pass_run     <= 2'd0;
      pass_count   <= '0;
      pass_taken   <= '0;
      released     <= 1'b0;
      tree_start   <= 1'b0;
      fill_active  <= 1'b0;
      fill_region  <= 2'd0;
      fill_row     <= 8'd0;
      fill_entries <= '0;
    end else begin
      region_state <= region_next;
      tree_start   <= start_pass1 | start_pass2;

      // Release
      if (pass2_start) begin
        released <= 1'b1;
      end
      if (start_pass2) begin
        released <= 1'b0;
      end

      // Pass start
      if (start_pass2) begin
        pass_active <= 1'b1;
        pass_second <= 1'b1;
        pass_source <= run_region[0];
        pass_count  <= run_count[0];
        pass_taken  <= '0;
      end
      if (start_pass1) begin
        pass_active <= 1'b1;
        pass_second <= 1'b0;
        pass_source <= full_region;
        pass_dest   <= dest_choice;
        pass_run    <= full_oldest;
        pass_count  <= full_count;
        pass_taken  <= '0;
      end

      // Pass progress and end
      if (root_pop) begin
        pass_taken <= pass_taken + COUNT_BITS'(1);
      end
      if (pass_end) begin
        pass_active <= 1'b0;
      end

      // Fill region
      if (fill_allocate) begin
        fill_active  <= 1'b1;
        fill_region  <= fill_choice;
        fill_row     <= 8'd0;
        fill_entries <= '0;
      end
      if (fill_write) begin
        fill_row     <= fill_row + 8'd1;
        fill_entries <= fill_total;
      end
      if (fill_closing) begin
        fill_active <= 1'b0;
      end

      // Run queue, where pass 1 moves a run to its destination region
      if (pass_end & !pass_second) begin
        for (int k = 0; k < RUNS; k++) begin
          if (pass_run == 2'(k)) begin
            run_region[k] <= pass_dest;
          end
        end
      end
      if (run_shift) begin
        run_valid <= {1'b0, run_valid[RUNS-1:1]};
        for (int k = 0; k < RUNS - 1; k++) begin
          run_region[k] <= run_region[k+1];
        end
      end
      if (fill_closing) begin
        for (int k = 0; k < RUNS; k++) begin
          if (run_tail == 2'(k)) begin
            run_valid[k]  <= 1'b1;
            run_region[k] <= fill_region;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run counts and descriptors
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < RUNS; k++) begin
      run_load[k] = (run_shift & (k < RUNS - 1)) | (fill_closing & (run_tail == 2'(k)));
    end
  end

  for (genvar k = 0; k < RUNS; k++) begin : g_run
    logic                  run_clk;
    logic [COUNT_BITS-1:0] stored_count;
    logic [META_BITS-1:0]  stored_meta;

    ixm_clock_gate u_gate (
      .clk         (clk),
      .enable      (run_load[k]),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (run_clk)
    );

    if (k < RUNS - 1) begin : g_shift
      always_ff @(posedge run_clk) begin
        if (fill_closing & (run_tail == 2'(k))) begin
          stored_count <= fill_total;
          stored_meta  <= fill_meta;
        end else begin
          stored_count <= run_count[k+1];
          stored_meta  <= run_meta[k+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge run_clk) begin
        stored_count <= fill_total;
        stored_meta  <= fill_meta;
      end
    end

    assign run_count[k] = stored_count;
    assign run_meta[k]  = stored_meta;
  end

  assign tree_pass2 = pass_second;
  assign tree_count = pass_count;

  // ==========================================================================
  // Fill stage
  // ==========================================================================

  // One register stage here and one in the macro channel carry a group to
  // the far east bank.
  logic                    stage_valid;
  logic [1:0]              stage_region;
  logic [7:0]              stage_row;
  logic [2:0]              stage_count;
  logic [4*ENTRY_BITS-1:0] stage_group;
  logic                    stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_region <= 2'd0;
      stage_row    <= 8'd0;
      stage_count  <= 3'd0;
    end else begin
      stage_valid <= fill_write;
      if (fill_write) begin
        stage_region <= fill_region;
        stage_row    <= fill_row;
        stage_count  <= fill_count;
      end
    end
  end

  ixm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_group <= fill_group;
  end

  // ==========================================================================
  // Group arbiters
  // ==========================================================================

  // Each group grants one request a cycle. The leaf whose oldest request to
  // the group has the fewest filled or granted slots ahead of it wins, and
  // ties go to the lowest leaf. Requests and ranks arrive from registers, so
  // the pick is a flat one: the lowest rank present selects a mask of
  // contenders, and the lowest leaf in that mask wins.
  logic [1:0]                 grant_valid;
  logic [1:0][LEAF_BITS-1:0]  grant_leaf;
  logic [1:0][7:0]            grant_row;
  logic [1:0]                 grant_bank;

  for (genvar g = 0; g < 2; g++) begin : g_arbiter
    logic [3:0][FANIN-1:0] at_most;
    logic [3:0]            present;
    logic [FANIN-1:0]      contender;
    logic [FANIN-1:0]      lower;
    logic [FANIN-1:0]      winner;

    // Requests of rank v or less
    for (genvar v = 0; v < 4; v++) begin : g_rank
      for (genvar i = 0; i < FANIN; i++) begin : g_leaf
        if (v < 3) begin : g_bounded
          assign at_most[v][i] = request_valid[g][i] & (request_rank[g][i] <= 2'(v));
        end else begin : g_any
          assign at_most[v][i] = request_valid[g][i];
        end
      end
      assign present[v] = |at_most[v];
    end

    // Lowest rank present
    assign contender = at_most[0]
                     | (at_most[1] & {FANIN{!present[0]}})
                     | (at_most[2] & {FANIN{!present[1]}})
                     | (at_most[3] & {FANIN{!present[2]}});

    // Lowest leaf
    for (genvar i = 0; i < FANIN; i++) begin : g_pick
      if (i == 0) begin : g_first
        assign lower[i] = 1'b0;
      end else begin : g_later
        assign lower[i] = |contender[i-1:0];
      end
      assign winner[i] = contender[i] & !lower[i];
    end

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
    assign grant[g]       = winner;
  end

  // ==========================================================================
  // Write-back and pass-2 stream
  // ==========================================================================

  logic root_entry;

  assign root_entry = pass_active & root_valid & !root_word[WORD_BITS-1];

  // Pass 1 takes a root entry in every cycle
  assign out_valid = root_entry & pass_second;
  assign out_entry = root_word[ENTRY_BITS-1:0];
  assign out_last  = pass_taken == pass_count - COUNT_BITS'(1);
  assign root_pop  = root_entry & (!pass_second | out_ready);

  logic back_write;

  assign back_write = root_pop & !pass_second;

  // ==========================================================================
  // Channel registers and macros
  // ==========================================================================

  logic [3:0][ENTRY_BITS-1:0] read_word [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int GROUP = b / 2;

      logic                  take_fill;
      logic                  take_back;
      logic                  take_read;
      logic                  bank_enable;
      logic                  bank_write;
      logic [7:0]            bank_address;
      logic [ENTRY_BITS-1:0] bank_data;
      logic                  data_clk;

      assign take_fill = stage_valid & (stage_region == 2'(r)) & (stage_count > 3'(b));
      assign take_back = back_write & (pass_dest == 2'(r)) & (pass_taken[1:0] == 2'(b));
      assign take_read = grant_valid[GROUP] & (pass_source == 2'(r))
                       & (grant_bank[GROUP] == 1'(b % 2));

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_enable  <= 1'b0;
          bank_write   <= 1'b0;
          bank_address <= 8'd0;
        end else begin
          bank_enable <= take_fill | take_back | take_read;
          bank_write  <= take_fill | take_back;
          if (take_fill) begin
            bank_address <= stage_row;
          end else if (take_back) begin
            bank_address <= pass_taken[9:2];
          end else if (take_read) begin
            bank_address <= grant_row[GROUP];
          end
        end
      end

      ixm_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take_fill | take_back),
        .test_enable (test_en),
        .force_open  (rst),
        .gclk        (data_clk)
      );

      always_ff @(posedge data_clk) begin
        bank_data <= take_fill ? stage_group[b*ENTRY_BITS +: ENTRY_BITS] : root_word[ENTRY_BITS-1:0];
      end

      ixm_sram_256x128 u_sram (
        .clk         (clk),
        .test_enable (test_en),
        .force_open  (rst),
        .enable      (bank_enable),
        .write       (bank_write),
        .address     (bank_address),
        .write_data  (bank_data),
        .read_data   (read_word[r][b])
      );
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Grant, channel register, macro read: the word reaches its leaf slot two
  // cycles after the grant.
  logic [1:0]                issued_valid;
  logic [1:0][LEAF_BITS-1:0] issued_leaf;
  logic [1:0]                issued_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 2'b00;
      issued_leaf  <= '0;
      issued_bank  <= 2'b00;
      return_valid <= 2'b00;
      return_leaf  <= '0;
      return_bank  <= 2'b00;
    end else begin
      issued_valid <= grant_valid;
      issued_leaf  <= grant_leaf;
      issued_bank  <= grant_bank;
      return_valid <= issued_valid;
      return_leaf  <= issued_leaf;
      return_bank  <= issued_bank;
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      return_data[g] = '0;
      for (int r = 0; r < REGIONS; r++) begin
        if (pass_source == 2'(r)) begin
          return_data[g] = read_word[r][2*g + return_bank[g]];
        end
      end
    end
  end

endmodule
