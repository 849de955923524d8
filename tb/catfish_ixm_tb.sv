`timescale 1ns/1ps
// ============================================================================
// catfish_ixm_tb.sv   Self-checking top-level testbench for catfish_ixm
// ============================================================================

module catfish_ixm_tb;

  import ixm_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int FANIN        = MERGE_FANIN;
  localparam int FILTER_BEATS = FILTER_BLOCKS / 2;
  localparam int CASE_WORDS   = 1 << 16;

  // Entry beats of a pass 2 that follow its first segment, after every
  // leaf's first words have landed
  localparam int STEADY_ENTRIES = 4 * FANIN;

  localparam int OP_ROW   = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_FLUSH = 3;
  localparam int OP_GAP   = 4;
  localparam int OP_HOLD  = 5;
  localparam int OP_WATERMARK = 6;

  // Expected files only: a descriptor whose close flags 1 and 2 raced
  localparam logic [1:0] KIND_RACED = 2'd3;

  // Cycles without an index beat before a watermark hold starts, so that
  // every earlier run has left and the fill starts on three free regions
  localparam int WM_QUIET = 3 * RUN_ENTRIES + 500;

  localparam logic [2:0] REASON_FULL   = 3'b001;
  localparam logic [2:0] REASON_CONFIG = 3'b010;

  localparam logic [31:0] SLOT_FIELDS = 32'hFF1F_0307;
  localparam logic [31:0] IDLE_FIELDS = 32'h000F_FFFF;

  localparam int RESET_CLK_CYCLES  = 16;
  localparam int RESET_HCLK_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         test_mode;
  logic         row_valid;
  logic         row_ready;
  logic [255:0] row_data;
  logic         pri_valid;
  logic         pri_ready;
  logic [255:0] pri_data;
  logic         idx_valid;
  logic         idx_ready;
  logic [127:0] idx_data;
  logic [1:0]   idx_kind;
  logic         idx_last;
  logic [23:0]  wm_seq;
  logic         ahb_resetn;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         ahb_ready_low;

  assign ahb_ready = ahb_ready_low ? 1'b0 : ahb_readyout;

  catfish_ixm dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .pri_valid    (pri_valid),
    .pri_ready    (pri_ready),
    .pri_data     (pri_data),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .idx_kind     (idx_kind),
    .idx_last     (idx_last),
    .wm_seq       (wm_seq),
    .ahb_resetn   (ahb_resetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // Run options
  string        test_name;
  string        single_case;
  int           seed;
  int           lag;
  int           lag_percent;
  int           stall_limit;
  int           max_cycles;
  int           row_gap_percent;
  int           row_gap_max;
  int           pri_stall_percent;
  int           pri_stall_hold;
  int           idx_stall_percent;
  int           idx_stall_hold;
  real          clk_period;
  real          hclk_period;
  real          hclk_phase;

  // Timing
  event         clk_drive;
  event         hclk_drive;
  event         hclk_sample;
  int           cycle;
  int           hcycle;
  int           last_progress;
  logic [63:0]  random_state;
  int           error_count;
  int           error_limit;
  bit           trace;

  // Reset tracking
  bit           clk_armed;
  bit           hclk_armed;
  bit           rst_low_at_edge;
  int           reset_edges;
  int           release_edges;
  int           ahb_reset_edges;

  // Row source
  logic [288:0] source_queue[$];
  bit           source_busy;
  int           gap_left;
  int           rows_accepted;
  int           beats_accepted;

  // Samples taken just before each clk edge
  bit           take_row;
  bit           take_pri;
  bit           take_idx;
  logic [255:0] sample_row_data;
  logic [255:0] sample_pri_data;
  logic [127:0] sample_idx_data;
  logic [1:0]   sample_idx_kind;
  logic         sample_idx_last;
  bit           hold_pri;
  bit           hold_idx;
  logic [255:0] held_pri_data;
  logic [130:0] held_idx_beat;

  // Output backpressure
  bit           pri_hold;
  bit           wm_hold;
  int           pri_stall_left;
  int           idx_stall_left;

  // Watermark
  bit           seen_row;
  logic [23:0]  newest_seq;
  logic [23:0]  wm_floor;
  logic [23:0]  wm_value;
  bit           wm_valid;
  int           wm_hist_cycle[$];
  logic [23:0]  wm_hist_seq[$];

  // Case vectors
  logic [271:0] stim_mem [CASE_WORDS];
  logic [255:0] pri_mem  [CASE_WORDS];
  logic [131:0] idx_mem  [CASE_WORDS];
  string        case_name;
  string        cases_folder;
  bit           case_loaded;
  int           stim_count;
  int           pri_count;
  int           idx_count;
  int           pri_index;
  int           idx_index;
  bit           pri_exact;
  bit           idx_exact;
  int           run_offset;
  bit           abort_play;
  bit           player_running;
  int           raced_runs;
  int           raced_flags [4];

  // Pass-through expectation
  logic [255:0] pri_expect[$];

  // Index output, current run
  logic [127:0] run_entries[$];
  logic [127:0] run_filter[$];
  int           run_number;
  int           runs_out;
  longint       entries_out;
  int           last_idx_cycle;
  int           desc_cycles[$];
  int           desc_counts[$];
  int           desc_gaps[$];
  int           desc_idle[$];
  int           steady_cycle;
  int           first_entry_cycle;
  int           last_entry_cycle;

  // Pairing of row and old-version beats
  bit           pending_valid;
  logic [255:0] pending_row;
  int           errors_expected;

  // Register shadow and the configuration of the clk side
  logic [31:0]  shadow_slot [2];
  logic [31:0]  shadow_idle;
  bit           model_on;
  logic [31:0]  model_slot [2];
  bit           close_deferred;
  logic [2:0]   deferred_reason;
  logic [127:0] model_open[$];
  logic [127:0] pred_entries[$];
  int           pred_counts[$];
  logic [2:0]   pred_reasons[$];
  logic [23:0]  pred_oldest[$];
  logic [23:0]  pred_newest[$];
  logic [127:0] scratch[$];

  // Runs captured for the configuration timing test
  bit           capture_on;
  logic [127:0] capture_entries[$];
  int           capture_counts[$];
  logic [2:0]   capture_reasons[$];

  // Own traffic
  logic [23:0]  next_seq;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The fabric clock starts at a phase taken from the seed, so that each run
  // meets the crossings at another alignment.
  initial begin
    real scaled;
    hclk_period = 2.0;
    seed = 1;
    void'($value$plusargs("hperiod_ns=%f", hclk_period));
    void'($value$plusargs("seed=%d", seed));
    scaled = seed * 0.6180339887;
    hclk_phase = 0.137 + 1.61 * (scaled - $floor(scaled));
    hclk = 1'b0;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR clk cycle %0d, %0t: %s", cycle, $realtime, message);
  endfunction

  always @(posedge clk or posedge hclk)
    if (error_count >= error_limit) finish_bench();

  function automatic void note(input string message);
    $display("NOTE  clk cycle %0d: %s", cycle, message);
  endfunction

  // a is newer than b in serial-number order
  function automatic bit serial_newer(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = a - b;
    return distance != 24'd0 && distance < SEQ_HALF;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Key extraction and entries
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] column_key(logic [255:0] beat, logic [31:0] slot);
    int          offset;
    int          length;
    logic [63:0] value;
    logic [63:0] key;
    offset = int'(slot[20:16]);
    length = 1 << slot[9:8];
    value  = '0;
    key    = '0;
    for (int i = 0; i < length; i++) value[8*i +: 8] = beat[8*(offset+i) +: 8];
    case (slot[2:0])
      3'd0: key = value << (64 - 8*length);
      3'd1: key = (value ^ (64'd1 << (8*length - 1))) << (64 - 8*length);
      3'd2: key = {(value[31] ? ~value[31:0] : value[31:0] ^ 32'h8000_0000), 32'h0};
      3'd3: key = value[63] ? ~value : value ^ 64'h8000_0000_0000_0000;
      default: for (int i = 0; i < length; i++) key[63-8*i -: 8] = beat[8*(offset+i) +: 8];
    endcase
    return key;
  endfunction

  // Appends the entries of one row to scratch, in the order of the builder
  function automatic void row_entries(logic [255:0] row, logic [255:0] old, bit paired,
                                      logic [31:0] slot0, logic [31:0] slot1);
    logic [31:0] slots [2];
    logic [63:0] key_new;
    logic [63:0] key_old;
    slots[0] = slot0;
    slots[1] = slot1;
    for (int s = 0; s < 2; s++)
      if (slots[s][31])
        scratch.push_back({slots[s][30:24], column_key(row, slots[s]), row[55:24], row[23:0], 1'b0});
    if (paired)
      for (int s = 0; s < 2; s++) begin
        key_new = column_key(row, slots[s]);
        key_old = column_key(old, slots[s]);
        if (slots[s][31] && key_old != key_new)
          scratch.push_back({slots[s][30:24], key_old, old[55:24], row[23:0], 1'b1});
      end
  endfunction

  function automatic logic [21:0] entry_hash(logic [127:0] entry);
    logic [70:0] x;
    logic [21:0] hash;
    x = entry[127:57];
    for (int j = 0; j < HASH_BITS; j++) hash[j] = ^(x & HASH_MASK[j]);
    return hash;
  endfunction

  // ---------------------------------------------------------------------------
  // Internal run model for the bench's own traffic
  // ---------------------------------------------------------------------------

  function automatic void model_close(logic [2:0] reason);
    logic [23:0] base;
    logic [23:0] oldest;
    logic [23:0] newest;
    if (!model_on) return;
    if (pending_valid) begin
      close_deferred  = 1'b1;
      deferred_reason = reason;
      return;
    end
    if (model_open.size() == 0) return;
    base   = model_open[0][24:1];
    oldest = base;
    newest = base;
    foreach (model_open[i]) begin
      if (serial_newer(oldest, model_open[i][24:1])) oldest = model_open[i][24:1];
      if (serial_newer(model_open[i][24:1], newest)) newest = model_open[i][24:1];
    end
    pred_counts.push_back(model_open.size());
    pred_reasons.push_back(reason);
    pred_oldest.push_back(oldest);
    pred_newest.push_back(newest);
    foreach (model_open[i]) pred_entries.push_back(model_open[i]);
    model_open.delete();
  endfunction

  function automatic void model_row(logic [255:0] row, logic [255:0] old, bit paired);
    if (!model_on) return;
    scratch.delete();
    row_entries(row, old, paired, model_slot[0], model_slot[1]);
    foreach (scratch[i]) begin
      model_open.push_back(scratch[i]);
      if (model_open.size() == RUN_ENTRIES) model_close(REASON_FULL);
    end
  endfunction

  function automatic void model_config_word();
    model_close(REASON_CONFIG);
    if (!close_deferred) begin
      model_slot[0] = shadow_slot[0];
      model_slot[1] = shadow_slot[1];
    end
  endfunction

  function automatic void model_settled();
    if (!close_deferred) return;
    close_deferred = 1'b0;
    model_close(deferred_reason);
    model_slot[0] = shadow_slot[0];
    model_slot[1] = shadow_slot[1];
  endfunction

  function automatic void model_clear();
    model_open.delete();
    pred_entries.delete();
    pred_counts.delete();
    pred_reasons.delete();
    pred_oldest.delete();
    pred_newest.delete();
    close_deferred = 1'b0;
    model_slot[0]  = shadow_slot[0];
    model_slot[1]  = shadow_slot[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted row beats
  // ---------------------------------------------------------------------------

  function automatic void accept_beat(logic [255:0] beat);
    if (trace) $display("TRACE row %0d %h", cycle, beat);
    beats_accepted++;
    last_progress = cycle;

    // Pass-through and watermark
    if (!beat[HDR_IS_OLD]) begin
      rows_accepted++;
      pri_expect.push_back(beat);
      if (!seen_row) begin
        seen_row   = 1'b1;
        newest_seq = beat[23:0];
        wm_floor   = beat[23:0] - 24'd1;
      end else if (serial_newer(beat[23:0], newest_seq)) begin
        newest_seq = beat[23:0];
      end
      wm_hist_cycle.push_back(cycle);
      wm_hist_seq.push_back(newest_seq);
    end

    // Pairing
    if (beat[HDR_IS_OLD]) begin
      if (pending_valid) begin
        pending_valid = 1'b0;
        model_row(pending_row, beat, 1'b1);
        model_settled();
      end else begin
        errors_expected++;
      end
    end else begin
      if (pending_valid) begin
        pending_valid = 1'b0;
        errors_expected++;
        model_row(pending_row, '0, 1'b0);
        model_settled();
      end
      if (beat[HDR_OLD_FOLLOWS]) begin
        pending_valid = 1'b1;
        pending_row   = beat;
      end else begin
        model_row(beat, '0, 1'b0);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pass-through check
  // ---------------------------------------------------------------------------

  function automatic void pri_beat(logic [255:0] data);
    logic [255:0] expected;
    last_progress = cycle;
    if (pri_expect.size() == 0) begin
      fail($sformatf("pri beat with no accepted row outstanding: got %h", data));
    end else begin
      expected = pri_expect.pop_front();
      if (data !== expected)
        fail($sformatf("pri beat differs from the accepted row: expected %h, got %h", expected, data));
    end
    if (pri_exact) begin
      if (pri_index >= pri_count)
        fail($sformatf("pri beat %0d of case %s is beyond its %0d beats: got %h", pri_index, case_name, pri_count, data));
      else if (data !== pri_mem[1 + pri_index])
        fail($sformatf("pri beat %0d of case %s: expected %h, got %h", pri_index, case_name, pri_mem[1 + pri_index], data));
      pri_index++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Index output checks
  // ---------------------------------------------------------------------------

  // Entries, filter and descriptor of every run, from the specification alone
  function automatic void check_run(logic [127:0] descriptor);
    int           n;
    logic [23:0]  oldest;
    logic [23:0]  newest;
    logic [2:0]   reason;
    logic [23:0]  rel;
    logic [23:0]  previous_rel;
    logic [23:0]  max_rel;
    bit           found_oldest;
    logic [63:0]  blocks [FILTER_BLOCKS];
    logic [21:0]  hash;
    int           block;
    logic [127:0] expected_beat;
    logic [127:0] got_sorted[$];
    logic [127:0] want_sorted[$];
    int           want_count;

    n      = run_entries.size();
    oldest = descriptor[92:69];
    newest = descriptor[68:45];
    reason = descriptor[2:0];

    // Descriptor fields
    if (descriptor[127:112] != 16'(run_number))
      fail($sformatf("descriptor run number %0d, expected %0d", descriptor[127:112], run_number));
    if (int'(descriptor[111:101]) != n)
      fail($sformatf("run %0d: descriptor count %0d, but %0d entries left", run_number, descriptor[111:101], n));
    if (n == 0) fail($sformatf("run %0d has no entries", run_number));
    if (n > RUN_ENTRIES) fail($sformatf("run %0d has %0d entries, over %0d", run_number, n, RUN_ENTRIES));
    if (int'(descriptor[100:93]) != FILTER_BLOCKS)
      fail($sformatf("run %0d: descriptor gives %0d filter blocks, expected %0d", run_number, descriptor[100:93], FILTER_BLOCKS));
    if (int'(descriptor[44:40]) != FANIN)
      fail($sformatf("run %0d: descriptor gives fan-in %0d, expected %0d", run_number, descriptor[44:40], FANIN));
    if (descriptor[39:3] != '0) fail($sformatf("run %0d: descriptor bits 39:3 not zero: %h", run_number, descriptor));
    if (reason == 3'b000) fail($sformatf("run %0d: descriptor gives no close reason", run_number));
    if (reason[0] && n != RUN_ENTRIES)
      fail($sformatf("run %0d: closed as full with %0d entries", run_number, n));
    if (reason[0] && reason[2:1] != 2'b00)
      fail($sformatf("run %0d: full close with other flags %b", run_number, reason));
    if (run_filter.size() != FILTER_BEATS)
      fail($sformatf("run %0d: %0d filter beats, expected %0d", run_number, run_filter.size(), FILTER_BEATS));

    // Order and sequence window
    found_oldest = 1'b0;
    max_rel      = '0;
    previous_rel = '0;
    foreach (run_entries[i]) begin
      rel = run_entries[i][24:1] - oldest;
      if (rel >= SEQ_HALF)
        fail($sformatf("run %0d entry %0d: sequence %h is older than the descriptor's oldest %h", run_number, i, run_entries[i][24:1], oldest));
      if (rel == 0) found_oldest = 1'b1;
      if (rel > max_rel) max_rel = rel;
      if (i > 0) begin
        if (run_entries[i][127:25] < run_entries[i-1][127:25] ||
            (run_entries[i][127:25] == run_entries[i-1][127:25] && rel > previous_rel))
          fail($sformatf("run %0d entries %0d and %0d out of order: %h then %h", run_number, i-1, i, run_entries[i-1], run_entries[i]));
      end
      previous_rel = rel;
    end
    if (n > 0 && !found_oldest) fail($sformatf("run %0d: no entry has the descriptor's oldest sequence %h", run_number, oldest));
    if (n > 0 && max_rel != newest - oldest)
      fail($sformatf("run %0d: descriptor's newest %h is not the newest entry's sequence %h", run_number, newest, oldest + max_rel));

    // Filter
    for (int b = 0; b < FILTER_BLOCKS; b++) blocks[b] = '0;
    foreach (run_entries[i]) begin
      hash  = entry_hash(run_entries[i]);
      block = int'(hash[6:0]) % FILTER_BLOCKS;
      blocks[block][(int'(hash[11:7]) * 21) >> 5] = 1'b1;
      blocks[block][21 + ((int'(hash[16:12]) * 21) >> 5)] = 1'b1;
      blocks[block][42 + ((int'(hash[21:17]) * 22) >> 5)] = 1'b1;
    end
    foreach (run_filter[k]) begin
      if (k < FILTER_BEATS) begin
        expected_beat = {blocks[2*k+1], blocks[2*k]};
        if (run_filter[k] !== expected_beat)
          fail($sformatf("run %0d filter beat %0d: expected %h, got %h", run_number, k, expected_beat, run_filter[k]));
      end
    end

    // Against the bench's own model
    if (model_on) begin
      if (pred_counts.size() == 0) begin
        fail($sformatf("run %0d with %0d entries left, but the bench expects no run", run_number, n));
      end else begin
        want_count = pred_counts.pop_front();
        if (want_count != n)
          fail($sformatf("run %0d: %0d entries, expected %0d", run_number, n, want_count));
        if (pred_reasons[0] != reason)
          fail($sformatf("run %0d: close reason %b, expected %b", run_number, reason, pred_reasons[0]));
        if (pred_oldest[0] != oldest || pred_newest[0] != newest)
          fail($sformatf("run %0d: oldest %h newest %h, expected %h %h", run_number, oldest, newest, pred_oldest[0], pred_newest[0]));
        void'(pred_reasons.pop_front());
        void'(pred_oldest.pop_front());
        void'(pred_newest.pop_front());
        for (int i = 0; i < want_count && pred_entries.size() > 0; i++) want_sorted.push_back(pred_entries.pop_front());
        foreach (run_entries[i]) got_sorted.push_back(run_entries[i]);
        want_sorted.sort();
        got_sorted.sort();
        for (int i = 0; i < want_sorted.size() && i < got_sorted.size(); i++)
          if (want_sorted[i] !== got_sorted[i]) begin
            fail($sformatf("run %0d: entry sets differ at sorted position %0d: expected %h, got %h", run_number, i, want_sorted[i], got_sorted[i]));
            break;
          end
      end
    end

    // Capture for the configuration timing test
    if (capture_on) begin
      foreach (run_entries[i]) capture_entries.push_back(run_entries[i]);
      capture_counts.push_back(n);
      capture_reasons.push_back(reason);
    end

    desc_cycles.push_back(cycle);
    desc_counts.push_back(n);
    desc_gaps.push_back(n > STEADY_ENTRIES ? last_entry_cycle - steady_cycle + 1 - (n - STEADY_ENTRIES) : 0);
    desc_idle.push_back(n > 0 ? last_entry_cycle - first_entry_cycle + 1 - n : 0);
    run_number++;
    runs_out++;
    run_entries.delete();
    run_filter.delete();
  endfunction

  function automatic void idx_beat(logic [127:0] data, logic [1:0] kind, logic last);
    logic [131:0] word;
    logic [127:0] expected_data;
    logic [1:0]   expected_kind;
    if (trace) $display("TRACE idx %0d %b %0d %h", cycle, last, kind, data);
    last_progress  = cycle;
    last_idx_cycle = cycle;

    // Exact check against the case
    if (idx_exact) begin
      if (idx_index >= idx_count) begin
        fail($sformatf("idx beat %0d of case %s is beyond its %0d beats: got last %b kind %0d data %h",
                       idx_index, case_name, idx_count, last, kind, data));
      end else begin
        word          = idx_mem[1 + idx_index];
        expected_data = word[127:0];
        expected_kind = word[129:128];
        if (expected_kind == KIND_DESCRIPTOR || expected_kind == KIND_RACED)
          expected_data[127:112] = expected_data[127:112] + 16'(run_offset);

        // A raced descriptor may carry flag 1, flag 2 or both
        if (expected_kind == KIND_RACED) begin
          expected_kind = KIND_DESCRIPTOR;
          raced_runs++;
          if (kind === KIND_DESCRIPTOR && data[2:1] !== 2'b00 && !$isunknown(data[2:1])) begin
            raced_flags[data[2:1]]++;
            expected_data[2:1] = data[2:1];
          end
        end
        if (last !== word[130] || kind !== expected_kind || data !== expected_data)
          fail($sformatf("idx beat %0d of case %s: expected last %b kind %0d data %h, got last %b kind %0d data %h",
                         idx_index, case_name, word[130], word[129:128], word[127:0], last, kind, data));
      end
      idx_index++;
    end

    // Structure
    case (kind)
      KIND_ENTRY: begin
        if (last !== 1'b0) fail("idx_last set on an entry beat");
        if (run_filter.size() != 0) fail($sformatf("run %0d: entry beat after its filter beats", run_number));
        if (run_entries.size() == 0) first_entry_cycle = cycle;
        if (run_entries.size() == STEADY_ENTRIES) steady_cycle = cycle;
        last_entry_cycle = cycle;
        run_entries.push_back(data);
        entries_out++;
      end
      KIND_FILTER: begin
        if (last !== 1'b0) fail("idx_last set on a filter beat");
        run_filter.push_back(data);
      end
      KIND_DESCRIPTOR: begin
        if (last !== 1'b1) fail("idx_last clear on a descriptor beat");
        check_run(data);
      end
      default: fail($sformatf("idx_kind %0d is not a beat kind", kind));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Bookkeeping at resets
  // ---------------------------------------------------------------------------

  function automatic void clk_reset_taken();
    pri_expect.delete();
    run_entries.delete();
    run_filter.delete();
    run_number      = 0;
    runs_out        = 0;
    entries_out     = 0;
    errors_expected = 0;
    pending_valid   = 1'b0;
    pri_exact       = 1'b0;
    idx_exact       = 1'b0;
    hold_pri        = 1'b0;
    hold_idx        = 1'b0;
    model_clear();
  endfunction

  function automatic void ahb_reset_taken();
    shadow_slot[0] = '0;
    shadow_slot[1] = '0;
    shadow_idle    = '0;
    model_config_word();
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain: commit at the edge, drive a quarter period later, sample a
  // quarter period before the next edge
  // ---------------------------------------------------------------------------

  function automatic void clk_edge();
    cycle++;

    if (take_row) begin
      source_busy = 1'b0;
      accept_beat(sample_row_data);
    end
    if (take_pri) pri_beat(sample_pri_data);
    if (take_idx) idx_beat(sample_idx_data, sample_idx_kind, sample_idx_last);

    if (rst_n === 1'b0) begin
      if (!rst_low_at_edge) clk_reset_taken();
      rst_low_at_edge = 1'b1;
      reset_edges++;
      release_edges = 0;
    end else begin
      rst_low_at_edge = 1'b0;
      reset_edges = 0;
      release_edges++;
    end

    if (cycle >= max_cycles) begin
      fail($sformatf("run reached its limit of %0d clk cycles", max_cycles));
      error_count = error_limit;
    end
    if (clk_armed && cycle - last_progress > stall_limit) begin
      fail($sformatf("hang: no transfer on row_*, pri_*, idx_* or the register bus for %0d clk cycles", stall_limit));
      note($sformatf("waiting with %0d beats queued (offered %b, row_ready %b), %0d rows not yet on pri, %0d entries and %0d filter beats of an unfinished run, %0d expected runs, %0d captured entries",
                     source_queue.size(), source_busy, row_ready, pri_expect.size(), run_entries.size(), run_filter.size(),
                     pred_counts.size(), capture_entries.size()));
      error_count = error_limit;
    end
  endfunction

  function automatic void clk_drive_inputs();
    logic [288:0] item;

    // Row source
    if (!source_busy) begin
      row_valid = 1'b0;
      row_data  = random256();
      if (gap_left > 0) begin
        gap_left--;
        last_progress = cycle;
      end else if (source_queue.size() > 0) begin
        item = source_queue[0];
        if (item[288]) begin
          void'(source_queue.pop_front());
          gap_left = int'(item[287:256]) - 1;
          last_progress = cycle;
        end else if (row_gap_percent > 0 && shadow_idle[19:0] == 0 && random_percent(row_gap_percent)) begin
          // No own gaps while the idle close is on, so that they cannot close a run
          gap_left = random_range(1, row_gap_max) - 1;
        end else begin
          void'(source_queue.pop_front());
          row_valid   = 1'b1;
          row_data    = item[255:0];
          source_busy = 1'b1;
        end
      end
    end

    // Output backpressure
    pri_ready = 1'b1;
    if (pri_hold) begin
      pri_ready = 1'b0;
    end else if (pri_stall_left > 0) begin
      pri_stall_left--;
      pri_ready = 1'b0;
    end else if (pri_stall_percent > 0 && random_percent(pri_stall_percent)) begin
      pri_stall_left = random_range(1, pri_stall_hold) - 1;
      pri_ready      = 1'b0;
    end
    idx_ready = 1'b1;
    if (idx_stall_left > 0) begin
      idx_stall_left--;
      idx_ready = 1'b0;
    end else if (idx_stall_percent > 0 && random_percent(idx_stall_percent)) begin
      idx_stall_left = random_range(1, idx_stall_hold) - 1;
      idx_ready      = 1'b0;
    end

    // Watermark
    while (!wm_hold && wm_hist_cycle.size() > 0 && wm_hist_cycle[0] + lag <= cycle) begin
      void'(wm_hist_cycle.pop_front());
      wm_value = wm_hist_seq.pop_front();
      wm_valid = 1'b1;
    end
    wm_seq = wm_valid ? wm_value : (seen_row ? wm_floor : 24'd0);
  endfunction

  function automatic void clk_sample_outputs();
    bit in_reset;
    in_reset = (rst_n === 1'b0);

    if (clk_armed) begin
      if (in_reset && row_ready !== 1'b0)
        fail($sformatf("row_ready is not low while rst_n is asserted (%0d clk edges after it fell)", reset_edges));
      if (in_reset && pri_valid !== 1'b0)
        fail($sformatf("pri_valid is not low while rst_n is asserted (%0d clk edges after it fell)", reset_edges));
      if (in_reset && idx_valid !== 1'b0)
        fail($sformatf("idx_valid is not low while rst_n is asserted (%0d clk edges after it fell)", reset_edges));
      if (!in_reset && release_edges < 3 && row_ready !== 1'b0) fail("row_ready rose within three clk edges of the release of rst_n");
      if (!in_reset && ($isunknown(row_ready) || $isunknown(pri_valid) || $isunknown(idx_valid)))
        fail("row_ready, pri_valid or idx_valid is unknown after reset");

      // Held outputs
      if (hold_pri && !in_reset && (pri_valid !== 1'b1 || pri_data !== held_pri_data))
        fail($sformatf("pri_valid or pri_data changed before the beat was taken: held %h, now valid %b data %h", held_pri_data, pri_valid, pri_data));
      if (hold_idx && !in_reset && (idx_valid !== 1'b1 || {idx_last, idx_kind, idx_data} !== held_idx_beat))
        fail($sformatf("idx beat changed before it was taken: held %h, now valid %b beat %h", held_idx_beat, idx_valid, {idx_last, idx_kind, idx_data}));
    end

    take_row = clk_armed && row_valid === 1'b1 && row_ready === 1'b1;
    take_pri = clk_armed && pri_valid === 1'b1 && pri_ready === 1'b1;
    take_idx = clk_armed && idx_valid === 1'b1 && idx_ready === 1'b1;
    sample_row_data = row_data;
    sample_pri_data = pri_data;
    sample_idx_data = idx_data;
    sample_idx_kind = idx_kind;
    sample_idx_last = idx_last;

    hold_pri      = clk_armed && !in_reset && pri_valid === 1'b1 && pri_ready !== 1'b1;
    hold_idx      = clk_armed && !in_reset && idx_valid === 1'b1 && idx_ready !== 1'b1;
    held_pri_data = pri_data;
    held_idx_beat = {idx_last, idx_kind, idx_data};
  endfunction

  always begin
    @(posedge clk);
    clk_edge();
    #(clk_period * 0.25);
    clk_drive_inputs();
    -> clk_drive;
    #(clk_period * 0.5);
    clk_sample_outputs();
  end

  // ---------------------------------------------------------------------------
  // hclk domain and the register bus
  // ---------------------------------------------------------------------------

  always begin
    @(posedge hclk);
    hcycle++;
    if (ahb_resetn === 1'b0) ahb_reset_edges++;
    else ahb_reset_edges = 0;
    #(hclk_period * 0.25);
    -> hclk_drive;
    #(hclk_period * 0.5);
    if (hclk_armed && ahb_resetn === 1'b0 && ahb_reset_edges >= 1 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("ahb_readyout %b ahb_resp %b while ahb_resetn is asserted, expected 1 and 0", ahb_readyout, ahb_resp));
    if (hclk_armed && ahb_resetn === 1'b1 && ($isunknown(ahb_readyout) || $isunknown(ahb_resp)))
      fail("ahb_readyout or ahb_resp is unknown after reset");
    -> hclk_sample;
  end

  // One transfer, address phase then data phase. With aligned set, the caller
  // is already at an hclk drive point and the address phase starts at once.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned,
                              output logic [31:0] rdata, output bit error);
    int waits;
    if (!aligned) @(hclk_drive);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = addr;
    ahb_size  = size;
    ahb_wdata = random32();
    @(hclk_sample);
    if (ahb_readyout !== 1'b1) fail($sformatf("ahb_readyout low at the address phase of a transfer to %h", addr));

    @(hclk_drive);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr  = 12'(random32());
    ahb_wdata = wdata;
    @(hclk_sample);
    if (write && size == 3'b010 && (addr == REG_SLOT0 || addr == REG_SLOT1)) begin
      if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b0)
        fail($sformatf("slot write to %h without its wait state: readyout %b resp %b", addr, ahb_readyout, ahb_resp));
      @(hclk_drive);
      ahb_wdata = random32();
      @(hclk_sample);
    end
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 16) begin
      if (ahb_resp !== 1'b1) fail($sformatf("wait state without ERROR on a transfer to %h", addr));
      waits++;
      @(hclk_drive);
      @(hclk_sample);
    end
    error = ahb_resp;
    rdata = ahb_rdata;
    if (error && waits != 1) fail($sformatf("ERROR response to %h without exactly one first cycle (readyout 0, resp 1)", addr));
    if (!error && waits != 0) fail($sformatf("OKAY response to %h after %0d wait states", addr, waits));
    if (!error && !write && $isunknown(rdata)) fail($sformatf("read of %h returned unknown bits %h", addr, rdata));
    last_progress = cycle;
  endtask

  function automatic bit predict_error(logic [11:0] addr, logic [31:0] data, logic [2:0] size, bit write);
    logic [31:0] other;
    int          length;
    if (size != 3'b010 || addr[1:0] != 2'b00) return 1'b1;
    if (!write || (addr != REG_SLOT0 && addr != REG_SLOT1)) return 1'b0;
    other  = (addr == REG_SLOT0) ? shadow_slot[1] : shadow_slot[0];
    length = 1 << data[9:8];
    if (int'(data[20:16]) + length > 32) return 1'b1;
    if (data[2:0] > 3'd4) return 1'b1;
    if (data[2:0] == 3'd2 && length != 4) return 1'b1;
    if (data[2:0] == 3'd3 && length != 8) return 1'b1;
    if (data[31] && other[31] && data[30:24] == other[30:24]) return 1'b1;
    return 1'b0;
  endfunction

  // Shadow update of an accepted write; true when it sends a configuration word
  function automatic bit apply_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_SLOT0: shadow_slot[0] = data & SLOT_FIELDS;
      REG_SLOT1: shadow_slot[1] = data & SLOT_FIELDS;
      REG_IDLE:  shadow_idle    = data & IDLE_FIELDS;
      REG_CTRL:  if (!data[0]) return 1'b0;
      default:   return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register bus process: transfers and ahb resets, served in order
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        reset;
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [7:0]  cycles;
  } bus_request_t;

  bus_request_t bus_queue[$];
  int           bus_issued;
  int           bus_done;
  logic [31:0]  bus_rdata;

  function automatic int bus_submit(bit reset, bit write, logic [11:0] addr, logic [31:0] data,
                                    logic [2:0] size, int cycles);
    bus_request_t request;
    request.reset  = reset;
    request.write  = write;
    request.addr   = addr;
    request.data   = data;
    request.size   = size;
    request.cycles = 8'(cycles);
    bus_queue.push_back(request);
    bus_issued++;
    return bus_issued;
  endfunction

  task automatic bus_wait(int ticket);
    while (bus_done < ticket) @(posedge hclk);
  endtask

  // A request found waiting at an hclk drive point starts there, so a
  // transfer queued behind a reset starts in the first cycle after it.
  initial begin : bus
    bus_request_t request;
    bit           aligned;
    logic [31:0]  rdata;
    bit           error;
    bit           expect_error;
    bus_issued = 0;
    bus_done   = 0;
    aligned    = 1'b0;
    forever begin
      if (bus_queue.size() == 0) begin
        @(hclk_drive);
        aligned = 1'b1;
      end else begin
        request = bus_queue.pop_front();
        if (request.reset) begin
          if (!aligned) @(hclk_drive);
          ahb_resetn = 1'b0;
          ahb_sel    = 1'b0;
          ahb_trans  = 2'b00;
          ahb_reset_taken();
          repeat (int'(request.cycles)) @(hclk_drive);
          ahb_resetn = 1'b1;
          aligned    = 1'b1;
        end else begin
          expect_error = predict_error(request.addr, request.data, request.size, request.write);
          ahb_transfer(request.write, request.addr, request.data, request.size, aligned, rdata, error);
          aligned = 1'b0;
          if (error != expect_error)
            fail($sformatf("%s of %h (data %h, size %0d): %s response, expected %s", request.write ? "write" : "read",
                           request.addr, request.data, request.size, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
          if (request.write && !error && !expect_error)
            if (apply_write(request.addr, request.data)) model_config_word();
          bus_rdata = rdata;
        end
        bus_done++;
      end
    end
  end

  task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input logic [2:0] size, output logic [31:0] rdata);
    bus_wait(bus_submit(1'b0, write, addr, data, size, 0));
    rdata = bus_rdata;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    bus_wait(bus_submit(1'b0, 1'b1, addr, data, 3'b010, 0));
  endtask

  task automatic register_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] fields);
    bus_wait(bus_submit(1'b0, 1'b0, addr, '0, 3'b010, 0));
    if ((bus_rdata & fields) !== (expected & fields))
      fail($sformatf("register %h reads %h, expected %h (fields %h)", addr, bus_rdata, expected, fields));
  endtask

  task automatic check_registers();
    register_expect(REG_ID, ID_VALUE, '1);
    register_expect(REG_CTRL, '0, 32'h1);
    register_expect(REG_IDLE, shadow_idle, IDLE_FIELDS);
    register_expect(REG_SLOT0, shadow_slot[0], SLOT_FIELDS);
    register_expect(REG_SLOT1, shadow_slot[1], SLOT_FIELDS);
  endtask

  // Status words cross with a lag of at most 32 clk cycles. Each counter is
  // read twice in a row: a read in the cycle that a status word arrives
  // returns the arriving word, and only the other read shows the held copy.
  task automatic check_counters();
    int errors_saturated;
    wait_clk(100);
    errors_saturated = errors_expected > 65535 ? 65535 : errors_expected;
    register_expect(REG_RUNS, 32'(runs_out), 32'h0000_FFFF);
    register_expect(REG_RUNS, 32'(runs_out), 32'h0000_FFFF);
    register_expect(REG_ERRORS, 32'(errors_saturated), 32'h0000_FFFF);
    register_expect(REG_ERRORS, 32'(errors_saturated), 32'h0000_FFFF);
    register_expect(REG_ENTRIES, 32'(entries_out), '1);
    register_expect(REG_ENTRIES, 32'(entries_out), '1);
    register_expect(REG_STATUS, 32'h4, 32'h7);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic source_clear();
    source_queue.delete();
    source_busy = 1'b0;
    gap_left    = 0;
    row_valid   = 1'b0;
  endtask

  // Returns at the clk drive point where rst_n rises
  task automatic clk_reset(int cycles);
    @(clk_drive);
    rst_n = 1'b0;
    repeat (cycles) @(clk_drive);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    bus_wait(bus_submit(1'b1, 1'b0, '0, '0, 3'b010, cycles));
  endtask

  task automatic reset_both();
    abort_play = 1'b1;
    while (player_running) @(posedge clk);
    abort_play = 1'b0;
    pri_hold   = 1'b0;
    wm_hold    = 1'b0;
    fork
      begin
        clk_reset(RESET_CLK_CYCLES);
        source_clear();
      end
      ahb_reset(RESET_HCLK_CYCLES);
    join
  endtask

  // ---------------------------------------------------------------------------
  // Source and case player
  // ---------------------------------------------------------------------------

  function automatic void source_push_beat(logic [255:0] beat);
    source_queue.push_back({1'b0, 32'd0, beat});
  endfunction

  function automatic void source_push_gap(int cycles);
    if (cycles > 0) source_queue.push_back({1'b1, 32'(cycles), 256'd0});
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_busy && gap_left == 0;
  endfunction

  task automatic wait_source_idle();
    while (!source_idle() && !abort_play) @(posedge clk);
  endtask

  // A configuration write lands between rows: every earlier row is taken
  // first, and the next row waits 64 clk cycles after the write
  task automatic config_write(input logic [11:0] addr, input logic [31:0] data);
    wait_source_idle();
    if (abort_play) return;
    register_write(addr, data);
    wait_clk(64);
  endtask

  // A hold starts on an empty pass-through, so that the case knows which of
  // its rows wait in the row input's skid buffer
  task automatic primary_hold(input bit on);
    wait_source_idle();
    if (on)
      while (pri_expect.size() != 0 && !abort_play) @(posedge clk);
    if (abort_play) return;
    pri_hold = on;
  endtask

  // A watermark hold starts once the watermark covers every accepted row and
  // the index output has been quiet long enough for every run to leave
  task automatic watermark_hold(input bit on);
    int caught;
    wait_source_idle();
    if (on) begin
      while ((wm_hist_cycle.size() != 0 || pri_expect.size() != 0) && !abort_play) @(posedge clk);
      caught = cycle;
      while ((cycle - caught < WM_QUIET || cycle - last_idx_cycle < WM_QUIET) && !abort_play) begin
        last_progress = cycle;
        @(posedge clk);
      end
    end
    if (abort_play) return;
    wm_hold = on;
  endtask

  function automatic bit read_vectors(string path, int which);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing vector file %s", path));
      return 1'b0;
    end
    $fclose(fd);
    case (which)
      0: begin
        foreach (stim_mem[i]) stim_mem[i] = '1;
        $readmemh(path, stim_mem);
      end
      1: begin
        foreach (pri_mem[i]) pri_mem[i] = '1;
        $readmemh(path, pri_mem);
      end
      default: begin
        foreach (idx_mem[i]) idx_mem[i] = '1;
        $readmemh(path, idx_mem);
      end
    endcase
    return 1'b1;
  endfunction

  // Word 0 holds the record count. Unread words keep the all-ones fill, which
  // no valid record can hold (op 0xFFFF, IS_OLD on a passed row, bit 131 of an
  // index word).
  function automatic int vector_count(string path, logic [271:0] count_word);
    if ($isunknown(count_word) || count_word == '1 || count_word >= 272'(CASE_WORDS)) begin
      fail($sformatf("vector file %s has no usable record count", path));
      return -1;
    end
    return int'(count_word);
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    ok          = 1'b0;
    case_loaded = 1'b0;
    case_name   = name;
    folder      = $sformatf("%s/%s_f%02d", cases_folder, name, FANIN);
    if (!read_vectors({folder, "/stim.hex"}, 0)) return;
    if (!read_vectors({folder, "/pri.hex"}, 1)) return;
    if (!read_vectors({folder, "/idx.hex"}, 2)) return;
    stim_count = vector_count({folder, "/stim.hex"}, stim_mem[0]);
    pri_count  = vector_count({folder, "/pri.hex"}, 272'(pri_mem[0]));
    idx_count  = vector_count({folder, "/idx.hex"}, 272'(idx_mem[0]));
    if (stim_count < 0 || pri_count < 0 || idx_count < 0) return;
    for (int i = 1; i <= stim_count; i++)
      if ($isunknown(stim_mem[i]) || stim_mem[i][271:256] == 16'hFFFF) begin
        fail($sformatf("%s/stim.hex: record %0d of %0d is missing or unreadable", folder, i, stim_count));
        return;
      end
    for (int i = 1; i <= pri_count; i++)
      if ($isunknown(pri_mem[i]) || pri_mem[i] == '1) begin
        fail($sformatf("%s/pri.hex: record %0d of %0d is missing or unreadable", folder, i, pri_count));
        return;
      end
    for (int i = 1; i <= idx_count; i++)
      if ($isunknown(idx_mem[i]) || idx_mem[i][131]) begin
        fail($sformatf("%s/idx.hex: record %0d of %0d is missing or unreadable", folder, i, idx_count));
        return;
      end
    note($sformatf("case %s: %0d stimulus records, %0d pri beats, %0d idx beats", folder, stim_count, pri_count, idx_count));
    case_loaded = 1'b1;
    ok          = 1'b1;
  endtask

  function automatic void begin_exact();
    pri_index  = 0;
    idx_index  = 0;
    pri_exact  = 1'b1;
    idx_exact  = 1'b1;
    run_offset = run_number;
    raced_runs = 0;
    foreach (raced_flags[i]) raced_flags[i] = 0;
  endfunction

  task automatic play_ops(int first, int last);
    logic [271:0] word;
    player_running = 1'b1;
    for (int i = first; i <= last && !abort_play; i++) begin
      word = stim_mem[i];
      case (int'(word[271:256]))
        OP_ROW:   source_push_beat(word[255:0]);
        OP_GAP:   source_push_gap(int'(word[31:0]));
        OP_WRITE: config_write(word[43:32], word[31:0]);
        OP_FLUSH: config_write(REG_CTRL, 32'h1);
        OP_HOLD:  primary_hold(word[0]);
        OP_WATERMARK: watermark_hold(word[0]);
        default:  fail($sformatf("case %s: stimulus record %0d has unknown op %h", case_name, i, word[271:256]));
      endcase
    end
    player_running = 1'b0;
  endtask

  task automatic start_player(int first, int last);
    player_running = 1'b1;
    fork
      play_ops(first, last);
    join_none
  endtask

  task automatic wait_case_done();
    while (player_running || !source_idle() || pri_index < pri_count || idx_index < idx_count) @(posedge clk);
    wait_clk(300);
    pri_exact = 1'b0;
    idx_exact = 1'b0;
  endtask

  // Each raced pair must have met in one cycle at least once, which only
  // the joined flags show
  function automatic void check_races();
    if (raced_runs == 0) return;
    note($sformatf("case %s: %0d raced closes, %0d with flag 1, %0d with flag 2, %0d with both",
                   case_name, raced_runs, raced_flags[1], raced_flags[2], raced_flags[3]));
    if (raced_flags[3] == 0)
      fail($sformatf("case %s: no configuration word and idle close met in one cycle in %0d tries", case_name, raced_runs));
  endfunction

  // Runs one case from both resets, checked exactly
  task automatic run_case(input string name);
    bit ok;
    reset_both();
    load_case(name, ok);
    if (!ok) return;
    note($sformatf("case %s starts", name));
    begin_exact();
    play_ops(1, stim_count);
    wait_case_done();
    check_counters();
    check_registers();
    note($sformatf("case %s done: %0d runs, %0d entries", name, runs_out, entries_out));
    check_races();
  endtask

  task automatic wait_quiet(int quiet_cycles);
    while (player_running || !source_idle() || pri_expect.size() != 0 || run_entries.size() != 0 ||
           run_filter.size() != 0 || (model_on && pred_counts.size() != 0) || cycle - last_idx_cycle < quiet_cycles)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Own traffic
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] make_row(bit flagged);
    logic [255:0] beat;
    beat          = random256();
    beat[23:0]    = next_seq;
    beat[56]      = flagged;
    beat[57]      = 1'b0;
    next_seq      = next_seq + 24'(random_range(1, 3));
    return beat;
  endfunction

  // The old version either changes every column or none of them
  function automatic logic [255:0] make_old(logic [255:0] row, bit changed);
    logic [255:0] beat;
    beat           = row;
    if (changed) beat[255:64] = ~row[255:64];
    beat[23:0]     = 24'(random32());
    beat[55:24]    = random32();
    beat[56]       = 1'b0;
    beat[57]       = 1'b1;
    return beat;
  endfunction

  function automatic void own_rows(int rows, int flagged_percent);
    logic [255:0] row;
    bit           flagged;
    for (int i = 0; i < rows; i++) begin
      flagged = random_percent(flagged_percent);
      row     = make_row(flagged);
      source_push_beat(row);
      if (flagged) source_push_beat(make_old(row, random_percent(70)));
    end
  endfunction

  task automatic flush_and_check();
    config_write(REG_CTRL, 32'h1);
    wait_quiet(200);
  endtask

  function automatic logic [31:0] slot_word(int index_id, int offset, int length_code, int column_type);
    return {1'b1, 7'(index_id), 3'b000, 5'(offset), 6'b000000, 2'(length_code), 5'b00000, 3'(column_type)};
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload(bit judge_rate);
    int last_full;
    longint entries;
    longint cycles;
    longint rate;
    desc_cycles.delete();
    desc_counts.delete();
    run_case("workload");
    if (!case_loaded) return;

    last_full = -1;
    foreach (desc_counts[r]) if (desc_counts[r] == RUN_ENTRIES) last_full = r;
    if (last_full < 1) begin
      fail($sformatf("workload left %0d runs, too few full runs to measure the rate", desc_counts.size()));
      return;
    end
    entries = 0;
    for (int r = 1; r <= last_full; r++) entries += desc_counts[r];
    cycles = desc_cycles[last_full] - desc_cycles[0];
    rate   = entries * 1000 / cycles;
    note($sformatf("rate over runs 1 to %0d: %0d entries in %0d clk cycles, watermark lag %0d", last_full, entries, cycles, lag));
    for (int r = 1; r <= last_full; r++)
      note($sformatf("run %0d: descriptor %0d clk cycles after the one before", r, desc_cycles[r] - desc_cycles[r-1]));
    $display("FIGURE entries_per_kcycle %0d", rate);
    if (judge_rate && rate < 400) fail($sformatf("sustained rate %0d entries per 1,000 cycles is below 400", rate));
  endtask

  // One full run of rows whose slot 0 column (bytes 8 to 15, unsigned)
  // counts up, so that pass 2 drains one leaf at a time
  task automatic ascending_run();
    logic [255:0] row;
    logic [63:0]  value;
    int           gaps;
    value = {random32(), random32()} >> 2;
    config_write(REG_SLOT0, slot_word(21, 8, 3, 0));
    desc_gaps.delete();
    for (int i = 0; i < RUN_ENTRIES; i++) begin
      row         = make_row(1'b0);
      value       = value + 64'(random_range(1, 1000));
      row[127:64] = value;
      source_push_beat(row);
    end
    wait_quiet(200);
    if (desc_gaps.size() != 1) begin
      fail($sformatf("ascending keys: %0d runs, expected one full run", desc_gaps.size()));
      return;
    end
    gaps = desc_gaps[0];
    note($sformatf("ascending keys: %0d idle cycles among entry beats %0d to %0d", gaps, STEADY_ENTRIES, RUN_ENTRIES - 1));

    // A leaf streams one entry a cycle once the pass start's loads are done,
    // and ascending keys drain one leaf at a time, so these beats leave back
    // to back unless the bench holds idx_ready low
    if (idx_stall_percent == 0 && gaps != 0)
      fail($sformatf("ascending keys: %0d idle cycles among entry beats %0d to %0d of a full run, expected none",
                     gaps, STEADY_ENTRIES, RUN_ENTRIES - 1));
  endtask

  // Ascending runs that fill 3 to F - 2 leaves. Pass 2 then drains one leaf at
  // a time while the later leaves fill their node FIFOs, and the group
  // arbiters' rank order decides whose refill waits. Measured on the design
  // at F = 10 and 16, every entry beat follows the one before as long as the
  // last two leaves are empty; with more leaves in use one idle cycle can
  // fall at the pass start.
  task automatic ascending_partial_runs();
    logic [255:0] row;
    logic [63:0]  value;
    int           entries;
    for (int leaves = 3; leaves <= FANIN - 2; leaves++) begin
      entries = 4 * FANIN * leaves;
      value   = {random32(), random32()} >> 2;
      desc_idle.delete();
      for (int i = 0; i < entries; i++) begin
        row         = make_row(1'b0);
        value       = value + 64'(random_range(1, 1000));
        row[127:64] = value;
        source_push_beat(row);
      end
      flush_and_check();
      if (desc_idle.size() != 1)
        fail($sformatf("ascending keys over %0d leaves: %0d runs, expected one", leaves, desc_idle.size()));
      else if (idx_stall_percent == 0 && desc_idle[0] != 0)
        fail($sformatf("ascending keys over %0d leaves: %0d idle cycles among the %0d entry beats of pass 2, expected none",
                       leaves, desc_idle[0], entries));
    end
  endtask

  // One full run whose keys come in bursts from random leaves among the
  // first few, so that pass 2 drains several leaves at once and their
  // refills meet at the group arbiters at every rank. The bursts come from
  // a generator of their own, so that a pattern keeps its place whatever
  // the bench did before.
  task automatic burst_run(logic [31:0] pattern, int longest, int span);
    logic [255:0] row;
    int           order [$];
    int           left [FANIN];
    int           leaf;
    int           burst;

    for (int i = 0; i < FANIN; i++) left[i] = 4 * FANIN;
    while (order.size() < RUN_ENTRIES) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      leaf    = int'(pattern % 32'(span));
      burst   = 1 + int'((pattern >> 8) % 32'(longest));
      while (left[leaf] == 0) leaf = (leaf + 1) % FANIN;
      for (int i = 0; i < burst && left[leaf] > 0; i++) begin
        order.push_back(leaf);
        left[leaf]--;
      end
    end

    // Rows leaf by leaf, each key placed by its position in the order. A
    // queue for each leaf would be simpler, but the bench's Verilator build
    // mixes up the queues of an unpacked array in an automatic task.
    for (int i = 0; i < FANIN; i++) begin
      foreach (order[position]) begin
        if (order[position] == i) begin
          row         = make_row(1'b0);
          row[127:64] = 64'(position) * 64'd1000 + 64'(random_range(0, 999));
          source_push_beat(row);
        end
      end
    end
    wait_quiet(200);
  endtask

  // Rows that repeat one locator and one key, so that the sequence alone
  // orders the entries, newest first
  task automatic same_row_run(int rows);
    logic [255:0] pattern;
    logic [255:0] row;
    pattern = random256();
    config_write(REG_SLOT0, slot_word(22, 16, 3, 4));
    for (int i = 0; i < rows; i++) begin
      row         = make_row(1'b0);
      row[255:24] = pattern[255:24];
      row[56]     = 1'b0;
      row[57]     = 1'b0;
      source_push_beat(row);
    end
    flush_and_check();
  endtask

  task automatic test_orders();
    run_case("orders");
    run_case("old_versions");
    run_case("types");

    // Own traffic with the bench's model
    reset_both();
    model_on = 1'b1;
    model_clear();
    ascending_run();
    ascending_partial_runs();
    // Bursts of one or two keys over leaves 0 to 2 give leaf 2 both grants
    // of one cycle and then a west tie with leaf 0 at rank 2
    burst_run(32'd237570, 2, 3);
    same_row_run(RUN_ENTRIES + RUN_ENTRIES / 2);
    check_counters();
    model_on = 1'b0;
  endtask

  // Own traffic with the bench's model, one full run and a flushed tail
  task automatic test_smoke();
    reset_both();
    model_on = 1'b1;
    model_clear();
    config_write(REG_SLOT0, slot_word(3, 8, 2, 0));
    config_write(REG_SLOT1, slot_word(5, 16, 3, 1));
    own_rows(RUN_ENTRIES / 2 + 40, 25);
    flush_and_check();
    config_write(REG_SLOT1, slot_word(6, 24, 3, 4));
    own_rows(30, 50);
    flush_and_check();
    check_counters();
    check_registers();
    model_on = 1'b0;
  endtask

  // Rows of the reset case until half its rows are taken, then stop the player
  task automatic case_until_half();
    int rows;
    int target;
    rows = 0;
    for (int i = 1; i <= stim_count; i++) if (int'(stim_mem[i][271:256]) == OP_ROW) rows++;
    target = rows_accepted + random_range(rows / 4, rows / 2);
    begin_exact();
    start_player(1, stim_count);
    while (rows_accepted < target && (player_running || !source_idle())) @(posedge clk);
    abort_play = 1'b1;
  endtask

  task automatic stop_player();
    abort_play = 1'b1;
    while (player_running) @(posedge clk);
    abort_play = 1'b0;
  endtask

  function automatic int first_row_op();
    for (int i = 1; i <= stim_count; i++) if (int'(stim_mem[i][271:256]) == OP_ROW) return i;
    return stim_count + 1;
  endfunction

  // Replays the reset case from record first, the configuration already in place
  task automatic replay_from(int first);
    begin_exact();
    play_ops(first, stim_count);
    wait_case_done();
    check_counters();
    check_registers();
  endtask

  // Writes the case's leading configuration where the registers differ
  task automatic leading_writes(int first_row);
    logic [271:0] word;
    for (int i = 1; i < first_row; i++) begin
      word = stim_mem[i];
      if (int'(word[271:256]) == OP_WRITE) begin
        if (word[43:32] == REG_SLOT0 && (word[31:0] & SLOT_FIELDS) == shadow_slot[0]) continue;
        if (word[43:32] == REG_SLOT1 && (word[31:0] & SLOT_FIELDS) == shadow_slot[1]) continue;
        if (word[43:32] == REG_IDLE && (word[31:0] & IDLE_FIELDS) == shadow_idle) continue;
        register_write(word[43:32], word[31:0]);
      end
    end
  endtask

  // Own rows under the configuration that the registers hold, checked by the model
  task automatic own_check(int rows);
    wait_clk(64);
    model_on = 1'b1;
    model_clear();
    own_rows(rows, 40);
    flush_and_check();
    model_on = 1'b0;
  endtask

  task automatic test_resets();
    bit          ok;
    int          first_row;
    logic [31:0] data;
    int          ticket;

    load_case("reset_traffic", ok);
    if (ok) begin
      first_row = first_row_op();

      // clk reset alone in mid-traffic; the case's first row is offered
      // through the reset and must wait for the configuration
      note("clk reset alone in mid-traffic");
      reset_both();
      case_until_half();
      fork
        clk_reset(RESET_CLK_CYCLES);
        begin
          @(clk_drive);
          @(clk_drive);
          stop_player();
          source_clear();
          leading_writes(first_row);
          begin_exact();
          source_push_beat(stim_mem[first_row][255:0]);
        end
      join
      play_ops(first_row + 1, stim_count);
      wait_case_done();
      check_counters();
      check_registers();

      // ahb reset alone in mid-traffic, a read in its first cycle after
      note("ahb reset alone in mid-traffic");
      reset_both();
      case_until_half();
      stop_player();
      idx_exact = 1'b0;
      void'(bus_submit(1'b1, 1'b0, '0, '0, 3'b010, RESET_HCLK_CYCLES));
      bus_wait(bus_submit(1'b0, 1'b0, REG_SLOT0, '0, 3'b010, 0));
      data = bus_rdata;
      if (data & SLOT_FIELDS) fail($sformatf("SLOT0 reads %h in the first cycle after ahb_resetn, expected 0", data));
      wait_quiet(3000);
      pri_exact = 1'b0;
      check_registers();
      replay_from(1);

      // Both resets together in mid-traffic, a write in the first hclk cycle after
      note("both resets together in mid-traffic");
      reset_both();
      case_until_half();
      stop_player();
      fork
        clk_reset(RESET_CLK_CYCLES);
        begin
          @(clk_drive);
          @(clk_drive);
          source_clear();
        end
        begin
          void'(bus_submit(1'b1, 1'b0, '0, '0, 3'b010, RESET_HCLK_CYCLES));
          bus_wait(bus_submit(1'b0, 1'b1, REG_IDLE, 32'h0000_0000, 3'b010, 0));
        end
      join
      replay_from(1);
    end

    // ahb reset at each hclk cycle after a slot write, then the registers and
    // the clk side's configuration must agree
    for (int k = 0; k < 12; k++) begin
      note($sformatf("slot write, then ahb reset %0d hclk cycles after", k));
      register_write(REG_SLOT0, slot_word(9, 12 + (k % 4), 2, 0));
      register_write(REG_SLOT1, slot_word(10, 20, 1, 1));
      wait_quiet(100);
      register_write(REG_SLOT0, slot_word(11, 8 + (k % 8), 1, (k % 2) ? 4 : 0));
      wait_hclk(k);
      // A transfer offered during the reset is never taken, and the one
      // queued behind the reset starts in its first cycle after
      void'(bus_submit(1'b1, 1'b0, '0, '0, 3'b010, RESET_HCLK_CYCLES));
      ticket = bus_submit(1'b0, 1'b1, REG_SLOT0, slot_word(12, 4 * (k % 6), 2, 2), 3'b010, 0);
      @(hclk_drive);
      @(hclk_drive);
      ahb_sel   = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = 1'b1;
      ahb_addr  = REG_SLOT1;
      ahb_size  = 3'b010;
      ahb_wdata = slot_word(15, 8, 0, 0);
      bus_wait(ticket);
      register_expect(REG_SLOT1, '0, SLOT_FIELDS);
      own_check(1 + k % 3);
    end

    // clk reset at each clk cycle after a slot write
    for (int k = 0; k < 16; k++) begin
      note($sformatf("slot write, then clk reset %0d clk cycles after", k));
      register_write(REG_SLOT1, (k % 3 == 0) ? 32'h0 : slot_word(13, 24, 3, (k % 2) ? 3 : 1));
      register_write(REG_SLOT0, slot_word(14, 8 + k, 2, k % 2));
      wait_clk(k);
      clk_reset(RESET_CLK_CYCLES);
      own_check(1 + k % 3);
    end

    if (ok) begin
      note("reset case after the reset loops");
      reset_both();
      begin_exact();
      play_ops(1, stim_count);
      wait_case_done();
      check_counters();
      check_registers();
    end
  endtask

  // Every rejected write must answer ERROR and change nothing
  task automatic test_registers();
    logic [31:0] unused;
    logic [31:0] data;

    register_expect(REG_ID, ID_VALUE, '1);
    register_expect(REG_CTRL, '0, '1);
    register_expect(12'h030, '0, '1);
    register_expect(12'hFFC, '0, '1);
    register_write(12'h030, 32'hFFFF_FFFF);
    register_expect(12'h030, '0, '1);
    register_write(REG_ID, 32'h1234_5678);
    register_expect(REG_ID, ID_VALUE, '1);
    register_write(REG_RUNS, 32'hFFFF_FFFF);
    register_write(REG_ENTRIES, 32'hFFFF_FFFF);
    register_expect(REG_RUNS, '0, '1);
    register_expect(REG_ENTRIES, '0, '1);

    // Size and alignment
    register_write(REG_SLOT0, slot_word(1, 8, 2, 0));
    register_write(REG_SLOT1, slot_word(2, 16, 3, 3));
    register_access(1'b1, REG_SLOT0, slot_word(7, 12, 2, 0), 3'b000, unused);
    register_access(1'b1, REG_SLOT0, slot_word(7, 12, 2, 0), 3'b001, unused);
    register_access(1'b1, REG_SLOT0, slot_word(7, 12, 2, 0), 3'b011, unused);
    register_access(1'b1, REG_SLOT0 + 12'd1, slot_word(7, 12, 2, 0), 3'b010, unused);
    register_access(1'b1, REG_SLOT0 + 12'd2, slot_word(7, 12, 2, 0), 3'b010, unused);
    register_access(1'b0, REG_ID, '0, 3'b001, data);
    register_access(1'b0, REG_ID + 12'd2, '0, 3'b010, data);

    // Slot contents
    register_write(REG_SLOT0, slot_word(7, 28, 3, 0));
    register_write(REG_SLOT0, slot_word(7, 31, 1, 4));
    register_write(REG_SLOT0, slot_word(7, 30, 2, 1));
    register_write(REG_SLOT0, slot_word(7, 24, 3, 4));
    register_write(REG_SLOT0, slot_word(7, 31, 0, 0));
    register_write(REG_SLOT0, slot_word(7, 8, 2, 5));
    register_write(REG_SLOT0, slot_word(7, 8, 2, 6));
    register_write(REG_SLOT0, slot_word(7, 8, 2, 7));
    register_write(REG_SLOT0, slot_word(7, 8, 3, 2));
    register_write(REG_SLOT0, slot_word(7, 8, 1, 2));
    register_write(REG_SLOT0, slot_word(7, 8, 2, 3));
    register_write(REG_SLOT0, slot_word(7, 8, 0, 3));
    register_write(REG_SLOT0, slot_word(7, 8, 3, 3));
    register_write(REG_SLOT0, slot_word(7, 8, 2, 2));
    register_write(REG_SLOT0, {1'b0, 7'd9, 3'b000, 5'd30, 6'b0, 2'd3, 5'b0, 3'd0});
    register_expect(REG_SLOT0, slot_word(7, 8, 2, 2), SLOT_FIELDS);

    // Index IDs of the two slots
    register_write(REG_SLOT0, slot_word(2, 8, 2, 0));
    register_write(REG_SLOT0, {1'b0, 7'd2, 3'b000, 5'd8, 6'b0, 2'd2, 5'b0, 3'd0});
    register_write(REG_SLOT1, slot_word(2, 16, 3, 3));
    register_write(REG_SLOT0, slot_word(2, 8, 2, 0));
    register_write(REG_SLOT1, {1'b0, 7'd2, 3'b000, 5'd16, 6'b0, 2'd3, 5'b0, 3'd3});
    register_write(REG_SLOT0, slot_word(2, 8, 2, 0));
    register_write(REG_SLOT1, slot_word(2, 16, 3, 3));
    register_expect(REG_SLOT1, {1'b0, 7'd2, 3'b000, 5'd16, 6'b0, 2'd3, 5'b0, 3'd3}, SLOT_FIELDS);
    register_expect(REG_SLOT0, slot_word(2, 8, 2, 0), SLOT_FIELDS);

    // A transfer while HREADY is low is not taken
    @(hclk_drive);
    ahb_ready_low = 1'b1;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr  = REG_IDLE;
    ahb_size  = 3'b010;
    @(hclk_drive);
    ahb_wdata = 32'h0000_0123;
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    @(hclk_drive);
    ahb_ready_low = 1'b0;
    register_expect(REG_IDLE, shadow_idle, IDLE_FIELDS);
    register_write(REG_IDLE, 32'h0000_0000);

    // The bench's model checks the last configuration
    register_write(REG_SLOT1, 32'h0);
    own_check(20);
  endtask

  function automatic bit same_entries(logic [127:0] a[$], logic [127:0] b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A slot write at every clk cycle offset around a row and its old-version
  // beat; the row's two beats must share one configuration, and the run must
  // split at a row boundary
  task automatic test_config_timing();
    logic [31:0]  slot_a;
    logic [31:0]  slot_b;
    logic [31:0]  slot_1;
    logic [255:0] rows [8];
    logic [255:0] old_beat;
    int           units;
    int           total;
    int           boundary_seen [9];
    int           rows_at_start;
    int           rows_before_write;
    int           flush_cycle;
    bit           matched;
    int           matched_at;
    int           got_first;
    logic [127:0] part_x[$];
    logic [127:0] part_y[$];
    logic [127:0] got_x[$];
    logic [127:0] got_y[$];

    slot_a = slot_word(3, 8, 2, 0);
    slot_b = slot_word(3, 12, 2, 0);
    slot_1 = slot_word(5, 16, 3, 1);
    units  = 7;
    foreach (boundary_seen[i]) boundary_seen[i] = 0;

    reset_both();
    config_write(REG_SLOT1, slot_1);

    for (int offset = -12; offset <= 14; offset++) begin
      config_write(REG_SLOT0, slot_a);
      wait_quiet(100);

      // Units 0 to 2 and 4 to 6 are plain rows, unit 3 a flagged row and its old beat
      for (int u = 0; u < units; u++) rows[u] = make_row(u == 3);
      old_beat = make_old(rows[3], 1'b1);

      capture_on = 1'b1;
      rows_at_start = rows_accepted;
      capture_entries.delete();
      capture_counts.delete();
      capture_reasons.delete();
      fork
        begin
          if (offset > 0) wait_clk(offset);
          for (int u = 0; u < units; u++) begin
            source_push_beat(rows[u]);
            if (u == 3) begin
              source_push_gap((offset + 12) % 3);
              source_push_beat(old_beat);
            end
          end
        end
        begin
          if (offset < 0) wait_clk(-offset);
          rows_before_write = rows_accepted - rows_at_start;
          register_write(REG_SLOT0, slot_b);
        end
      join
      wait_source_idle();
      wait_clk(64);
      register_write(REG_CTRL, 32'h1);

      // Both configurations give the same number of entries
      total = 0;
      for (int u = 0; u < units; u++) begin
        scratch.delete();
        row_entries(rows[u], old_beat, u == 3, slot_a, slot_1);
        total += scratch.size();
      end
      flush_cycle = cycle;
      while ((capture_entries.size() < total || run_entries.size() != 0 || run_filter.size() != 0) &&
             cycle - flush_cycle < 2 * RUN_ENTRIES + lag + 4000)
        @(posedge clk);
      wait_clk(50);
      capture_on = 1'b0;
      if (capture_entries.size() != total) begin
        fail($sformatf("configuration timing offset %0d: %0d of the %0d entries left by %0d clk cycles after the FLUSH",
                       offset, capture_entries.size(), total, cycle - flush_cycle));
        return;
      end

      // Find the row boundary that explains the runs
      matched    = 1'b0;
      matched_at = -1;
      for (int k = 0; k <= units && !matched; k++) begin
        part_x.delete();
        part_y.delete();
        for (int u = 0; u < units; u++) begin
          scratch.delete();
          row_entries(rows[u], old_beat, u == 3, (u < k) ? slot_a : slot_b, slot_1);
          foreach (scratch[i]) if (u < k) part_x.push_back(scratch[i]); else part_y.push_back(scratch[i]);
        end
        part_x.sort();
        part_y.sort();
        got_x.delete();
        got_y.delete();
        got_first = 0;
        if (part_x.size() > 0 && capture_counts.size() > 0) got_first = capture_counts[0];
        for (int i = 0; i < capture_entries.size(); i++)
          if (i < got_first) got_x.push_back(capture_entries[i]); else got_y.push_back(capture_entries[i]);
        got_x.sort();
        got_y.sort();
        if (capture_counts.size() == int'(part_x.size() > 0) + int'(part_y.size() > 0) &&
            same_entries(got_x, part_x) && same_entries(got_y, part_y)) begin
          matched    = 1'b1;
          matched_at = k;
        end
      end
      foreach (capture_reasons[r])
        if (capture_reasons[r] != REASON_CONFIG)
          fail($sformatf("configuration timing offset %0d: run closed with reason %b, expected %b", offset, capture_reasons[r], REASON_CONFIG));
      if (!matched) begin
        fail($sformatf("configuration timing offset %0d: %0d runs with %0d entries match no row boundary under one configuration a row",
                       offset, capture_counts.size(), capture_entries.size()));
      end else begin
        boundary_seen[matched_at]++;

        // Rows taken before the write was issued belong to the old run
        if (matched_at < rows_before_write)
          fail($sformatf("configuration timing offset %0d: %0d rows were taken before the slot write, but the run closed after %0d",
                         offset, rows_before_write, matched_at));
      end
    end
    note($sformatf("configuration word landed before units 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d times",
                   boundary_seen[0], boundary_seen[1], boundary_seen[2], boundary_seen[3],
                   boundary_seen[4], boundary_seen[5], boundary_seen[6], boundary_seen[7]));
    if (boundary_seen[3] == 0 || boundary_seen[4] == 0)
      note("configuration word never landed on both sides of the flagged row");
  endtask

  task automatic test_errors();
    logic [255:0] row;

    run_case("errors");

    // A clk reset between the two beats of a row: the old beat that follows
    // is unpaired, and the flagged row is lost with the pipeline
    note("clk reset between a flagged row and its old-version beat");
    reset_both();
    config_write(REG_SLOT0, slot_word(4, 8, 3, 0));
    model_on = 1'b1;
    model_clear();
    own_rows(5, 0);
    wait_source_idle();
    row = make_row(1'b1);
    source_push_beat(row);
    wait_source_idle();
    fork
      clk_reset(RESET_CLK_CYCLES);
      begin
        @(clk_drive);
        @(clk_drive);
        source_push_beat(make_old(row, 1'b1));
      end
    join
    own_rows(3, 0);
    flush_and_check();
    model_on = 1'b0;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // Watermark lag limit of the specification's rate section, by fan-in
  function automatic int lag_limit(int fanin);
    case (fanin)
      8:       return 720;
      9:       return 919;
      10:      return 1142;
      11:      return 1371;
      12:      return 1646;
      13:      return 1951;
      14:      return 2256;
      15:      return 2601;
      default: return 2977;
    endcase
  endfunction

  initial begin
    test_name         = "workload";
    single_case       = "workload";
    lag               = lag_limit(FANIN);
    row_gap_percent   = 0;
    row_gap_max       = 3;
    pri_stall_percent = 0;
    pri_stall_hold    = 1;
    idx_stall_percent = 0;
    idx_stall_hold    = 1;
    max_cycles        = 2_000_000;
    error_limit       = 5;
    seed              = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("lag=%d", lag));

    // The workload runs at the lag limit itself, and lag_pct scales it so
    // that the runs follow F.
    if ($value$plusargs("lag_pct=%d", lag_percent)) lag = lag_limit(FANIN) * lag_percent / 100;
    void'($value$plusargs("row_gap=%d", row_gap_percent));
    void'($value$plusargs("row_gap_max=%d", row_gap_max));
    void'($value$plusargs("pri_stall=%d", pri_stall_percent));
    void'($value$plusargs("pri_hold=%d", pri_stall_hold));
    void'($value$plusargs("idx_stall=%d", idx_stall_percent));
    void'($value$plusargs("idx_hold=%d", idx_stall_hold));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace = $test$plusargs("trace");
    stall_limit = 20000 + 2 * lag;
    void'($value$plusargs("stall_limit=%d", stall_limit));

    // Bench state, set here because gate-level runs fill it at random
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'd6364136223846793005;
    if (random_state == 0) random_state = 64'd1;
    error_count     = 0;
    cycle           = 0;
    hcycle          = 0;
    last_progress   = 0;
    clk_armed       = 1'b0;
    hclk_armed      = 1'b0;
    rst_low_at_edge = 1'b0;
    reset_edges     = 0;
    release_edges   = 0;
    ahb_reset_edges = 0;
    source_busy     = 1'b0;
    gap_left        = 0;
    rows_accepted   = 0;
    beats_accepted  = 0;
    take_row        = 1'b0;
    take_pri        = 1'b0;
    take_idx        = 1'b0;
    hold_pri        = 1'b0;
    hold_idx        = 1'b0;
    pri_hold        = 1'b0;
    wm_hold         = 1'b0;
    raced_runs      = 0;
    pri_stall_left  = 0;
    idx_stall_left  = 0;
    seen_row        = 1'b0;
    newest_seq      = '0;
    wm_floor        = '0;
    wm_value        = '0;
    wm_valid        = 1'b0;
    case_loaded     = 1'b0;
    case_name       = "";
    stim_count      = 0;
    pri_count       = 0;
    idx_count       = 0;
    pri_index       = 0;
    idx_index       = 0;
    pri_exact       = 1'b0;
    idx_exact       = 1'b0;
    run_offset      = 0;
    abort_play      = 1'b0;
    player_running  = 1'b0;
    run_number      = 0;
    runs_out        = 0;
    entries_out     = 0;
    last_idx_cycle  = 0;
    steady_cycle    = 0;
    first_entry_cycle = 0;
    last_entry_cycle = 0;
    pending_valid   = 1'b0;
    errors_expected = 0;
    shadow_slot[0]  = '0;
    shadow_slot[1]  = '0;
    shadow_idle     = '0;
    model_on        = 1'b0;
    close_deferred  = 1'b0;
    deferred_reason = '0;
    capture_on      = 1'b0;
    next_seq        = 24'(random32());
    model_clear();

    // Inputs; both resets assert at time 0 from whatever state the design holds
    rst_n         = 1'b0;
    ahb_resetn    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    row_valid     = 1'b0;
    row_data      = '0;
    pri_ready     = 1'b0;
    idx_ready     = 1'b0;
    wm_seq        = '0;
    ahb_sel       = 1'b0;
    ahb_addr      = '0;
    ahb_trans     = 2'b00;
    ahb_write     = 1'b0;
    ahb_size      = 3'b010;
    ahb_wdata     = '0;
    ahb_ready_low = 1'b0;

    // Power-up reset at the minimum lengths; nothing is judged before it acts
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_HCLK_CYCLES) @(hclk_drive);
        ahb_resetn = 1'b1;
      end
      begin
        repeat (2) @(posedge clk);
        clk_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        hclk_armed = 1'b1;
      end
    join
    last_progress = cycle;

    note($sformatf("test %s, fan-in %0d, seed %0d, lag %0d, hclk phase %0.3f ns", test_name, FANIN, seed, lag, hclk_phase));
    case (test_name)
      "workload":   test_workload(1'b1);
      "lag":        test_workload(1'b0);
      "orders":     test_orders();
      "short_runs": run_case("short_runs");
      "close":      begin run_case("close"); run_case("joins"); end
      "errors":     test_errors();
      "resets":     test_resets();
      "config":     begin test_registers(); test_config_timing(); end
      "smoke":      test_smoke();
      "case":       begin
                      void'($value$plusargs("case=%s", single_case));
                      run_case(single_case);
                    end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(500);
    if (pri_expect.size() != 0) fail($sformatf("%0d accepted rows never left on pri", pri_expect.size()));
    finish_bench();
  end

endmodule
