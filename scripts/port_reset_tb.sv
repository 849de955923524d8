// ============================================================================
// port_reset_tb.sv   Port reset cases of the row, pri and idx ports
// ============================================================================

`timescale 1ns / 1ps

module port_reset_tb;

  localparam logic [11:0] REG_CTRL  = 12'h004;
  localparam logic [11:0] REG_IDLE  = 12'h008;
  localparam logic [11:0] REG_SLOT0 = 12'h010;
  localparam logic [11:0] REG_SLOT1 = 12'h014;

  // Slot 0 unsigned 4 bytes at offset 8, slot 1 signed 2 bytes at offset 12
  localparam logic [31:0] SLOT0_WORD = 32'h8108_0200;
  localparam logic [31:0] SLOT1_WORD = 32'h820C_0101;
  localparam logic [31:0] IDLE_WORD  = 32'd40;

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  localparam int REPORTS = 10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // hclk is offset so that its edges never meet those of clk
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         rst_n;
  logic         ahb_resetn;
  logic         test_mode  = 1'b0;
  logic         row_valid  = 1'b0;
  logic         row_ready;
  logic [255:0] row_data   = '0;
  logic         pri_valid;
  logic         pri_ready  = 1'b0;
  logic [255:0] pri_data;
  logic         idx_valid;
  logic         idx_ready  = 1'b0;
  logic [127:0] idx_data;
  logic [1:0]   idx_kind;
  logic         idx_last;
  logic [23:0]  wm_seq     = '0;
  logic         ahb_sel    = 1'b0;
  logic [11:0]  ahb_addr   = '0;
  logic [1:0]   ahb_trans  = 2'b00;
  logic         ahb_write  = 1'b0;
  logic [31:0]  ahb_wdata  = '0;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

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
    .ahb_size     (3'b010),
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
  // Options
  // ---------------------------------------------------------------------------

  string test_name;
  int    seed;
  int    resets;
  int    row_percent;
  int    pri_stall_percent;
  int    idx_stall_percent;
  int    errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTS) $display("%0.3f ns  ERROR: %s", $realtime, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'({$urandom} % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'({$urandom} % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain: commit at the edge, drive a quarter period later, sample a
  // quarter period before the next edge
  // ---------------------------------------------------------------------------

  event clk_drive;
  event clk_sample;

  logic [23:0] next_seq   = 24'd1;
  bit          traffic    = 1'b0;
  bit          idx_force  = 1'b0;
  bit          take_row;
  bit          take_pri;
  bit          take_idx;
  int          cycle;
  int          rows_taken;
  int          pri_beats;
  int          idx_beats;
  int          descriptors;
  logic [1:0]  idx_kind_sampled;
  int          max_cycles;

  function automatic logic [255:0] new_row();
    logic [255:0] row;
    for (int word = 0; word < 8; word++) row[32 * word +: 32] = $urandom;
    row[23:0]  = next_seq;
    row[63:56] = 8'h00;
    return row;
  endfunction

  always begin
    @(posedge clk);
    cycle++;
    if (cycle == max_cycles) begin
      $display("port_reset: FAIL: run reached its limit of %0d clk cycles", max_cycles);
      $error("port_reset: FAIL");
      $finish;
    end
    if (take_row) begin
      rows_taken++;
      next_seq = next_seq + 24'd1;
    end
    if (take_pri) pri_beats++;
    if (take_idx) begin
      idx_beats++;
      if (idx_kind_sampled == KIND_DESCRIPTOR) descriptors++;
    end

    #0.25;
    if (take_row) row_valid = 1'b0;
    if (traffic) begin
      if (!row_valid && random_percent(row_percent)) begin
        row_valid = 1'b1;
        row_data  = new_row();
      end
      wm_seq = next_seq - 24'd1;
      pri_ready = !random_percent(pri_stall_percent);
      if (!idx_force) idx_ready = !random_percent(idx_stall_percent);
    end
    -> clk_drive;

    #0.5;
    take_row = row_valid === 1'b1 && row_ready === 1'b1;
    take_pri = pri_valid === 1'b1 && pri_ready === 1'b1;
    take_idx = idx_valid === 1'b1 && idx_ready === 1'b1;
    idx_kind_sampled = idx_kind;
    -> clk_sample;
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    #0.5;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr  = addr;
    @(posedge hclk);
    #0.5;
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < 16);
    if (ahb_resp !== 1'b0) fail($sformatf("write of %h to %h was refused", data, addr));
    #0.5;
  endtask

  task automatic configure();
    ahb_write_word(REG_SLOT0, SLOT0_WORD);
    ahb_write_word(REG_SLOT1, SLOT1_WORD);
    ahb_write_word(REG_IDLE, IDLE_WORD);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic both_resets();
    fork
      begin
        repeat (16) @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #0.1 ahb_resetn = 1'b1;
      end
    join
  endtask

`ifndef NETLIST

  // ---------------------------------------------------------------------------
  // Late and early copies (RTL only)
  // ---------------------------------------------------------------------------

  // A late copy is modelled by holding its stages clear for some edges after
  // the release, and an early one by setting them for the first edge that
  // samples rst_n high, as if its first stage had sampled 1 well before
  // u_reset_sync.
  int late_resets;
  int early_resets;

  task automatic hold_copy(input int which, input int edges);
    case (which)
      0: force dut.u_reset_sync_row.stage_n = '0;
      1: force dut.u_reset_sync_pri.stage_n = '0;
      default: force dut.u_reset_sync_idx.stage_n = '0;
    endcase
    repeat (edges) @(posedge clk);
    #0.1;
    case (which)
      0: release dut.u_reset_sync_row.stage_n;
      1: release dut.u_reset_sync_pri.stage_n;
      default: release dut.u_reset_sync_idx.stage_n;
    endcase
  endtask

  task automatic set_copies_early();
    @(posedge clk);
    #0.1;
    force dut.u_reset_sync_row.stage_n = '1;
    force dut.u_reset_sync_pri.stage_n = '1;
    force dut.u_reset_sync_idx.stage_n = '1;
    @(posedge clk);
    #0.1;
    release dut.u_reset_sync_row.stage_n;
    release dut.u_reset_sync_pri.stage_n;
    release dut.u_reset_sync_idx.stage_n;
  endtask

  // rst_n low for the given cycles, then the copies released as chosen:
  // 0 as built, 1 late by a random hold of each copy, 2 early
  task automatic clk_reset(input int cycles, input int release_kind);
    int row_hold;
    int pri_hold;
    int idx_hold;
    @(clk_drive);
    rst_n = 1'b0;
    repeat (cycles) @(clk_drive);
    rst_n = 1'b1;
    case (release_kind)
      1: begin
        late_resets++;
        row_hold = random_percent(50) ? random_range(1, 80) : 0;
        pri_hold = random_range(20, 400);
        idx_hold = random_range(200, 4000);
        $display("%0.3f ns  reset %0d: copies held for %0d, %0d and %0d edges after the release",
                 $realtime, late_resets + early_resets, row_hold, pri_hold, idx_hold);
        fork
          hold_copy(0, row_hold);
          hold_copy(1, pri_hold);
          hold_copy(2, idx_hold);
        join_none
      end
      2: begin
        early_resets++;
        $display("%0.3f ns  reset %0d: copies set at the first edge after the release",
                 $realtime, late_resets + early_resets);
        fork
          set_copies_early();
        join_none
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // test=late: traffic with clk resets and late or early copies
  // ---------------------------------------------------------------------------

  task automatic test_late();
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    for (int n = 0; n < resets; n++) begin
      clk_reset(random_range(16, 24), n % 4 == 3 ? 2 : 1);
      repeat (random_range(2000, 6000)) @(posedge clk);
    end
    traffic = 1'b0;
    row_valid = 1'b0;
    pri_ready = 1'b1;
    idx_ready = 1'b1;
    repeat (6000) @(posedge clk);
    $display("late copies: %0d late and %0d early releases, %0d rows, %0d pri beats, %0d idx beats, %0d descriptors",
             late_resets, early_resets, rows_taken, pri_beats, idx_beats, descriptors);
    if (late_resets == 0 || descriptors == 0) fail("no late release or no run left the block");
  endtask

  // ---------------------------------------------------------------------------
  // test=descriptor: a held descriptor beat, then rst_n in the next cycle
  // ---------------------------------------------------------------------------

  // The logic takes its reset at the second edge after rst_n falls, so the
  // third edge of the reset is the fourth edge after the fall.
  localparam int KIND_SETTLED_EDGE = 4;

  task automatic hold_descriptor_and_reset(input int index);
    int edges;
    logic [130:0] held;

    // Every beat before the descriptor is taken at once
    idx_force = 1'b1;
    idx_ready  = 1'b1;
    edges = 0;
    do begin
      @(clk_drive);
      idx_ready = !(idx_valid === 1'b1 && idx_last === 1'b1);
      edges++;
    end while (idx_ready && edges < 50000);
    if (idx_ready) fail($sformatf("case %0d: no descriptor within 50000 cycles", index));
    held = {idx_last, idx_kind, idx_data};
    if (idx_kind !== KIND_DESCRIPTOR) fail($sformatf("held beat has idx_last 1 and idx_kind %b", idx_kind));
    @(clk_sample);
    if ({idx_valid, idx_last, idx_kind, idx_data} !== {1'b1, held})
      fail("held descriptor changed before rst_n fell");

    // rst_n falls at the next drive point, and idx_ready is high from then on
    // so that any valid would be a transfer
    @(clk_drive);
    rst_n     = 1'b0;
    idx_ready = 1'b1;
    $display("%0.3f ns  case %0d: descriptor held, rst_n falls", $realtime, index);
    edges = 0;
    repeat (20) begin
      @(clk_sample);
      if (idx_valid !== 1'b0)
        fail($sformatf("case %0d: idx_valid is %b %0d edges after the fall of rst_n", index, idx_valid, edges));
      if (edges >= KIND_SETTLED_EDGE && (idx_kind !== 2'b00 || idx_last !== 1'b0))
        fail($sformatf("case %0d: idx_kind %b idx_last %b at edge %0d of the reset", index, idx_kind, idx_last, edges));
      if (edges < KIND_SETTLED_EDGE)
        $display("case %0d: edge %0d after the fall: idx_valid %b idx_kind %b idx_last %b",
                 index, edges, idx_valid, idx_kind, idx_last);
      @(posedge clk);
      edges++;
    end
    @(clk_drive);
    rst_n = 1'b1;

    // The first beat after the reset must be an entry
    edges = 0;
    do begin
      @(clk_sample);
      edges++;
    end while (idx_valid !== 1'b1 && edges < 20000);
    if (idx_valid !== 1'b1) fail($sformatf("case %0d: no idx beat within 20000 cycles of the release", index));
    else if (idx_kind !== 2'b00) fail($sformatf("case %0d: first beat after the reset has idx_kind %b", index, idx_kind));
    idx_force = 1'b0;
  endtask

  task automatic test_descriptor();
    traffic = 1'b1;
    for (int n = 1; n <= resets; n++) begin
      repeat (random_range(500, 3000)) @(posedge clk);
      hold_descriptor_and_reset(n);
    end
    traffic = 1'b0;
    row_valid = 1'b0;
    $display("held descriptors: %0d cases, %0d rows, %0d idx beats, %0d descriptors taken",
             resets, rows_taken, idx_beats, descriptors);
  endtask

`else

  // ---------------------------------------------------------------------------
  // test=capture (netlist): rst_n low for one clk cycle with test_mode 1
  // ---------------------------------------------------------------------------

  // Each register's value is the inverse of its flop's QN
  wire ready_flop = ~dut.\u_row_input.ready_register$_SDFF_PP0_ .QN;
  wire pri_flop   = ~dut.\u_pass_through.g_stage[2].main_valid$_SDFF_PP0_ .QN;
  wire idx_flop   = ~dut.\u_index_out.main_valid$_SDFF_PP0_ .QN;

  bit compare = 1'b0;
  int compared;
  int ready_high;
  int pri_high;
  int idx_high;

  int ready_unknown;
  int pri_unknown;
  int idx_unknown;

  // A port must equal its register, and be known, in every cycle after a pulse
  always @(clk_sample) begin
    if (compare) begin
      compared++;
      if (row_ready !== ready_flop) fail($sformatf("row_ready %b, ready_register %b", row_ready, ready_flop));
      if (pri_valid !== pri_flop) fail($sformatf("pri_valid %b, last pass-through valid %b", pri_valid, pri_flop));
      if (idx_valid !== idx_flop) fail($sformatf("idx_valid %b, index output valid %b", idx_valid, idx_flop));
      if ($isunknown(row_ready)) begin
        ready_unknown++;
        fail("row_ready is unknown");
      end
      if ($isunknown(pri_valid)) begin
        pri_unknown++;
        fail("pri_valid is unknown");
      end
      if ($isunknown(idx_valid)) begin
        idx_unknown++;
        fail("idx_valid is unknown");
      end
      ready_high += ready_flop === 1'b1;
      pri_high   += pri_flop === 1'b1;
      idx_high   += idx_flop === 1'b1;
    end
  end

  // One cycle low, so that one edge samples rst_n low, unless the power-up
  // pulse is given more with +first_cycles
  int first_cycles;

  task automatic short_reset(input int index);
    @(clk_drive);
    compare = 1'b0;
    rst_n = 1'b0;
    if (index == 0) repeat (first_cycles - 1) @(clk_drive);
    @(clk_sample);
    if (row_ready !== 1'b0 || pri_valid !== 1'b0 || idx_valid !== 1'b0)
      fail($sformatf("pulse %0d: row_ready %b pri_valid %b idx_valid %b with rst_n low",
                     index, row_ready, pri_valid, idx_valid));
    $display("%0.3f ns  pulse %0d: rst_n low, row_ready %b pri_valid %b idx_valid %b",
             $realtime, index, row_ready, pri_valid, idx_valid);
    @(clk_drive);
    rst_n = 1'b1;
    compare = 1'b1;
  endtask

  task automatic test_capture();
    if (!$value$plusargs("first_cycles=%d", first_cycles)) first_cycles = 1;
    test_mode = 1'b1;
    fork
      short_reset(0);
      begin
        @(posedge hclk);
        #0.1 ahb_resetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.1 ahb_resetn = 1'b1;
      end
    join
    configure();
    traffic = 1'b1;
    for (int n = 1; n <= resets; n++) begin
      repeat (random_range(1500, 2500)) @(posedge clk);
      short_reset(n);
      // The word is sent again on a write, in case the hclk end missed the
      // pulse, which is shorter than the specification's minimum
      ahb_write_word(REG_IDLE, IDLE_WORD);
    end
    repeat (2000) @(posedge clk);
    traffic = 1'b0;
    row_valid = 1'b0;
    pri_ready = 1'b1;
    idx_ready = 1'b1;
    repeat (1500) @(posedge clk);
    $display("capture: %0d cycles compared, registers high in %0d, %0d and %0d of them, %0d rows, %0d pri beats, %0d idx beats",
             compared, ready_high, pri_high, idx_high, rows_taken, pri_beats, idx_beats);
    $display("capture: row_ready, pri_valid and idx_valid unknown in %0d, %0d and %0d cycles",
             ready_unknown, pri_unknown, idx_unknown);
    if (ready_high == 0 || pri_high == 0 || idx_high == 0) fail("a register was never high, so its port was not compared open");
  endtask

`endif

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "late";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("resets=%d", resets)) resets = 8;
    if (!$value$plusargs("row_pct=%d", row_percent)) row_percent = 60;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000;
    if (!$value$plusargs("pri_stall=%d", pri_stall_percent)) pri_stall_percent = 20;
    if (!$value$plusargs("idx_stall=%d", idx_stall_percent)) idx_stall_percent = 20;
    void'($urandom(seed));

`ifndef NETLIST
    // Both resets assert at time 0, from whatever state the design holds
    rst_n      = 1'b0;
    ahb_resetn = 1'b0;
`else
    // The pulses alone reset the netlist
    rst_n      = 1'b1;
    ahb_resetn = 1'b1;
`endif
    $display("port_reset: test %s, seed %0d, %0d resets", test_name, seed, resets);

`ifndef NETLIST
    both_resets();
    configure();
    case (test_name)
      "late":       test_late();
      "descriptor": test_descriptor();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    errors += dut.u_port_check.violations;
    $display("port_reset: %0d port checks, %0d violations", dut.u_port_check.checks, dut.u_port_check.violations);
    $display("port_reset: beats held at a shut port: %0d on pri, %0d on idx, rows offered at a shut port: %0d",
             dut.u_port_check.pri_shut_offers, dut.u_port_check.idx_shut_offers, dut.u_port_check.row_shut_offers);
    if (test_name == "late" && (dut.u_port_check.pri_shut_offers == 0 || dut.u_port_check.idx_shut_offers == 0))
      fail("no beat met a shut pri or idx port, so the late case was not reached");
`else
    case (test_name)
      "capture": test_capture();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
`endif

    if (errors == 0) begin
      $display("port_reset: PASS");
    end else begin
      $display("port_reset: FAIL: %0d errors", errors);
      $error("port_reset: FAIL");
    end
    $finish;
  end

endmodule
