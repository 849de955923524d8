// ============================================================================
// scan_shift.sv   Shift testbench for every scan chain
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int WALK       = 32;
  localparam int EXTRA      = 64;

  // Both clock ports take the 100 MHz shift clock
  localparam real PERIOD = 10.0;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  catfish_ixm dut (
    .clk          (shift_clk),
    .hclk         (shift_clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .row_valid    (1'b0),
    .row_ready    (),
    .row_data     ('0),
    .pri_valid    (),
    .pri_ready    (1'b0),
    .pri_data     (),
    .idx_valid    (),
    .idx_ready    (1'b0),
    .idx_data     (),
    .idx_kind     (),
    .idx_last     (),
    .wm_seq       ('0),
    .ahb_resetn   (1'b1),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  // One word a chain from the trace: scan_out index [31:24], inversion [20],
  // length [19:0]
  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  int          out_index  [CHAINS];
  logic        inverted   [CHAINS];
  int          longest;
  int          pattern_length;
  string       chain_file;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] pattern  [];
  logic [CHAINS-1:0] observed [];
  int                cycles;
  int                seed;
  int                failures;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(chain_file, chain_word);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_word[c])) begin
        $fatal(1, "scan_shift: %s holds no word for chain %0d", chain_file, c);
      end
      length[c]    = chain_word[c][19:0];
      inverted[c]  = chain_word[c][20];
      out_index[c] = chain_word[c][31:24];
      if (length[c] < 1 || length[c] > MAX_LENGTH || out_index[c] >= CHAINS) begin
        $fatal(1, "scan_shift: chain %0d word %h cannot be used", c, chain_word[c]);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // A walking one, distinct for each chain, then random bits beyond the
    // longest chain
    pattern_length = WALK + longest + EXTRA;
    cycles = pattern_length + longest + 1;
    pattern = new[pattern_length];
    observed = new[cycles];
    void'($urandom(seed));
    for (int t = 0; t < pattern_length; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < WALK) begin
          pattern[t][c] = (t % CHAINS) == c;
        end else begin
          pattern[t][c] = $urandom_range(1, 0);
        end
      end
    end

    // Drive and sample at the falling edge, away from the shift edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge shift_clk);
      observed[k] = scan_out;
      scan_in = (k < pattern_length) ? pattern[k] : '0;
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    // Bit k driven before shift edge k leaves the chain's last flop after
    // `length` edges, so it is sampled at falling edge k + length.
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int k = 0; k < pattern_length; k++) begin
        logic expected;
        logic seen;
        expected = pattern[k][c] ^ inverted[c];
        seen = observed[k + length[c]][out_index[c]];
        if (seen !== expected) begin
          if (first < 0) begin
            first = k;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d  length %4d  %s  to scan_out[%0d]  %0d bits  PASS",
                 c, length[c], inverted[c] ? "inverted" : "straight", out_index[c], pattern_length);
      end else begin
        $display("chain %2d  length %4d  %s  to scan_out[%0d]  %0d of %0d bits wrong, first at bit %0d  FAIL",
                 c, length[c], inverted[c] ? "inverted" : "straight", out_index[c],
                 mismatches, pattern_length, first);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("scan_shift: FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
