// ============================================================================
// ixm_sort4.sv   Four-entry sorting network for the run fill
// ============================================================================

module ixm_sort4 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_close,
  input  logic [127:0] in_data,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [511:0] fill_group,
  output logic [2:0]   fill_count,
  output logic         fill_close,
  output logic [75:0]  fill_meta
);

  // Each place carries a pad flag above the entry. Pads compare above every
  // entry, and equal places never swap, so the last place of a closing group
  // (always a pad) keeps the run's close data for fill_meta.
  typedef logic [128:0] place_t;

  function automatic logic greater(input place_t a, input place_t b);
    return a[128:1] > b[128:1];
  endfunction

  // --------------------------------------------------------------------------
  // Group assembly
  // --------------------------------------------------------------------------

  place_t     gather [4];
  logic [2:0] gather_count;
  logic       gather_full;
  logic       gather_close;
  logic       gather_move;
  logic       in_take;

  assign in_ready = !gather_full;
  assign in_take  = in_valid & in_ready;

  for (genvar j = 0; j < 4; j++) begin : g_gather
    logic   place_load;
    logic   place_clk;
    place_t place;

    assign gather[j]  = place;
    assign place_load = in_take & (in_close ? (gather_count <= 3'(j)) : (gather_count == 3'(j)));

    ixm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= {in_close, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_count <= '0;
      gather_full  <= 1'b0;
      gather_close <= 1'b0;
    end else if (gather_move) begin
      gather_count <= '0;
      gather_full  <= 1'b0;
      gather_close <= 1'b0;
    end else if (in_take) begin
      gather_count <= in_close ? gather_count : gather_count + 3'd1;
      gather_full  <= in_close | (gather_count == 3'd3);
      gather_close <= in_close;
    end
  end

  // --------------------------------------------------------------------------
  // Compare-exchange stages
  // --------------------------------------------------------------------------

  // Stage 1 orders (0,1) and (2,3), stage 2 (0,2) and (1,3), stage 3 (1,2)
  logic       stage_valid [3];
  logic [2:0] stage_count [3];
  logic       stage_close [3];
  place_t     stage_place [3][4];
  place_t     stage_next  [3][4];
  logic       stage_free  [3];
  logic       stage_load  [3];
  logic [2:0] count_in    [3];
  logic       close_in    [3];

  assign count_in[0] = gather_close ? gather_count : 3'd4;
  assign close_in[0] = gather_close;
  assign count_in[1] = stage_count[0];
  assign close_in[1] = stage_close[0];
  assign count_in[2] = stage_count[1];
  assign close_in[2] = stage_close[1];

  always_comb begin
    stage_next[0] = gather;
    if (greater(gather[0], gather[1])) begin
      stage_next[0][0] = gather[1];
      stage_next[0][1] = gather[0];
    end
    if (greater(gather[2], gather[3])) begin
      stage_next[0][2] = gather[3];
      stage_next[0][3] = gather[2];
    end

    stage_next[1] = stage_place[0];
    if (greater(stage_place[0][0], stage_place[0][2])) begin
      stage_next[1][0] = stage_place[0][2];
      stage_next[1][2] = stage_place[0][0];
    end
    if (greater(stage_place[0][1], stage_place[0][3])) begin
      stage_next[1][1] = stage_place[0][3];
      stage_next[1][3] = stage_place[0][1];
    end

    stage_next[2] = stage_place[1];
    if (greater(stage_place[1][1], stage_place[1][2])) begin
      stage_next[2][1] = stage_place[1][2];
      stage_next[2][2] = stage_place[1][1];
    end
  end

  assign stage_free[2]  = !stage_valid[2] | fill_ready;
  assign stage_free[1]  = !stage_valid[1] | stage_free[2];
  assign stage_free[0]  = !stage_valid[0] | stage_free[1];
  assign gather_move    = gather_full & stage_free[0];
  assign stage_load[0]  = gather_move;
  assign stage_load[1]  = stage_valid[0] & stage_free[1];
  assign stage_load[2]  = stage_valid[1] & stage_free[2];

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic       stage_clk;
    place_t     places [4];
    logic [2:0] count;
    logic       close;

    assign stage_place[s] = places;
    assign stage_count[s] = count;
    assign stage_close[s] = close;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[s] <= 1'b0;
      end else if (stage_free[s]) begin
        stage_valid[s] <= stage_load[s];
      end
    end

    ixm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      places <= stage_next[s];
      count  <= count_in[s];
      close  <= close_in[s];
    end
  end

  // --------------------------------------------------------------------------
  // Fill port
  // --------------------------------------------------------------------------

  assign fill_valid = stage_valid[2];
  assign fill_count = stage_count[2];
  assign fill_close = stage_close[2];
  assign fill_meta  = stage_place[2][3][75:0];

  for (genvar j = 0; j < 4; j++) begin : g_group
    assign fill_group[128*j +: 128] = stage_place[2][j][127:0];
  end

endmodule
