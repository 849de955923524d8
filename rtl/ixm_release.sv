// ============================================================================
// ixm_release.sv   Watermark release gate and run descriptor
// ============================================================================

module ixm_release
  import ixm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic [23:0]  wm_seq,

  input  logic         merged_valid,
  input  logic [10:0]  merged_count,
  input  logic [75:0]  merged_meta,
  output logic         pass2_start,

  input  logic         clear_done,
  input  logic         descriptor_sent,

  output logic [127:0] descriptor,
  output logic [23:0]  run_base
);

  // --------------------------------------------------------------------------
  // Watermark and coverage
  // --------------------------------------------------------------------------

  logic [23:0] watermark;
  logic [23:0] distance;
  logic        covered;
  logic        merged_seen;

  always_ff @(posedge clk) begin
    watermark <= wm_seq;
  end

  // Covered in serial order when the watermark is at or past the newest
  // sequence. The flag lags the run's data by a cycle, so it is used only
  // once merged_valid has been up for a cycle.
  assign distance = watermark - merged_meta[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      covered     <= 1'b0;
      merged_seen <= 1'b0;
    end else begin
      covered     <= !distance[23];
      merged_seen <= merged_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Start of pass 2
  // --------------------------------------------------------------------------

  logic busy;
  logic start;

  assign start = merged_valid & merged_seen & covered & clear_done & !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      pass2_start <= 1'b0;
    end else begin
      pass2_start <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (descriptor_sent) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  logic [15:0] run_number;
  logic        descriptor_clk;

  ixm_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      run_number <= '0;
    end else if (start) begin
      run_number <= run_number + 16'd1;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    descriptor <= {run_number,
                   merged_count,
                   8'(FILTER_BLOCKS),
                   merged_meta[47:24],
                   merged_meta[23:0],
                   5'(MERGE_FANIN),
                   37'b0,
                   merged_meta[74:72]};
    run_base   <= merged_meta[71:48];
  end

endmodule
