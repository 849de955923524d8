// ============================================================================
// reset_xcheck.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RUN_CYCLES = 200;
  localparam int REPORTS    = 8;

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

  logic         rst_n      = 1'b1;
  logic         ahb_resetn = 1'b1;
  logic         ready      = 1'b0;
  logic         row_ready;
  logic         pri_valid;
  logic         idx_valid;
  logic [1:0]   idx_kind;
  logic         idx_last;
  logic         ahb_readyout;
  logic         ahb_resp;

  catfish_ixm dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .row_valid    (1'b0),
    .row_ready    (row_ready),
    .row_data     ('0),
    .pri_valid    (pri_valid),
    .pri_ready    (ready),
    .pri_data     (),
    .idx_valid    (idx_valid),
    .idx_ready    (ready),
    .idx_data     (),
    .idx_kind     (idx_kind),
    .idx_last     (idx_last),
    .wm_seq       ('0),
    .ahb_resetn   (ahb_resetn),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // The output ports are held off and let go in turns, so that state which
  // waits on them is seen as well as state that drains
  initial begin
    forever begin
      repeat (32) @(posedge clk);
      ready <= ~ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The valid, ready and response outputs are checked from the first rising
  // edge after their domain's reset was first asserted, because their value
  // in reset is specified. idx_kind and idx_last are checked from the first
  // edge after rst_n was first released. Every check runs on the falling
  // edges from then to the end.
  string phase = "both resets";
  logic  clk_reset_seen   = 1'b0;
  logic  clk_release_seen = 1'b0;
  logic  hclk_reset_seen  = 1'b0;
  logic  clk_checking     = 1'b0;
  logic  beat_checking    = 1'b0;
  logic  hclk_checking    = 1'b0;
  int    clk_samples;
  int    hclk_samples;
  int    unknowns;

  always @(negedge rst_n) clk_reset_seen = 1'b1;
  always @(posedge rst_n) clk_release_seen = clk_reset_seen;
  always @(negedge ahb_resetn) hclk_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (clk_reset_seen) begin
      clk_checking <= 1'b1;
    end
    if (clk_release_seen) begin
      beat_checking <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hclk_reset_seen) begin
      hclk_checking <= 1'b1;
    end
  end

  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORTS) begin
      $display("%0.3f ns  %s: %s is %s", $realtime, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown(row_ready)) report("row_ready", $sformatf("%b", row_ready));
      if ($isunknown(pri_valid)) report("pri_valid", $sformatf("%b", pri_valid));
      if ($isunknown(idx_valid)) report("idx_valid", $sformatf("%b", idx_valid));
    end
    if (beat_checking) begin
      if ($isunknown(idx_kind))  report("idx_kind", $sformatf("%b", idx_kind));
      if ($isunknown(idx_last))  report("idx_last", $sformatf("%b", idx_last));
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_samples++;
      if ($isunknown(ahb_readyout)) report("ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp))     report("ahb_resp", $sformatf("%b", ahb_resp));
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Lengths default to the specification's minimum. rst_n is asserted
  // between edges, and ahb_resetn, being synchronous, just after an hclk edge.
  int rst_cycles;
  int ahb_rst_cycles;

  task automatic pulse_rst_n();
    #0.2 rst_n = 1'b0;
    repeat (rst_cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_resetn();
    @(posedge hclk);
    #0.1 ahb_resetn = 1'b0;
    repeat (ahb_rst_cycles) @(posedge hclk);
    #0.1 ahb_resetn = 1'b1;
  endtask

  task automatic close_phase(int clk_before, int hclk_before, int unknown_before);
    $display("%s: %0d clk samples, %0d hclk samples, %0d unknown",
             phase, clk_samples - clk_before, hclk_samples - hclk_before, unknowns - unknown_before);
  endtask

  initial begin
    int clk_before;
    int hclk_before;
    int unknown_before;

    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 16;
    end
    if (!$value$plusargs("ahb_rst_cycles=%d", ahb_rst_cycles)) begin
      ahb_rst_cycles = 4;
    end
    $display("rst_n held %0d clk cycles, ahb_resetn held %0d hclk cycles", rst_cycles, ahb_rst_cycles);

    // Both resets from power-up
    fork
      pulse_rst_n();
      pulse_ahb_resetn();
    join
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase(0, 0, 0);

    // The clk domain alone
    phase = "rst_n alone";
    clk_before = clk_samples;
    hclk_before = hclk_samples;
    unknown_before = unknowns;
    @(posedge clk);
    pulse_rst_n();
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase(clk_before, hclk_before, unknown_before);

    // The hclk domain alone
    phase = "ahb_resetn alone";
    clk_before = clk_samples;
    hclk_before = hclk_samples;
    unknown_before = unknowns;
    pulse_ahb_resetn();
    repeat (RUN_CYCLES) @(posedge clk);
    close_phase(clk_before, hclk_before, unknown_before);

    if (clk_samples == 0 || hclk_samples == 0) begin
      $error("reset_xcheck: FAIL: a domain was never sampled");
    end else if (unknowns > 0) begin
      $error("reset_xcheck: FAIL: %0d unknown control outputs after reset", unknowns);
    end else begin
      $display("reset_xcheck: PASS: no unknown control output after reset");
    end
    $finish;
  end

endmodule
