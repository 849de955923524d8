`timescale 1ns / 1ps
// ============================================================================
// ixm_reset_tb.sv   Reset cases of catfish_ixm at its ports
// ============================================================================

module ixm_reset_tb;

  // ---------------------------------------------------------------------------
  // Registers, beat kinds and reset lengths
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_IDLE    = 12'h008;
  localparam logic [11:0] REG_SLOT0   = 12'h010;
  localparam logic [11:0] REG_SLOT1   = 12'h014;
  localparam logic [11:0] REG_STATUS  = 12'h020;
  localparam logic [11:0] REG_RUNS    = 12'h024;
  localparam logic [11:0] REG_ERRORS  = 12'h028;
  localparam logic [11:0] REG_ENTRIES = 12'h02C;

  localparam logic [31:0] ID_VALUE    = 32'h4958_0100;
  localparam logic [31:0] SLOT_FIELDS = 32'hFF1F_0307;
  localparam logic [31:0] IDLE_FIELDS = 32'h000F_FFFF;

  localparam logic [1:0]  KIND_ENTRY      = 2'd0;
  localparam logic [1:0]  KIND_FILTER     = 2'd1;
  localparam logic [1:0]  KIND_DESCRIPTOR = 2'd2;

  localparam int HDR_OLD_FOLLOWS = 56;
  localparam int HDR_IS_OLD      = 57;

  localparam int MIN_CLK_CYCLES  = 16;
  localparam int MIN_HCLK_CYCLES = 4;

  // A clk port may be 1 only after the third clk edge that samples rst_n
  // high. The logic takes its reset at the first three (two synchronizer
  // stages and late_reset), so a transfer at the fourth is the first that the
  // logic can take.
  localparam int OPEN_EDGE = 3;

  // The logic takes its reset at the second clk edge after rst_n falls
  localparam int RESET_EDGE = 2;

  // A configuration word reaches the clk domain through the request's
  // two-flop synchronizer, so none arrives within two clk edges of the first
  // hclk edge that samples ahb_resetn high
  localparam int WORD_EDGES = 2;

  // Settling time before a port is judged after rst_n falls or it changes,
  // longer than the 20 ps that the cell models give a flop
  localparam real SETTLE_NS = 0.1;

  localparam int CASE_WORDS = 4096;
  localparam int ROW_WAIT   = 64;
  localparam int PORTS      = 3;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [255:0] row_data = '0;
  logic         pri_valid;
  logic         pri_ready = 1'b0;
  logic [255:0] pri_data;
  logic         idx_valid;
  logic         idx_ready = 1'b0;
  logic [127:0] idx_data;
  logic [1:0]   idx_kind;
  logic         idx_last;
  logic [23:0]  wm_seq = '0;
  logic         ahb_resetn = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  catfish_ixm dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // Run options
  string        case_name;
  string        traffic_case;
  string        short_case;
  int           seed;
  real          clk_period;
  real          hclk_period;
  real          hclk_phase;
  int           max_cycles;
  int           stall_limit;
  int           error_limit;
  int           pri_stall_percent;
  int           pri_stall_hold;
  int           idx_stall_percent;
  int           idx_stall_hold;

  // Timing
  event         clk_drive;
  event         clk_sample;
  event         hclk_drive;
  event         hclk_sample;
  int           cycle;
  int           last_progress;
  logic [63:0]  random_state;
  int           error_count;

  // clk ports and their reset window
  string        port_names [PORTS];
  bit           clk_armed;
  bit           clk_closed;
  int           rise_edges;
  int           clk_resets;
  int           closed_samples;
  bit           open_pending [PORTS];
  int           earliest_open [PORTS];
  int           latest_open [PORTS];
  int           high_at_fall [PORTS];
  bit           high_at_last_fall [PORTS];

  // row_ready after a clk reset, against the first configuration word
  bit           ready_waiting;
  int           ahb_release_cycle;
  int           ready_word_min;
  int           ready_word_max;
  int           ready_word_samples;

  // hclk port and its reset
  bit           hclk_armed;
  bit           hclk_resetting;
  bit           ahb_low_at_edge;
  int           ahb_resets;
  int           ahb_reset_samples;
  bit           ahb_fall_check;
  logic [33:0]  ahb_before_fall;
  int           first_cycle_taken;
  int           offered_in_reset;
  int           transfers_in_ahb_reset;

  // Row source
  logic [288:0] source_queue[$];
  bit           source_busy;
  int           gap_left;
  int           beats_in;

  // Samples taken a quarter period before each clk edge
  bit           take_row;
  bit           take_pri;
  bit           take_idx;
  logic         sampled_pri_valid;
  logic         sampled_idx_valid;
  logic [255:0] sample_row_data;
  logic [255:0] sample_pri_data;
  logic [127:0] sample_idx_data;
  logic [1:0]   sample_idx_kind;
  logic         sample_idx_last;
  bit           pri_waiting;
  bit           idx_waiting;
  logic [255:0] waiting_pri_data;
  logic [130:0] waiting_idx_beat;
  bit           took_row;
  bit           took_pri;
  bit           took_idx;
  logic         sampled_row_ready;

  // Output backpressure
  bit           pri_hold;
  bit           idx_hold;
  int           pri_stall_left;
  int           idx_stall_left;

  // Counts since the last clk reset, as the status registers give them
  logic [255:0] pri_expect[$];
  int           runs_since;
  int           rows_since;
  int           entries_since;
  int           errors_since;
  bit           pending_flagged;
  int           last_idx_cycle;
  logic [127:0] last_descriptor;

  // Watermark
  logic [23:0]  wm_value;

  // Register shadow
  logic [31:0]  shadow_slot [2];
  logic [31:0]  shadow_idle;
  bit           bus_busy;

  // Case vectors
  logic [271:0] stim_mem [CASE_WORDS];
  logic [255:0] pri_mem  [CASE_WORDS];
  logic [131:0] idx_mem  [CASE_WORDS];
  string        loaded_case;
  int           stim_count;
  int           pri_count;
  int           idx_count;
  bit           pri_exact;
  bit           idx_exact;
  int           pri_index;
  int           idx_index;
  int           run_offset;
  bit           abort_play;
  bit           player_running;
  int           exact_cases;
  longint       exact_beats;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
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
    $display("reset_ports: case %s: %0d clk cycles, %0d clk resets, %0d ahb resets, %0d clk samples and %0d hclk samples in reset",
             case_name, cycle, clk_resets, ahb_resets, closed_samples, ahb_reset_samples);
    for (int p = 0; p < PORTS; p++)
      $display("reset_ports: %s high at %0d of %0d falls of rst_n, opened %0d to %0d clk edges after rst_n rose",
               port_names[p], high_at_fall[p], clk_resets, earliest_open[p], latest_open[p]);
    $display("reset_ports: %0d exact replays, %0d beats compared, %0d transfers offered in an ahb reset, %0d taken in the first hclk cycle after one",
             exact_cases, exact_beats, offered_in_reset, first_cycle_taken);
    if (ready_word_samples > 0)
      $display("reset_ports: row_ready opened %0d to %0d clk edges after the hclk domain left reset, in %0d clk resets that it ended",
               ready_word_min, ready_word_max, ready_word_samples);
    if (error_count == 0) begin
      $display("reset_ports: PASS: case %s", case_name);
    end else begin
      $error("reset_ports: FAIL: case %s: %0d errors", case_name, error_count);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %s, clk cycle %0d, %0t: %s", case_name, cycle, $realtime, message);
    if (error_count >= error_limit) finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %s, clk cycle %0d: %s", case_name, cycle, message);
  endfunction

  function automatic bit serial_newer(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = a - b;
    return distance != 24'd0 && distance < 24'h80_0000;
  endfunction

  function automatic logic [31:0] slot_word(int index_id, int offset, int length_code, int column_type);
    return {1'b1, 7'(index_id), 3'b000, 5'(offset), 6'b000000, 2'(length_code), 5'b00000, 3'(column_type)};
  endfunction

  function automatic logic port_value(int port);
    case (port)
      0:       return row_ready;
      1:       return pri_valid;
      default: return idx_valid;
    endcase
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(clk_drive);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(hclk_drive);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and their drive and sample points
  // ---------------------------------------------------------------------------

  task automatic run_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  endtask

  always @(posedge clk) begin
    clk_edge();
    #(clk_period / 4.0);
    clk_drive_inputs();
    -> clk_drive;
    #(clk_period / 2.0);
    clk_sample_outputs();
    -> clk_sample;
  end

  always @(posedge hclk) begin
    hclk_edge();
    #(hclk_period / 4.0);
    -> hclk_drive;
    #(hclk_period / 2.0);
    hclk_sample_outputs();
    -> hclk_sample;
  end

  // ---------------------------------------------------------------------------
  // clk ports in reset
  // ---------------------------------------------------------------------------

  function automatic void ports_closed(input string where);
    for (int p = 0; p < PORTS; p++)
      if (port_value(p) !== 1'b0)
        fail($sformatf("%s is %b %s, while the logic behind it is in reset (%0d clk edges since rst_n rose, %0d allowed)",
                       port_names[p], port_value(p), where, rise_edges, OPEN_EDGE));
  endfunction

  // Any change of a port inside the window is judged once the asynchronous
  // path through the reset copy has settled
  always @(row_ready or pri_valid or idx_valid or clk_closed)
    if (clk_armed)
      fork
        begin
          #(SETTLE_NS);
          if (clk_closed) ports_closed("after a change");
        end
      join_none

  always @(negedge rst_n) rst_n_fell();

  task automatic rst_n_fell();
    clk_armed     = 1'b1;
    clk_closed    = 1'b1;
    ready_waiting = 1'b1;
    rise_edges    = 0;
    clk_resets++;
    clk_reset_taken();
    fork
      begin
        #(SETTLE_NS);
        ports_closed("in the cycle in which rst_n fell");
      end
    join_none
  endtask

  function automatic void clk_reset_taken();
    pri_expect.delete();
    runs_since      = 0;
    rows_since      = 0;
    entries_since   = 0;
    errors_since    = 0;
    pending_flagged = 1'b0;
    pri_waiting     = 1'b0;
    idx_waiting     = 1'b0;
    take_row        = 1'b0;
    take_pri        = 1'b0;
    take_idx        = 1'b0;
    if (pri_exact || idx_exact) note("a clk reset ends the exact comparison of the case in progress");
    pri_exact = 1'b0;
    idx_exact = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain: commit at the edge, drive a quarter period later, sample a
  // quarter period before the next edge
  // ---------------------------------------------------------------------------

  function automatic void clk_edge();
    cycle++;
    took_row = take_row;
    took_pri = take_pri;
    took_idx = take_idx;

    if (take_row) begin
      source_busy = 1'b0;
      row_taken(sample_row_data);
    end
    if (take_pri) pri_taken(sample_pri_data);
    if (take_idx) idx_taken(sample_idx_data, sample_idx_kind, sample_idx_last);
    if (clk_armed && !take_pri) begin
      pri_waiting      = sampled_pri_valid === 1'b1;
      waiting_pri_data = sample_pri_data;
    end else begin
      pri_waiting = 1'b0;
    end
    if (clk_armed && !take_idx) begin
      idx_waiting      = sampled_idx_valid === 1'b1;
      waiting_idx_beat = {sample_idx_last, sample_idx_kind, sample_idx_data};
    end else begin
      idx_waiting = 1'b0;
    end

    // Reset window
    if (rst_n === 1'b1 && clk_armed) begin
      if (rise_edges < 1_000_000) rise_edges++;
      if (clk_closed && rise_edges >= OPEN_EDGE) begin
        clk_closed = 1'b0;
        for (int p = 0; p < PORTS; p++) open_pending[p] = 1'b1;
      end
    end

    if (!ahb_resetn && transfers_in_ahb_reset >= 0 && (take_row || take_pri || take_idx))
      transfers_in_ahb_reset++;

    if (cycle >= max_cycles) begin
      fail($sformatf("run reached its limit of %0d clk cycles", max_cycles));
      finish_bench();
    end
    if (clk_armed && cycle - last_progress > stall_limit) begin
      fail($sformatf("hang: no transfer on row_*, pri_*, idx_* or the bus for %0d clk cycles", stall_limit));
      finish_bench();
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
      end else if (clk_armed && source_queue.size() > 0) begin
        item = source_queue.pop_front();
        if (item[288]) begin
          gap_left      = int'(item[287:256]);
          last_progress = cycle;
        end else begin
          row_valid   = 1'b1;
          row_data    = item[255:0];
          source_busy = 1'b1;
        end
      end
    end

    // Readies, low until the first reset
    if (!clk_armed || pri_hold) begin
      pri_ready = 1'b0;
    end else if (pri_stall_left > 0) begin
      pri_stall_left--;
      pri_ready = 1'b0;
    end else if (random_percent(pri_stall_percent)) begin
      pri_stall_left = pri_stall_hold - 1;
      pri_ready = 1'b0;
    end else begin
      pri_ready = 1'b1;
    end

    if (!clk_armed || idx_hold) begin
      idx_ready = 1'b0;
    end else if (idx_stall_left > 0) begin
      idx_stall_left--;
      idx_ready = 1'b0;
    end else if (random_percent(idx_stall_percent)) begin
      idx_stall_left = idx_stall_hold - 1;
      idx_ready = 1'b0;
    end else begin
      idx_ready = 1'b1;
    end

    wm_seq = wm_value;
  endfunction

  function automatic void clk_sample_outputs();
    take_row          = 1'b0;
    take_pri          = 1'b0;
    take_idx          = 1'b0;
    sampled_pri_valid = pri_valid;
    sampled_idx_valid = idx_valid;
    sampled_row_ready = row_ready;
    if (!clk_armed) return;

    if (clk_closed) begin
      closed_samples++;
      ports_closed("at a sample point");
      return;
    end

    if (ready_waiting && row_ready === 1'b1) ready_opened();

    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(port_value(p))) fail($sformatf("%s is unknown outside reset", port_names[p]));
      if (open_pending[p] && port_value(p) === 1'b1) begin
        open_pending[p] = 1'b0;
        if (rise_edges < earliest_open[p]) earliest_open[p] = rise_edges;
        if (rise_edges > latest_open[p]) latest_open[p] = rise_edges;
      end
    end

    // Valid and its beat stay until taken
    if (pri_waiting && (pri_valid !== 1'b1 || pri_data !== waiting_pri_data))
      fail($sformatf("pri beat withdrawn or changed before it was taken: valid %b", pri_valid));
    if (idx_waiting && (idx_valid !== 1'b1 || {idx_last, idx_kind, idx_data} !== waiting_idx_beat))
      fail($sformatf("idx beat withdrawn or changed before it was taken: valid %b", idx_valid));

    take_row        = row_valid === 1'b1 && row_ready === 1'b1;
    take_pri        = pri_valid === 1'b1 && pri_ready === 1'b1;
    take_idx        = idx_valid === 1'b1 && idx_ready === 1'b1;
    sample_row_data = row_data;
    sample_pri_data = pri_data;
    sample_idx_data = idx_data;
    sample_idx_kind = idx_kind;
    sample_idx_last = idx_last;
  endfunction

  // After a clk reset row_ready opens only in the cycle after the first
  // configuration word reaches the clk domain. No word is sent while the
  // hclk domain is in reset, and the request's synchronizer takes two clk
  // edges after the first hclk edge that samples ahb_resetn high.
  function automatic void ready_opened();
    int since_word;
    ready_waiting = 1'b0;
    since_word    = cycle - ahb_release_cycle;
    if (hclk_resetting || since_word <= WORD_EDGES)
      fail($sformatf("row_ready opened before a configuration word can have reached the clk domain (hclk domain in reset %b, %0d clk edges after it left reset)",
                     hclk_resetting, since_word));
    else if (ahb_release_cycle >= cycle - rise_edges) begin
      ready_word_samples++;
      if (since_word < ready_word_min) ready_word_min = since_word;
      if (since_word > ready_word_max) ready_word_max = since_word;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers on the clk ports
  // ---------------------------------------------------------------------------

  function automatic void row_taken(logic [255:0] beat);
    beats_in++;
    last_progress = cycle;
    if (beat[HDR_IS_OLD]) begin
      if (pending_flagged) pending_flagged = 1'b0;
      else errors_since++;
    end else begin
      if (pending_flagged) errors_since++;
      pending_flagged = beat[HDR_OLD_FOLLOWS];
      rows_since++;
      pri_expect.push_back(beat);
      if (serial_newer(beat[23:0], wm_value)) wm_value = beat[23:0];
    end
  endfunction

  function automatic void pri_taken(logic [255:0] data);
    last_progress = cycle;
    if (pri_expect.size() == 0) begin
      fail($sformatf("pri beat with no row taken since the last clk reset: %h", data));
    end else if (data !== pri_expect[0]) begin
      fail($sformatf("pri beat differs from the next row taken: expected %h, got %h", pri_expect[0], data));
      void'(pri_expect.pop_front());
    end else begin
      void'(pri_expect.pop_front());
    end
    if (pri_exact) begin
      if (pri_index >= pri_count) fail($sformatf("pri beat %0d is beyond the case's %0d", pri_index, pri_count));
      else if (data !== pri_mem[1 + pri_index]) fail($sformatf("pri beat %0d: expected %h, got %h", pri_index, pri_mem[1 + pri_index], data));
      else exact_beats++;
      pri_index++;
    end
  endfunction

  function automatic void idx_taken(logic [127:0] data, logic [1:0] kind, logic last);
    logic [131:0] word;
    logic [127:0] expected;
    last_progress  = cycle;
    last_idx_cycle = cycle;

    if (kind == 2'd3 || last !== (kind == KIND_DESCRIPTOR))
      fail($sformatf("idx beat with kind %0d and last %b", kind, last));
    if (rows_since == 0)
      fail($sformatf("idx beat with no row taken since the last clk reset: kind %0d data %h", kind, data));
    if (kind == KIND_ENTRY) entries_since++;
    if (kind == KIND_DESCRIPTOR) begin
      if (data[127:112] !== 16'(runs_since))
        fail($sformatf("descriptor gives run %0d, but %0d runs left since the last clk reset", data[127:112], runs_since));
      last_descriptor = data;
      runs_since++;
    end

    if (idx_exact) begin
      if (idx_index >= idx_count) begin
        fail($sformatf("idx beat %0d is beyond the case's %0d: kind %0d data %h", idx_index, idx_count, kind, data));
      end else begin
        word     = idx_mem[1 + idx_index];
        expected = word[127:0];
        if (word[129:128] == KIND_DESCRIPTOR) expected[127:112] = expected[127:112] + 16'(run_offset);
        if (last !== word[130] || kind !== word[129:128] || data !== expected)
          fail($sformatf("idx beat %0d: expected last %b kind %0d data %h, got last %b kind %0d data %h",
                         idx_index, word[130], word[129:128], expected, last, kind, data));
        else exact_beats++;
      end
      idx_index++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // hclk port in reset
  // ---------------------------------------------------------------------------

  function automatic void hclk_edge();
    if (ahb_resetn === 1'b1 && hclk_resetting) ahb_release_cycle = cycle;
    hclk_resetting  = ahb_resetn !== 1'b1;
    ahb_low_at_edge = ahb_resetn === 1'b0;
    if (ahb_low_at_edge) begin
      hclk_armed     = 1'b1;
      shadow_slot[0] = '0;
      shadow_slot[1] = '0;
      shadow_idle    = '0;
    end
  endfunction

  // From the first edge that samples ahb_resetn low the outputs hold their
  // reset values, and in the cycle in which it falls they keep the last ones
  function automatic void hclk_sample_outputs();
    if (ahb_fall_check) begin
      ahb_fall_check = 1'b0;
      if ({ahb_readyout, ahb_resp, ahb_rdata} !== ahb_before_fall)
        fail($sformatf("bus outputs changed in the cycle in which ahb_resetn fell: %h, then %h",
                       ahb_before_fall, {ahb_readyout, ahb_resp, ahb_rdata}));
    end
    if (!hclk_armed) return;
    if (ahb_low_at_edge) begin
      ahb_reset_samples++;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== '0)
        fail($sformatf("in an ahb reset: ahb_readyout %b, ahb_resp %b, ahb_rdata %h", ahb_readyout, ahb_resp, ahb_rdata));
    end else if ($isunknown({ahb_readyout, ahb_resp})) begin
      fail($sformatf("ahb_readyout %b or ahb_resp %b unknown outside reset", ahb_readyout, ahb_resp));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bus master
  // ---------------------------------------------------------------------------

  function automatic void bus_idle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr  = 12'(random32());
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_SLOT0: shadow_slot[0] = data & SLOT_FIELDS;
      REG_SLOT1: shadow_slot[1] = data & SLOT_FIELDS;
      REG_IDLE:  shadow_idle    = data & IDLE_FIELDS;
      default:   ;
    endcase
  endfunction

  // One 32-bit transfer, without pipelining. With aligned set the caller
  // stands at an hclk drive point and the address phase starts there. A
  // transfer whose address or data phase meets an edge that samples
  // ahb_resetn low is cut, and has no effect.
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit aligned,
                            output logic [31:0] rdata, output bit cut);
    int waits;
    bit slot_write;
    cut      = 1'b0;
    rdata    = '0;
    if (!aligned) begin
      while (bus_busy) @(hclk_drive);
      bus_busy = 1'b1;
      @(hclk_drive);
    end
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = addr;
    ahb_size  = 3'b010;
    ahb_wdata = random32();
    @(hclk_sample);
    if (ahb_readyout !== 1'b1) fail($sformatf("ahb_readyout is %b at the address phase of a transfer to %h", ahb_readyout, addr));

    @(hclk_drive);
    bus_idle();
    ahb_wdata = wdata;
    if (ahb_low_at_edge) begin
      cut = 1'b1;
    end else begin
      slot_write = write && (addr == REG_SLOT0 || addr == REG_SLOT1);
      waits      = 0;
      forever begin
        @(hclk_sample);
        if (ahb_readyout === 1'b1) break;
        if (ahb_resp !== 1'b0) fail($sformatf("ERROR response to a legal transfer to %h", addr));
        waits++;
        @(hclk_drive);
        if (ahb_low_at_edge || waits > 4) break;
      end
      if (ahb_low_at_edge) begin
        cut = 1'b1;
      end else begin
        rdata = ahb_rdata;
        if (ahb_resp !== 1'b0) fail($sformatf("%s of %h answered ERROR", write ? "write" : "read", addr));
        if (waits != int'(slot_write))
          fail($sformatf("%s of %h took %0d wait states, expected %0d", write ? "write" : "read", addr, waits, int'(slot_write)));
        if (!write && $isunknown(rdata)) fail($sformatf("read of %h returned %h", addr, rdata));
        @(hclk_drive);
        if (ahb_low_at_edge) cut = 1'b1;
        else if (write) apply_write(addr, wdata);
      end
    end
    ahb_wdata     = random32();
    last_progress = cycle;
    bus_busy      = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          cut;
    ahb_access(1'b1, addr, data, 1'b0, unused, cut);
    if (cut) fail($sformatf("write of %h cut by a reset", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit cut;
    ahb_access(1'b0, addr, '0, 1'b0, data, cut);
    if (cut) fail($sformatf("read of %h cut by a reset", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] fields);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & fields) !== (expected & fields))
      fail($sformatf("register %h reads %h, expected %h (fields %h)", addr, data, expected, fields));
  endtask

  task automatic check_registers();
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_CTRL, '0, '1);
    reg_expect(REG_IDLE, shadow_idle, '1);
    reg_expect(REG_SLOT0, shadow_slot[0], '1);
    reg_expect(REG_SLOT1, shadow_slot[1], '1);
  endtask

  // A status value is at most 32 clk cycles old, and a read in the cycle in
  // which a status word lands may give the word before, so each counter is
  // read twice
  task automatic check_counters();
    int errors_saturated;
    wait_clk(100);
    errors_saturated = errors_since > 65535 ? 65535 : errors_since;
    for (int i = 0; i < 2; i++) begin
      reg_expect(REG_RUNS, 32'(runs_since), 32'h0000_FFFF);
      reg_expect(REG_ERRORS, 32'(errors_saturated), 32'h0000_FFFF);
      reg_expect(REG_ENTRIES, 32'(entries_since), '1);
      reg_expect(REG_STATUS, 32'h4, 32'h7);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic void count_open_ports();
    for (int p = 0; p < PORTS; p++) begin
      high_at_last_fall[p] = port_value(p) === 1'b1;
      if (high_at_last_fall[p]) high_at_fall[p]++;
    end
  endfunction

  // Returns at the clk drive point where rst_n rises, held low for exactly
  // the given number of clk edges
  task automatic clk_reset(int cycles, bit now = 1'b0);
    if (!now) @(clk_drive);
    count_open_ports();
    rst_n = 1'b0;
    repeat (cycles) @(clk_drive);
    rst_n = 1'b1;
  endtask

  // ahb_resetn is synchronous, so it moves at hclk drive points, low for
  // exactly the given number of hclk edges. With offer set, a write is
  // presented in every cycle of the reset. Returns at the drive point where
  // ahb_resetn rises, so that the caller can present a transfer in the first
  // cycle after it.
  logic [11:0] offer_addr [4];
  logic [31:0] offer_data [4];

  task automatic ahb_reset(int cycles, bit offer, bit wait_bus = 1'b1);
    while (wait_bus && bus_busy) @(hclk_drive);
    if (wait_bus) bus_busy = 1'b1;
    @(hclk_drive);
    ahb_before_fall = {ahb_readyout, ahb_resp, ahb_rdata};
    ahb_fall_check  = hclk_armed;
    ahb_resetn      = 1'b0;
    ahb_resets++;
    transfers_in_ahb_reset = 0;
    for (int i = 0; i < cycles; i++) begin
      if (offer) begin
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = 1'b1;
        ahb_size  = 3'b010;
        ahb_addr  = offer_addr[i % 4];
        ahb_wdata = offer_data[(i + 3) % 4];
        offered_in_reset++;
      end
      @(hclk_drive);
    end
    if (offer) begin
      bus_idle();
      ahb_wdata = offer_data[(cycles + 3) % 4];
    end
    ahb_resetn = 1'b1;
    if (wait_bus) bus_busy = 1'b0;
  endtask

  task automatic reset_both(int clk_cycles, int hclk_cycles);
    fork
      clk_reset(clk_cycles);
      ahb_reset(hclk_cycles, 1'b0);
    join
    source_clear();
  endtask

  // ahb_resetn is low from time 0 and rst_n falls before the first clk
  // edge, on a state that the bench does not know. Both are held for their
  // minimum lengths.
  // The logic runs one clk edge on its power-up state before its reset, and
  // the RTL's own assertions, which hold only after a reset, are switched off
  // until the logic has taken it.
  task automatic power_up();
    ahb_resets++;
    $assertoff(0);
    #(clk_period / 10.0);
    note($sformatf("before the first reset: row_ready %b, pri_valid %b, idx_valid %b", row_ready, pri_valid, idx_valid));
    count_open_ports();
    rst_n = 1'b0;
    fork
      begin
        repeat (RESET_EDGE) @(clk_drive);
        $asserton(0);
      end
      begin
        repeat (MIN_CLK_CYCLES) @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (MIN_HCLK_CYCLES) @(hclk_drive);
        ahb_resetn = 1'b1;
      end
    join
    source_clear();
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

  task automatic source_clear();
    source_queue.delete();
    source_busy = 1'b0;
    gap_left    = 0;
    row_valid   = 1'b0;
  endtask

  task automatic wait_source_idle();
    while (!source_idle() && !abort_play) @(clk_drive);
  endtask

  task automatic wait_quiet(int quiet_cycles);
    while (player_running || !source_idle() || pri_expect.size() != 0 || cycle - last_idx_cycle < quiet_cycles)
      @(clk_drive);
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

  function automatic int vector_count(string path, logic [271:0] count_word);
    if ($isunknown(count_word) || count_word >= 272'(CASE_WORDS)) begin
      fail($sformatf("vector file %s has no usable record count", path));
      return -1;
    end
    return int'(count_word);
  endfunction

  task automatic load_case(input string folder);
    if (folder == loaded_case) return;
    loaded_case = "";
    if (!read_vectors({folder, "/stim.hex"}, 0)) finish_bench();
    if (!read_vectors({folder, "/pri.hex"}, 1)) finish_bench();
    if (!read_vectors({folder, "/idx.hex"}, 2)) finish_bench();
    stim_count = vector_count({folder, "/stim.hex"}, stim_mem[0]);
    pri_count  = vector_count({folder, "/pri.hex"}, 272'(pri_mem[0]));
    idx_count  = vector_count({folder, "/idx.hex"}, 272'(idx_mem[0]));
    if (stim_count <= 0 || pri_count < 0 || idx_count <= 0) finish_bench();
    for (int i = 1; i <= stim_count; i++)
      if ($isunknown(stim_mem[i]) || stim_mem[i][271:256] == 16'hFFFF) begin
        fail($sformatf("%s/stim.hex: record %0d of %0d is missing", folder, i, stim_count));
        finish_bench();
      end
    for (int i = 1; i <= pri_count; i++)
      if ($isunknown(pri_mem[i]) || pri_mem[i] == '1) begin
        fail($sformatf("%s/pri.hex: record %0d of %0d is missing", folder, i, pri_count));
        finish_bench();
      end
    for (int i = 1; i <= idx_count; i++)
      if ($isunknown(idx_mem[i]) || idx_mem[i][131]) begin
        fail($sformatf("%s/idx.hex: record %0d of %0d is missing", folder, i, idx_count));
        finish_bench();
      end
    loaded_case = folder;
  endtask

  function automatic bit register_holds(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_SLOT0: return (data & SLOT_FIELDS) == shadow_slot[0];
      REG_SLOT1: return (data & SLOT_FIELDS) == shadow_slot[1];
      REG_IDLE:  return (data & IDLE_FIELDS) == shadow_idle;
      default:   return 1'b0;
    endcase
  endfunction

  // The case's replay rules: a write waits for every earlier row, and the
  // next row follows 64 clk cycles after it. With skip_held set, a write of
  // the value that a register already holds is left out.
  task automatic play_ops(bit skip_held);
    logic [271:0] word;
    player_running = 1'b1;
    for (int i = 1; i <= stim_count && !abort_play; i++) begin
      word = stim_mem[i];
      case (int'(word[271:256]))
        1: source_push_beat(word[255:0]);
        2, 3: begin
          wait_source_idle();
          if (abort_play) break;
          if (int'(word[271:256]) == 3) begin
            reg_write(REG_CTRL, 32'h1);
          end else if (!(skip_held && register_holds(word[43:32], word[31:0]))) begin
            reg_write(word[43:32], word[31:0]);
          end else begin
            continue;
          end
          for (int c = 0; c < ROW_WAIT && !abort_play; c++) @(clk_drive);
        end
        4: source_push_gap(int'(word[31:0]));
        5: begin
          wait_source_idle();
          if (word[0]) while (pri_expect.size() != 0 && !abort_play) @(clk_drive);
          pri_hold = word[0] && !abort_play;
        end
        default: fail($sformatf("%s: stimulus record %0d has op %h", loaded_case, i, word[271:256]));
      endcase
    end
    player_running = 1'b0;
  endtask

  function automatic logic [23:0] first_row_sequence();
    for (int i = 1; i <= stim_count; i++)
      if (int'(stim_mem[i][271:256]) == 1 && !stim_mem[i][HDR_IS_OLD]) return stim_mem[i][23:0];
    return '0;
  endfunction

  function automatic void begin_exact();
    pri_index  = 0;
    idx_index  = 0;
    pri_exact  = 1'b1;
    idx_exact  = 1'b1;
    run_offset = runs_since;
    wm_value   = first_row_sequence() - 24'd1;
  endfunction

  task automatic start_player(input string folder);
    load_case(folder);
    begin_exact();
    player_running = 1'b1;
    fork
      play_ops(1'b0);
    join_none
  endtask

  task automatic stop_player();
    abort_play = 1'b1;
    while (player_running) @(clk_drive);
    abort_play = 1'b0;
    pri_hold   = 1'b0;
  endtask

  // One whole case, every pri and idx beat compared, then the counters and
  // registers
  task automatic replay(input string folder, input bit skip_held = 1'b0);
    int start;
    load_case(folder);
    wait_quiet(50);
    note($sformatf("replay of %s", folder));
    begin_exact();
    play_ops(skip_held);
    start = cycle;
    while (pri_exact && (!source_idle() || pri_index < pri_count || idx_index < idx_count)) @(clk_drive);
    if (!pri_exact) begin
      fail($sformatf("replay of %s was cut by a clk reset", folder));
      return;
    end
    wait_clk(300);
    pri_exact = 1'b0;
    idx_exact = 1'b0;
    exact_cases++;
    check_counters();
    check_registers();
  endtask

  // Returns at a clk drive point where the port is high, once the given
  // number of beats has gone in since the call
  task automatic wait_for_port(int port, int rows, int limit);
    int start;
    int start_beats;
    start       = cycle;
    start_beats = beats_in;
    @(clk_drive);
    while ((port_value(port) !== 1'b1 || beats_in - start_beats < rows) && cycle - start < limit) @(clk_drive);
    if (port_value(port) !== 1'b1) fail($sformatf("%s never rose within %0d clk cycles", port_names[port], limit));
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // rst_n alone, with the bus in use through it
  task automatic case_clk_alone();
    power_up();
    replay(traffic_case);
    wait_quiet(100);
    note("rst_n alone for 64 clk cycles, the bus in use");
    fork
      clk_reset(64);
      begin
        wait_clk(24);
        reg_write(REG_IDLE, 32'h0000_0123);
        reg_expect(REG_STATUS, 32'h2, 32'h2);
        reg_expect(REG_RUNS, '0, '1);
        reg_expect(REG_ENTRIES, '0, '1);
        if (rst_n !== 1'b0) fail("the bus accesses in rst_n did not end before its release");
      end
    join
    reg_expect(REG_IDLE, 32'h0000_0123, '1);
    reg_write(REG_IDLE, 32'h0);
    replay(traffic_case);
  endtask

  // ahb_resetn alone: the registers return to their reset values and the
  // counts of the clk domain are kept
  task automatic case_ahb_alone();
    logic [31:0] data;
    int          reads;
    power_up();
    replay(traffic_case);
    wait_quiet(100);
    note("ahb_resetn alone for 8 hclk cycles");
    ahb_reset(8, 1'b0);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_SLOT0, '0, '1);
    reg_expect(REG_SLOT1, '0, '1);
    reg_expect(REG_IDLE, '0, '1);
    reads = 0;
    do begin
      reg_read(REG_RUNS, data);
      reads++;
      if (data[15:0] != 16'(runs_since) && data[15:0] != 16'd0)
        fail($sformatf("RUNS reads %0d after an ahb reset alone, expected 0 or %0d", data[15:0], runs_since));
    end while (data[15:0] != 16'(runs_since) && reads < 20);
    if (data[15:0] != 16'(runs_since)) fail($sformatf("RUNS still reads %0d after %0d reads", data[15:0], reads));
    replay(traffic_case);
  endtask

  // Resets while rows go in and beats leave, with stalls on both readies
  task automatic case_mid_traffic();
    power_up();
    if (pri_stall_percent == 0) pri_stall_percent = 30;
    if (idx_stall_percent == 0) idx_stall_percent = 30;

    note("rst_n with row_ready high and a row offered");
    start_player(traffic_case);
    wait_for_port(0, 40, 20000);
    while (!(row_valid === 1'b1 && row_ready === 1'b1)) @(clk_drive);
    fork
      clk_reset(MIN_CLK_CYCLES + 3, 1'b1);
      stop_player();
    join
    source_clear();
    if (!high_at_last_fall[0]) fail("row_ready was not high when rst_n fell");

    note("rst_n with pri_valid high");
    start_player(traffic_case);
    wait_for_port(1, 60, 20000);
    fork
      clk_reset(MIN_CLK_CYCLES + 5, 1'b1);
      stop_player();
    join
    source_clear();
    if (!high_at_last_fall[1]) fail("pri_valid was not high when rst_n fell");

    note("rst_n with idx_valid high");
    start_player(traffic_case);
    wait_for_port(2, 200, 40000);
    fork
      clk_reset(MIN_CLK_CYCLES, 1'b1);
      stop_player();
    join
    source_clear();
    if (!high_at_last_fall[2]) fail("idx_valid was not high when rst_n fell");

    // The clk domain keeps going; the word resent after the reset closes the
    // run in progress, so this traffic is not compared with the case
    note("ahb_resetn for 16 hclk cycles while rows go in and beats leave");
    start_player(traffic_case);
    wait_for_port(2, 200, 40000);
    idx_exact = 1'b0;
    pri_exact = 1'b0;
    ahb_reset(16, 1'b1);
    if (transfers_in_ahb_reset <= 0) fail("no clk-port transfer while ahb_resetn was low");
    note($sformatf("%0d clk-port transfers while ahb_resetn was low", transfers_in_ahb_reset));
    transfers_in_ahb_reset = -1;
    stop_player();
    wait_quiet(3000);

    note("both resets with idx_valid high");
    start_player(traffic_case);
    wait_for_port(2, 200, 40000);
    idx_exact = 1'b0;
    pri_exact = 1'b0;
    fork
      clk_reset(MIN_CLK_CYCLES + 1, 1'b1);
      ahb_reset(MIN_HCLK_CYCLES + 1, 1'b1);
      stop_player();
    join
    source_clear();
    if (!high_at_last_fall[2]) fail("idx_valid was not high when both resets fell");

    pri_stall_percent = 20;
    idx_stall_percent = 20;
    replay(traffic_case);
  endtask

  // A row offered through rst_n is taken once row_ready opens, and a bus
  // transfer in the first hclk cycle after ahb_resetn is taken with the
  // reset values
  task automatic case_first_access();
    logic [255:0] beat;
    logic [31:0]  data;
    bit           cut;
    int           entries_wanted;

    power_up();
    replay(short_case);
    wait_quiet(100);

    note("a row offered from the cycle in which rst_n falls");
    beat              = random256();
    beat[23:0]        = wm_value + 24'd1;
    beat[57:56]       = 2'b00;
    entries_wanted    = int'(shadow_slot[0][31]) + int'(shadow_slot[1][31]);
    @(clk_sample);
    source_push_beat(beat);
    clk_reset(MIN_CLK_CYCLES);
    if (!(source_busy && row_valid === 1'b1 && row_data === beat)) fail("the row was not offered when rst_n rose");
    while (source_busy) @(clk_drive);
    note($sformatf("the row was taken %0d clk edges after rst_n rose", rise_edges));
    while (pri_expect.size() != 0) @(clk_drive);
    reg_write(REG_CTRL, 32'h1);
    for (int c = 0; c < 5000 && runs_since == 0; c++) @(clk_drive);
    wait_quiet(300);
    if (runs_since != 1 || entries_since != entries_wanted)
      fail($sformatf("the row gave %0d runs and %0d entries, expected 1 and %0d", runs_since, entries_since, entries_wanted));
    if (int'(last_descriptor[111:101]) != entries_wanted || !last_descriptor[1])
      fail($sformatf("descriptor of the row's run: %h", last_descriptor));

    note("a read of SLOT0 in the first hclk cycle after ahb_resetn");
    ahb_reset(MIN_HCLK_CYCLES, 1'b1);
    ahb_access(1'b0, REG_SLOT0, '0, 1'b1, data, cut);
    if (cut || data !== '0) fail($sformatf("first read after ahb_resetn: cut %b, SLOT0 %h, expected 0", cut, data));
    else first_cycle_taken++;
    reg_expect(REG_SLOT1, '0, '1);
    reg_expect(REG_IDLE, '0, '1);

    note("a write of IDLE in the first hclk cycle after ahb_resetn");
    ahb_reset(MIN_HCLK_CYCLES, 1'b1);
    ahb_access(1'b1, REG_IDLE, 32'h0000_0455, 1'b1, data, cut);
    if (cut) fail("first write after ahb_resetn was cut");
    reg_expect(REG_IDLE, 32'h0000_0455, '1);
    if (!cut && shadow_idle == 32'h0000_0455) first_cycle_taken++;

    note("a write of SLOT1 in the first hclk cycle after ahb_resetn");
    ahb_reset(MIN_HCLK_CYCLES + 2, 1'b1);
    ahb_access(1'b1, REG_SLOT1, slot_word(33, 16, 2, 1), 1'b1, data, cut);
    if (cut) fail("first slot write after ahb_resetn was cut");
    reg_expect(REG_SLOT1, slot_word(33, 16, 2, 1), '1);
    reg_expect(REG_SLOT0, '0, '1);
    reg_expect(REG_IDLE, '0, '1);
    if (!cut && shadow_slot[1] == slot_word(33, 16, 2, 1)) first_cycle_taken++;

    replay(short_case);
  endtask

  // Each reset at its minimum length, alone and together, at both clk
  // phases against hclk
  task automatic case_min_length();
    power_up();
    replay(short_case);
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("rst_n alone for %0d clk cycles, phase %0d", MIN_CLK_CYCLES, phase));
      @(hclk_drive);
      wait_clk(phase);
      clk_reset(MIN_CLK_CYCLES);
      replay(short_case);

      note($sformatf("ahb_resetn alone for %0d hclk cycles, phase %0d", MIN_HCLK_CYCLES, phase));
      @(hclk_drive);
      wait_clk(phase);
      ahb_reset(MIN_HCLK_CYCLES, 1'b1);
      replay(short_case);

      note($sformatf("both at their minimum lengths, phase %0d", phase));
      @(hclk_drive);
      wait_clk(phase);
      reset_both(MIN_CLK_CYCLES, MIN_HCLK_CYCLES);
      replay(short_case);
    end
    replay(traffic_case);
  endtask

  // Both resets together, and each inside the other
  task automatic case_both();
    power_up();
    replay(short_case);

    note("both resets, falling and rising together");
    @(hclk_drive);
    fork
      clk_reset(2 * MIN_HCLK_CYCLES * 2);
      ahb_reset(2 * MIN_HCLK_CYCLES, 1'b1);
    join
    replay(short_case);

    note("ahb_resetn inside rst_n");
    fork
      clk_reset(64);
      begin
        wait_clk(10);
        ahb_reset(8, 1'b1);
      end
    join
    replay(short_case);

    note("rst_n inside ahb_resetn");
    fork
      ahb_reset(32, 1'b1);
      begin
        wait_clk(12);
        clk_reset(MIN_CLK_CYCLES + 4);
      end
    join
    replay(short_case);

    note("rst_n first, ahb_resetn released last");
    fork
      clk_reset(MIN_CLK_CYCLES);
      begin
        wait_clk(9);
        ahb_reset(MIN_HCLK_CYCLES + 6, 1'b1);
      end
    join
    replay(traffic_case);
  endtask

  // The power-up reset alone, from the simulator's random start in two
  // states or from unknowns in four
  task automatic case_random_start();
    power_up();
    replay(traffic_case);
  endtask

  // rst_n at each clk cycle after a slot write, while a second write
  // follows, so that it falls in every cycle of both words' crossings and at
  // every phase of the status word. The rows then run without the case's
  // writes, on the configuration resent after the reset.
  task automatic case_handshake_clk();
    logic [31:0] case_slot [2];
    power_up();
    replay(short_case);
    case_slot[0] = shadow_slot[0];
    case_slot[1] = shadow_slot[1];
    for (int k = 0; k < 56; k++) begin
      note($sformatf("rst_n %0d clk cycles after a slot write", k));
      reg_write(REG_SLOT0, slot_word(80, 12, 2, 0));
      reg_write(REG_SLOT1, slot_word(81, 24, 1, 1));
      wait_clk(100);
      reg_write(REG_SLOT0, case_slot[0]);
      fork
        reg_write(REG_SLOT1, case_slot[1]);
        begin
          wait_clk(k);
          clk_reset(MIN_CLK_CYCLES);
        end
      join
      replay(short_case, 1'b1);
    end
  endtask

  // ahb_resetn at each hclk cycle around a configuration write, from inside
  // its data phase to past its crossing
  task automatic case_handshake_ahb();
    logic [31:0] data;
    bit          cut;
    power_up();
    replay(short_case);
    for (int k = -2; k < 24; k++) begin
      note($sformatf("ahb_resetn %0d hclk cycles after a slot write", k));
      reg_write(REG_SLOT1, slot_word(81, 24, 1, 1));
      wait_clk(100);
      if (k < 0) begin
        fork
          ahb_access(1'b1, REG_SLOT0, slot_word(80, 12, 2, 0), 1'b0, data, cut);
          begin
            @(hclk_drive);
            wait_hclk(k + 2);
            ahb_reset(MIN_HCLK_CYCLES, 1'b0, 1'b0);
          end
        join
        if (!cut) fail("the slot write was not cut by ahb_resetn");
      end else begin
        reg_write(REG_SLOT0, slot_word(80, 12, 2, 0));
        wait_hclk(k);
        ahb_reset(MIN_HCLK_CYCLES, 1'b0);
      end
      reg_expect(REG_SLOT0, '0, '1);
      reg_expect(REG_SLOT1, '0, '1);
      replay(short_case);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Falls of rst_n swept over a transfer
  // ---------------------------------------------------------------------------

  // Each sweep lowers rst_n at every clk drive point of one transfer, after a
  // first pass without a reset has given its length. The state of the port at
  // each fall is sorted into the classes below, and every class of a sweep
  // must be met at least once.
  localparam int CLASSES          = 5;
  localparam int ROW_HOLD_RELEASE = 20;
  localparam int BEAT_HOLD        = 3;
  localparam int SWEEP_LIMIT      = 400;

  string        class_names [CLASSES];
  int           class_hits [CLASSES];
  int           sweep_falls;
  int           sweep_moved;
  logic [23:0]  next_sequence;
  bit           reference_ready [SWEEP_LIMIT + 1];
  bit           sequence_running;

  function automatic void classes_named(string n0, string n1, string n2, string n3, string n4);
    class_names[0] = n0;
    class_names[1] = n1;
    class_names[2] = n2;
    class_names[3] = n3;
    class_names[4] = n4;
    for (int i = 0; i < CLASSES; i++) class_hits[i] = 0;
    sweep_falls = 0;
    sweep_moved = 0;
  endfunction

  function automatic void class_met(int which);
    class_hits[which]++;
  endfunction

  function automatic void sweep_summary(string sweep);
    string line;
    line = "";
    for (int i = 0; i < CLASSES; i++) begin
      line = {line, $sformatf("%s%s %0d", i == 0 ? "" : ", ", class_names[i], class_hits[i])};
      if (class_hits[i] == 0) fail($sformatf("%s sweep never lowered rst_n with %s", sweep, class_names[i]));
    end
    $display("reset_ports: %s sweep: %0d falls of rst_n: %s", sweep, sweep_falls, line);
    if (sweep_moved > 0) note($sformatf("%s sweep: %0d falls met a state other than the first pass's", sweep, sweep_moved));
  endfunction

  function automatic logic [255:0] sweep_row(bit flagged);
    logic [255:0] beat;
    beat                  = random256();
    next_sequence         = next_sequence + 24'd1;
    beat[23:0]            = next_sequence;
    beat[HDR_OLD_FOLLOWS] = flagged;
    beat[HDR_IS_OLD]      = 1'b0;
    return beat;
  endfunction

  // The old-version beat keeps the row's sequence and locator and carries
  // other columns
  function automatic logic [255:0] old_version(logic [255:0] row);
    logic [255:0] beat;
    beat                  = random256();
    beat[63:0]            = row[63:0];
    beat[HDR_OLD_FOLLOWS] = 1'b0;
    beat[HDR_IS_OLD]      = 1'b1;
    return beat;
  endfunction

  // Returns once row_ready is open, every row taken has left and the given
  // number of quiet clk cycles has passed
  task automatic wait_settled(int quiet);
    while (row_ready !== 1'b1 || !source_idle() || pri_expect.size() != 0) @(clk_drive);
    wait_clk(quiet);
  endtask

  // The beat offered when rst_n falls stays offered, and must be the one
  // row taken once row_ready opens
  task automatic sweep_reset(bit keep_offered);
    int beats_before;
    source_queue.delete();
    gap_left = 0;
    if (!keep_offered) source_clear();
    beats_before = beats_in;
    sweep_falls++;
    clk_reset(MIN_CLK_CYCLES, 1'b1);
    pri_hold = 1'b0;
    idx_hold = 1'b0;
    if (source_busy) begin
      while (source_busy) @(clk_drive);
      if (beats_in != beats_before + 1)
        fail($sformatf("%0d beats taken after the fall of rst_n, expected the one offered", beats_in - beats_before));
    end else if (beats_in != beats_before) begin
      fail($sformatf("%0d beats taken after the fall of rst_n with none offered", beats_in - beats_before));
    end
  endtask

  // Rows back to back with pri_ready held low for their first 20 clk cycles,
  // so that the pass-through and the skid buffer fill and row_ready falls,
  // then rises again. The second row is flagged and its old-version beat
  // follows it.
  task automatic row_pass(int offset, output int length);
    logic [255:0] flagged;
    int           c;
    wait_settled(8);
    pri_hold = 1'b1;
    source_push_beat(sweep_row(1'b0));
    flagged = sweep_row(1'b1);
    source_push_beat(flagged);
    source_push_beat(old_version(flagged));
    for (int i = 0; i < 9; i++) source_push_beat(sweep_row(1'b0));
    @(clk_drive);
    c = 0;
    forever begin
      if (c == ROW_HOLD_RELEASE) pri_hold = 1'b0;
      if (offset < 0) begin
        reference_ready[c] = row_ready === 1'b1;
        if (source_idle()) break;
      end else if (c == offset) begin
        if ((row_ready === 1'b1) != reference_ready[c]) sweep_moved++;
        if (row_valid === 1'b1 && row_ready === 1'b1) class_met(0);
        if (took_row) class_met(1);
        if (row_valid === 1'b1 && row_ready === 1'b0 && pri_hold) class_met(2);
        if (!reference_ready[c] && reference_ready[c + 1]) class_met(3);
        if (row_valid === 1'b1 && row_data[HDR_IS_OLD] && pending_flagged) class_met(4);
        sweep_reset(1'b1);
        break;
      end
      @(clk_drive);
      c++;
      if (c >= SWEEP_LIMIT) begin
        fail("the row sequence did not end");
        break;
      end
    end
    length = c;
  endtask

  // rst_n falls in each cycle of a sequence of row beats
  task automatic case_row_sweep();
    int length;
    int unused;
    power_up();
    replay(short_case);
    next_sequence = wm_value + 24'd16;
    classes_named("row offered with row_ready high", "row taken at the edge before",
                  "row offered with the path full", "row_ready rising at the next edge",
                  "old-version beat offered after its flagged row");
    row_pass(-1, length);
    note($sformatf("row sequence: %0d clk cycles from the first beat offered to the last taken", length));
    reference_ready[length + 1] = 1'b1;
    for (int k = 0; k <= length + 1; k++) row_pass(k, unused);
    sweep_summary("row");
    wait_settled(8);
    clk_reset(MIN_CLK_CYCLES);
    replay(short_case);
  endtask

  // One row, whose beat is held on pri_* against pri_ready low for three
  // cycles and then taken
  task automatic pri_pass(int offset, inout int release_at, output int length);
    int c;
    int taken_at;
    wait_settled(8);
    pri_hold = 1'b1;
    source_push_beat(sweep_row(1'b0));
    @(clk_drive);
    c        = 0;
    taken_at = -1;
    forever begin
      if (offset < 0 && release_at < 0 && pri_valid === 1'b1) release_at = c + BEAT_HOLD;
      if (c == release_at) pri_hold = 1'b0;
      if (offset < 0) begin
        if (took_pri && taken_at < 0) taken_at = c;
        if (taken_at >= 0 && c >= taken_at + 1) break;
      end else if (c == offset) begin
        if (pri_valid === 1'b1 && sampled_pri_valid !== 1'b1 && pri_ready === 1'b0) class_met(0);
        if (pri_valid === 1'b1 && sampled_pri_valid === 1'b1 && pri_ready === 1'b0) class_met(1);
        if (pri_valid === 1'b1 && pri_ready === 1'b1) class_met(2);
        if (took_pri) class_met(3);
        if (pri_valid === 1'b0 && pri_expect.size() != 0) class_met(4);
        sweep_reset(1'b1);
        break;
      end
      @(clk_drive);
      c++;
      if (c >= SWEEP_LIMIT) begin
        fail("the pri beat was never taken");
        break;
      end
    end
    length = c;
  endtask

  // rst_n falls in each cycle of a beat on pri_*, from the row offered to
  // the cycle after the beat is taken
  task automatic case_pri_sweep();
    int length;
    int unused;
    int release_at;
    power_up();
    replay(short_case);
    next_sequence = wm_value + 24'd16;
    classes_named("pri_valid in its first cycle with pri_ready low", "pri_valid held with pri_ready low",
                  "pri beat offered with pri_ready high", "pri beat taken at the edge before",
                  "row in the pipeline with pri_valid low");
    release_at = -1;
    pri_pass(-1, release_at, length);
    note($sformatf("pri sequence: %0d clk cycles, pri_ready raised at cycle %0d", length, release_at));
    for (int k = 0; k <= length; k++) pri_pass(k, release_at, unused);
    sweep_summary("pri");
    wait_settled(8);
    clk_reset(MIN_CLK_CYCLES);
    replay(short_case);
  endtask

  // Two rows and a FLUSH give a run of entries, whose first beat is held on
  // idx_* against idx_ready low for three cycles. The start is aligned to an
  // hclk drive point, so that the FLUSH crosses at the same phase each time.
  task automatic flush_sequence();
    sequence_running = 1'b1;
    source_push_beat(sweep_row(1'b0));
    source_push_beat(sweep_row(1'b0));
    wait_source_idle();
    while (pri_expect.size() != 0) @(clk_drive);
    reg_write(REG_CTRL, 32'h1);
    sequence_running = 1'b0;
  endtask

  task automatic idx_pass(int offset, inout int rise_at, inout int release_at, output int length);
    int c;
    int seen_rise;
    wait_settled(8);
    wait_clk(200);
    @(hclk_drive);
    @(clk_drive);
    idx_hold = 1'b1;
    fork
      flush_sequence();
    join_none
    c         = 0;
    seen_rise = -1;
    forever begin
      if (seen_rise < 0 && idx_valid === 1'b1) seen_rise = c;
      if (offset < 0 && rise_at < 0 && seen_rise >= 0) begin
        rise_at    = seen_rise;
        release_at = seen_rise + BEAT_HOLD;
      end
      if (c == release_at) idx_hold = 1'b0;
      if (offset < 0) begin
        if (release_at >= 0 && c >= release_at + 4) break;
      end else if (c == offset) begin
        if (offset >= rise_at && seen_rise != rise_at) sweep_moved++;
        if (idx_valid === 1'b1 && sampled_idx_valid !== 1'b1 && idx_ready === 1'b0) class_met(0);
        if (idx_valid === 1'b1 && sampled_idx_valid === 1'b1 && idx_ready === 1'b0) class_met(1);
        if (idx_valid === 1'b1 && idx_ready === 1'b1) class_met(2);
        if (took_idx) class_met(3);
        if (idx_valid === 1'b0 && seen_rise < 0) class_met(4);
        while (sequence_running) @(clk_drive);
        sweep_reset(1'b0);
        break;
      end
      @(clk_drive);
      c++;
      if (c >= 20 * SWEEP_LIMIT) begin
        fail("the run's first idx beat never came");
        break;
      end
    end
    idx_hold = 1'b0;
    length   = c;
  endtask

  // rst_n falls in each cycle of the first beat of a run on idx_*, from two
  // cycles before it is shown to the cycle after the next beat is taken
  task automatic case_idx_sweep();
    int length;
    int rise_at;
    int release_at;
    power_up();
    replay(short_case);
    next_sequence = wm_value + 24'd16;
    classes_named("idx_valid in its first cycle with idx_ready low", "idx_valid held with idx_ready low",
                  "idx beat offered with idx_ready high", "idx beat taken at the edge before",
                  "run closing with idx_valid low");
    rise_at    = -1;
    release_at = -1;
    idx_pass(-1, rise_at, release_at, length);
    wait_quiet(200);
    note($sformatf("idx sequence: first beat shown %0d clk cycles after the start, idx_ready raised at cycle %0d",
                   rise_at, release_at));
    for (int k = rise_at - 2; k <= release_at + 2; k++) begin
      idx_pass(k, rise_at, release_at, length);
      wait_quiet(50);
    end
    sweep_summary("idx");
    replay(short_case);
  endtask

  // ---------------------------------------------------------------------------
  // row_ready and the first configuration word
  // ---------------------------------------------------------------------------

  // Both resets fall together, and ahb_resetn rises from 4 hclk cycles before
  // rst_n to 16 after it, so that the configuration word resent after the
  // reset arrives at a different time each time. A row is offered from the
  // fall. Three resets of rst_n alone follow.
  task automatic case_ready_wait();
    power_up();
    replay(short_case);
    next_sequence = wm_value + 24'd16;
    for (int d = -4; d <= 16; d++) begin
      note($sformatf("ahb_resetn rises %0d hclk cycles after rst_n", d));
      wait_settled(8);
      source_push_beat(sweep_row(1'b0));
      @(clk_drive);
      @(hclk_drive);
      fork
        clk_reset(MIN_CLK_CYCLES);
        ahb_reset(MIN_CLK_CYCLES / 2 + d, 1'b1);
      join
      while (!source_idle()) @(clk_drive);
    end
    for (int i = 0; i < 3; i++) begin
      note("rst_n alone, with a row offered");
      wait_settled(8);
      source_push_beat(sweep_row(1'b0));
      @(clk_drive);
      clk_reset(MIN_CLK_CYCLES + i);
      while (!source_idle()) @(clk_drive);
    end
    wait_settled(8);
    replay(short_case);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic for a copy released before the logic
  // ---------------------------------------------------------------------------

  // rst_n falls in mid-traffic with each port open in turn, and ahb_resetn is
  // held 8 clk cycles past it, so that row_ready must stay low after the
  // copies release. Run on a damaged copy whose port reset copies release
  // before u_reset_sync, the case shows whether the ports can tell.
  task automatic case_early_release();
    power_up();
    replay(short_case);
    if (pri_stall_percent == 0) pri_stall_percent = 20;
    if (idx_stall_percent == 0) idx_stall_percent = 20;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("rst_n with %s high, ahb_resetn held past it", port_names[p]));
      start_player(traffic_case);
      wait_for_port(p, p == 2 ? 200 : 40, 40000);
      if (p == 0) while (!(row_valid === 1'b1 && row_ready === 1'b1)) @(clk_drive);
      fork
        clk_reset(MIN_CLK_CYCLES, 1'b1);
        ahb_reset(MIN_CLK_CYCLES / 2 + 4, 1'b1);
        stop_player();
      join
      source_clear();
      if (!high_at_last_fall[p]) fail($sformatf("%s was not high when rst_n fell", port_names[p]));
    end
    replay(traffic_case);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    case_name         = "clk_alone";
    traffic_case      = "tests/cases/reset_traffic_f10";
    short_case        = "build/checks/reset_ports/cases/reset_short_f10";
    seed              = 1;
    clk_period        = 1.0;
    hclk_period       = 2.0;
    hclk_phase        = 0.3;
    max_cycles        = 3_000_000;
    stall_limit       = 30_000;
    error_limit       = 10;
    pri_stall_percent = 0;
    pri_stall_hold    = 4;
    idx_stall_percent = 0;
    idx_stall_hold    = 6;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("traffic_case=%s", traffic_case));
    void'($value$plusargs("short_case=%s", short_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hclk_phase=%f", hclk_phase));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("pri_stall=%d", pri_stall_percent));
    void'($value$plusargs("idx_stall=%d", idx_stall_percent));
    $timeformat(-9, 3, " ns", 12);

    // Bench state, set here because a random start fills it too
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'd6364136223846793005;
    error_count     = 0;
    cycle           = 0;
    last_progress   = 0;
    port_names[0]   = "row_ready";
    port_names[1]   = "pri_valid";
    port_names[2]   = "idx_valid";
    clk_armed       = 1'b0;
    clk_closed      = 1'b0;
    rise_edges      = 0;
    clk_resets      = 0;
    closed_samples  = 0;
    for (int p = 0; p < PORTS; p++) begin
      open_pending[p]  = 1'b0;
      earliest_open[p] = 1_000_000;
      latest_open[p]   = 0;
      high_at_fall[p]  = 0;
    end
    hclk_armed        = 1'b0;
    ahb_low_at_edge   = 1'b0;
    ahb_resets        = 0;
    ahb_reset_samples = 0;
    ahb_fall_check    = 1'b0;
    first_cycle_taken = 0;
    offered_in_reset  = 0;
    transfers_in_ahb_reset = -1;
    source_busy       = 1'b0;
    gap_left          = 0;
    beats_in          = 0;
    take_row          = 1'b0;
    take_pri          = 1'b0;
    take_idx          = 1'b0;
    pri_waiting       = 1'b0;
    idx_waiting       = 1'b0;
    pri_hold          = 1'b0;
    idx_hold          = 1'b0;
    ready_waiting     = 1'b0;
    ahb_release_cycle = 0;
    ready_word_min    = 1_000_000;
    ready_word_max    = 0;
    ready_word_samples = 0;
    hclk_resetting    = 1'b1;
    took_row          = 1'b0;
    took_pri          = 1'b0;
    took_idx          = 1'b0;
    pri_stall_left    = 0;
    idx_stall_left    = 0;
    runs_since        = 0;
    rows_since        = 0;
    entries_since     = 0;
    errors_since      = 0;
    pending_flagged   = 1'b0;
    last_idx_cycle    = 0;
    last_descriptor   = '0;
    wm_value          = '0;
    shadow_slot[0]    = '0;
    shadow_slot[1]    = '0;
    shadow_idle       = '0;
    bus_busy          = 1'b0;
    loaded_case       = "";
    pri_exact         = 1'b0;
    idx_exact         = 1'b0;
    abort_play        = 1'b0;
    player_running    = 1'b0;
    exact_cases       = 0;
    exact_beats       = 0;
    next_sequence     = '0;
    sequence_running  = 1'b0;
    for (int i = 0; i < 4; i++) offer_data[i] = slot_word(100 + i, 4 * i, 2, 0);
    offer_addr[0] = REG_SLOT0;
    offer_addr[1] = REG_SLOT1;
    offer_addr[2] = REG_IDLE;
    offer_addr[3] = REG_CTRL;

    run_clocks();
    note($sformatf("seed %0d, hclk phase %0.3f ns", seed, hclk_phase));
    case (case_name)
      "clk_alone":     case_clk_alone();
      "ahb_alone":     case_ahb_alone();
      "mid_traffic":   case_mid_traffic();
      "first_access":  case_first_access();
      "min_length":    case_min_length();
      "both":          case_both();
      "random_start":  case_random_start();
      "handshake_clk": case_handshake_clk();
      "handshake_ahb": case_handshake_ahb();
      "row_sweep":     case_row_sweep();
      "pri_sweep":     case_pri_sweep();
      "idx_sweep":     case_idx_sweep();
      "ready_wait":    case_ready_wait();
      "early_release": case_early_release();
      default:         fail($sformatf("unknown case %s", case_name));
    endcase

    wait_quiet(300);
    if (pri_expect.size() != 0) fail($sformatf("%0d rows taken never left on pri", pri_expect.size()));
    if (clk_resets == 0 || closed_samples == 0 || ahb_resets == 0 || ahb_reset_samples == 0)
      fail("a reset window was never sampled");
    finish_bench();
  end

endmodule
