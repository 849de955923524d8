// ============================================================================
// ixm_merge_node.sv   Merge-tree compare-and-select node
// ============================================================================

module ixm_merge_node
  import ixm_pkg::*;
#(
  localparam int WORD_BITS = 1 + SEGMENT_BITS + ENTRY_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 start,

  input  logic                 a_valid,
  input  logic [WORD_BITS-1:0] a_word,
  output logic                 a_pop,

  input  logic                 b_valid,
  input  logic [WORD_BITS-1:0] b_word,
  output logic                 b_pop,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_word,
  input  logic                 out_pop
);

  // --------------------------------------------------------------------------
  // Compare key
  // --------------------------------------------------------------------------

  // The key is {end, tag, entry[127:1]}. The delete bit rides along unsorted.
  localparam int KEY_BITS    = WORD_BITS - 1;
  localparam int CHUNK_BITS  = 4;
  localparam int CHUNKS      = (KEY_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int STAGES      = $clog2(CHUNKS);
  localparam int SPAN        = 1 << STAGES;
  localparam int PADDED_BITS = SPAN * CHUNK_BITS;

  logic [PADDED_BITS-1:0] a_key;
  logic [PADDED_BITS-1:0] b_key;

  // Pad below the key so that empty chunks compare equal
  assign a_key = {a_word[WORD_BITS-1:1], {(PADDED_BITS - KEY_BITS){1'b0}}};
  assign b_key = {b_word[WORD_BITS-1:1], {(PADDED_BITS - KEY_BITS){1'b0}}};

  // --------------------------------------------------------------------------
  // Greater-than tree
  // --------------------------------------------------------------------------

  logic [SPAN-1:0] greater [STAGES+1];
  logic [SPAN-1:0] equal   [STAGES+1];

  // Chunk compares
  for (genvar c = 0; c < SPAN; c++) begin : g_chunk
    assign greater[0][c] = a_key[c*CHUNK_BITS +: CHUNK_BITS] > b_key[c*CHUNK_BITS +: CHUNK_BITS];
    assign equal[0][c]   = a_key[c*CHUNK_BITS +: CHUNK_BITS] == b_key[c*CHUNK_BITS +: CHUNK_BITS];
  end

  // Pairwise merge, upper chunk first
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int WIDTH = SPAN >> (s + 1);

    for (genvar p = 0; p < WIDTH; p++) begin : g_pair
      assign greater[s+1][p] = greater[s][2*p+1] | (equal[s][2*p+1] & greater[s][2*p]);
      assign equal[s+1][p]   = equal[s][2*p+1] & equal[s][2*p];
    end

    for (genvar p = WIDTH; p < SPAN; p++) begin : g_unused
      assign greater[s+1][p] = 1'b0;
      assign equal[s+1][p]   = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Select and pop
  // --------------------------------------------------------------------------

  logic a_wins;
  logic both_end;
  logic push;
  logic done;
  logic [1:0] count;

  // Ties go to input a, the lower-numbered leaves
  assign a_wins   = !greater[STAGES][0];
  assign both_end = a_word[WORD_BITS-1] & b_word[WORD_BITS-1];

  assign push = a_valid & b_valid & !count[1] & !done;

  // An end marker is never popped, so it stays at the head of a finished input
  assign a_pop = push & a_wins & !both_end;
  assign b_pop = push & !a_wins & !both_end;

  // --------------------------------------------------------------------------
  // Output FIFO, two words
  // --------------------------------------------------------------------------

  logic                 write_pointer;
  logic                 read_pointer;
  logic [WORD_BITS-1:0] winner;
  logic [WORD_BITS-1:0] slot_word [2];

  assign winner = a_wins ? a_word : b_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      done          <= 1'b0;
    end else begin
      count         <= count + {1'b0, push} - {1'b0, out_pop};
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ out_pop;
      done          <= done | (push & both_end);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_slot
    logic                 slot_load;
    logic                 slot_clk;
    logic [WORD_BITS-1:0] data;

    assign slot_load = push & (write_pointer == 1'(w));

    ixm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= winner;
    end

    assign slot_word[w] = data;
  end

  assign out_valid = count != 2'd0;
  assign out_word  = slot_word[read_pointer];

endmodule
