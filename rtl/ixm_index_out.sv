// ============================================================================
// ixm_index_out.sv   Run entries, filter beats and descriptor out
// ============================================================================

module ixm_index_out
  import ixm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [127:0] entry_data,
  input  logic         entry_last,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,

  input  logic [127:0] descriptor,
  input  logic [23:0]  run_base,
  output logic         descriptor_sent,

  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [127:0] idx_data,
  output logic [1:0]   idx_kind,
  output logic         idx_last,

  output logic [15:0]  runs_sent,
  output logic [31:0]  entries_sent
);

  localparam int BEATS     = FILTER_BLOCKS / 2;
  localparam int BEAT_BITS = $clog2(BEATS);

  localparam logic [1:0] PHASE_ENTRIES    = 2'd0;
  localparam logic [1:0] PHASE_FILTER     = 2'd1;
  localparam logic [1:0] PHASE_DESCRIPTOR = 2'd2;

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  logic [1:0]           phase;
  logic [BEAT_BITS-1:0] beat_number;
  logic                 stage_valid;
  logic [1:0]           stage_kind;
  logic [127:0]         stage_data;
  logic                 stage_open;
  logic                 stage_load;
  logic                 stage_clk;
  logic                 edge_ready;
  logic                 entry_take;
  logic                 beat_take;
  logic                 descriptor_take;

  assign stage_open      = !stage_valid | edge_ready;
  assign entry_ready     = (phase == PHASE_ENTRIES) & stage_open;
  assign beat_ready      = (phase == PHASE_FILTER) & stage_open;
  assign entry_take      = entry_valid & entry_ready;
  assign beat_take       = beat_valid & beat_ready;
  assign descriptor_take = (phase == PHASE_DESCRIPTOR) & stage_open;
  assign stage_load      = entry_take | beat_take | descriptor_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= PHASE_ENTRIES;
      beat_number <= '0;
    end else begin
      if (entry_take & entry_last) begin
        phase <= PHASE_FILTER;
      end
      if (beat_take) begin
        beat_number <= beat_number + BEAT_BITS'(1);
        if (beat_number == BEAT_BITS'(BEATS - 1)) begin
          phase <= PHASE_DESCRIPTOR;
        end
      end
      if (descriptor_take) begin
        phase <= PHASE_ENTRIES;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_open) begin
      stage_valid <= stage_load;
    end
  end

  ixm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= phase;
    case (phase)
      PHASE_ENTRIES: stage_data <= entry_data;
      PHASE_FILTER:  stage_data <= beat_data;
      default:       stage_data <= descriptor;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence restore
  // --------------------------------------------------------------------------

  logic [23:0]  relative;
  logic [127:0] restored;

  assign relative = ~stage_data[ENT_SEQ_LSB +: 24] ^ SEQ_HALF;

  always_comb begin
    restored = stage_data;
    if (stage_kind == KIND_ENTRY) begin
      restored[ENT_SEQ_LSB +: 24] = run_base + relative;
    end
  end

  // --------------------------------------------------------------------------
  // East edge skid register
  // --------------------------------------------------------------------------

  logic         main_valid;
  logic         spare_valid;
  logic [129:0] spare_word;
  logic [129:0] main_word;
  logic         take;
  logic         port_ready;
  logic         give;
  logic         main_load;
  logic         spare_load;
  logic         main_clk;
  logic         spare_clk;

  assign edge_ready = !spare_valid;
  assign take       = stage_valid & edge_ready;
  // A beat leaves only while the port shows it, so that a reset copy released
  // after the logic never hides a beat that the logic counts as given
  assign port_ready = idx_ready & !port_rst;
  assign give       = main_valid & port_ready;
  assign main_load  = spare_valid ? give : take & (!main_valid | port_ready);
  assign spare_load = !spare_valid & take & main_valid & !port_ready;

  // The port's own reset copy stands beside the pin, and is asserted
  // asynchronously with rst and released no earlier
  assign idx_valid = main_valid & !port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid  <= spare_valid | take | (main_valid & !port_ready);
      spare_valid <= spare_valid ? !give : spare_load;
    end
  end

  ixm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (main_clk)
  );

  ixm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_word <= spare_valid ? spare_word : {stage_kind, restored};
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= {stage_kind, restored};
  end

  assign idx_kind = main_word[129:128];
  assign idx_data = main_word[127:0];
  assign idx_last = idx_kind == KIND_DESCRIPTOR;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic entry_out;
  logic runs_clk;
  logic entries_clk;

  assign entry_out       = give & (idx_kind == KIND_ENTRY);
  assign descriptor_sent = give & (idx_kind == KIND_DESCRIPTOR);

  ixm_clock_gate u_runs_gate (
    .clk         (clk),
    .enable      (descriptor_sent),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (runs_clk)
  );

  ixm_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (entry_out),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (entries_clk)
  );

  always_ff @(posedge runs_clk) begin
    if (rst) begin
      runs_sent <= '0;
    end else if (descriptor_sent) begin
      runs_sent <= runs_sent + 16'd1;
    end
  end

  always_ff @(posedge entries_clk) begin
    if (rst) begin
      entries_sent <= '0;
    end else if (entry_out) begin
      entries_sent <= entries_sent + 32'd1;
    end
  end

endmodule
