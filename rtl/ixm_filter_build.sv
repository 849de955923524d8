// ============================================================================
// ixm_filter_build.sv   Blocked Bloom filter build and drain
// ============================================================================

module ixm_filter_build
  import ixm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         entry_valid,
  input  logic [127:0] entry_data,
  input  logic         entry_last,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,

  output logic         clear_done
);

  // --------------------------------------------------------------------------
  // Stage 1, half parities
  // --------------------------------------------------------------------------

  // Mask bit count and the place of its k-th set bit
  function automatic int mask_ones(logic [70:0] mask);
    int total = 0;
    for (int b = 0; b < 71; b++) begin
      total += int'(mask[b]);
    end
    return total;
  endfunction

  function automatic int mask_member(logic [70:0] mask, int k);
    int seen = 0;
    int place = 0;
    for (int b = 0; b < 71; b++) begin
      if (mask[b]) begin
        if (seen == k) begin
          place = b;
        end
        seen++;
      end
    end
    return place;
  endfunction

  // Each hash bit is split into two parities over halves of its mask, each a
  // balanced XOR tree. Stage 1 takes the halves after the long wire from the
  // root of the merge tree, and stage 2 joins them ahead of the decode.
  logic [1:0][HASH_BITS-1:0] half_parity;
  logic [1:0][HASH_BITS-1:0] half_reg;
  logic                      half_valid;
  logic                      half_last;
  logic                      half_bank;
  logic                      build_bank;
  logic                      half_clk;

  for (genvar j = 0; j < HASH_BITS; j++) begin : g_hash
    localparam int TERMS = mask_ones(HASH_MASK[j]);

    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int FIRST  = h * (TERMS / 2);
      localparam int COUNT  = (h == 0) ? TERMS / 2 : TERMS - TERMS / 2;
      localparam int STAGES = $clog2(COUNT);

      logic [COUNT-1:0] terms;

      for (genvar k = 0; k < COUNT; k++) begin : g_term
        assign terms[k] = entry_data[ENT_KEY_LSB + mask_member(HASH_MASK[j], FIRST + k)];
      end

      for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int INPUTS  = ((COUNT - 1) >> s) + 1;
        localparam int OUTPUTS = ((COUNT - 1) >> (s + 1)) + 1;

        logic [INPUTS-1:0]  below;
        logic [OUTPUTS-1:0] parity;

        if (s == 0) begin : g_first
          assign below = terms;
        end else begin : g_later
          assign below = g_stage[s-1].parity;
        end

        for (genvar p = 0; p < OUTPUTS; p++) begin : g_pair
          if (2 * p + 1 < INPUTS) begin : g_merge
            assign parity[p] = below[2*p] ^ below[2*p+1];
          end else begin : g_carry
            assign parity[p] = below[2*p];
          end
        end
      end

      assign half_parity[h][j] = g_stage[STAGES-1].parity[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_last  <= 1'b0;
      build_bank <= 1'b0;
    end else begin
      half_valid <= entry_valid;
      half_last  <= entry_valid & entry_last;
      build_bank <= build_bank ^ (entry_valid & entry_last);
    end
  end

  ixm_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_reg  <= half_parity;
    half_bank <= build_bank;
  end

  // --------------------------------------------------------------------------
  // Stage 2, hash, block and bit positions
  // --------------------------------------------------------------------------

  logic [HASH_BITS-1:0] hash;

  assign hash = half_reg[0] ^ half_reg[1];

  // Three disjoint fields of 21, 21 and 22 bits, one bit set in each
  logic [63:0] set_bits;
  logic [63:0] set_mask;
  logic [6:0]  set_block;
  logic        set_valid;
  logic        set_last;
  logic        set_bank;
  logic        set_clk;

  // Each field value stands for one bit, so the fields decode straight into
  // the mask without the scaling multiply in the path
  always_comb begin
    set_bits = '0;
    for (int v = 0; v < 32; v++) begin
      set_bits[(v * 21) >> 5]        |= hash[11:7] == 5'(v);
      set_bits[21 + ((v * 21) >> 5)] |= hash[16:12] == 5'(v);
      set_bits[42 + ((v * 22) >> 5)] |= hash[21:17] == 5'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      set_last  <= 1'b0;
    end else begin
      set_valid <= half_valid;
      set_last  <= half_last;
    end
  end

  ixm_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_mask  <= set_bits;
    set_block <= 7'(hash[BLOCK_BITS-1:0]);
    set_bank  <= half_bank;
  end

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 7'd1;
      clear_done    <= clear_address == 7'd127;
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // The drain starts the cycle after the last entry's write, reads one block
  // a cycle and writes it back to zero in the same cycle
  logic                  drain_active;
  logic                  drain_bank;
  logic [BLOCK_BITS-1:0] drain_block;
  logic                  drain_issue;
  logic                  beat_pending;
  logic [1:0]            beat_count;
  logic                  beat_push;
  logic                  beat_take;
  logic                  read_valid;
  logic                  read_odd;
  logic                  read_bank;

  assign drain_issue = drain_active & (drain_block[0] | ((2'(beat_pending) + beat_count) < 2'd2));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_bank   <= 1'b0;
      drain_block  <= '0;
      beat_pending <= 1'b0;
      read_valid   <= 1'b0;
      read_odd     <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      if (set_valid & set_last) begin
        drain_active <= 1'b1;
        drain_bank   <= set_bank;
        drain_block  <= '0;
      end else if (drain_issue) begin
        drain_active <= drain_block != BLOCK_BITS'(FILTER_BLOCKS - 1);
        drain_block  <= drain_block + BLOCK_BITS'(1);
      end
      beat_pending <= (beat_pending & !beat_push) | (drain_issue & !drain_block[0]);
      read_valid   <= drain_issue;
      read_odd     <= drain_block[0];
      read_bank    <= drain_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Filter macros
  // --------------------------------------------------------------------------

  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        build_write;
    logic        drain_write;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign build_write   = set_valid & (set_bank == 1'(m));
    assign drain_write   = drain_issue & (drain_bank == 1'(m));
    assign write_enable  = !clear_done | build_write | drain_write;
    assign write_address = !clear_done ? clear_address : (build_write ? set_block : 7'(drain_block));
    assign write_data    = build_write ? '1 : '0;
    assign write_mask    = build_write ? set_mask : '1;

    ixm_sram_128x64 u_filter (
      .clk           (clk),
      .test_enable   (test_en),
      .force_open    (rst),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_enable   (drain_write),
      .read_address  (7'(drain_block)),
      .read_data     (read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Beat queue, two places
  // --------------------------------------------------------------------------

  logic [63:0]  read_word;
  logic [63:0]  low_block;
  logic [127:0] beat_place [2];
  logic         beat_write_ptr;
  logic         beat_read_ptr;
  logic         low_load;
  logic         low_clk;

  assign read_word = read_data[read_bank];
  assign low_load  = read_valid & !read_odd;
  assign beat_push = read_valid & read_odd;
  assign beat_take = beat_valid & beat_ready;

  ixm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_block <= read_word;
  end

  for (genvar i = 0; i < 2; i++) begin : g_beat
    logic         place_load;
    logic         place_clk;
    logic [127:0] beat;

    assign place_load    = beat_push & (beat_write_ptr == 1'(i));
    assign beat_place[i] = beat;

    ixm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      beat <= {read_word, low_block};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write_ptr <= 1'b0;
      beat_read_ptr  <= 1'b0;
      beat_count     <= '0;
    end else begin
      beat_write_ptr <= beat_write_ptr ^ beat_push;
      beat_read_ptr  <= beat_read_ptr ^ beat_take;
      beat_count     <= beat_count + 2'(beat_push) - 2'(beat_take);
    end
  end

  assign beat_valid = beat_count != '0;
  assign beat_data  = beat_place[beat_read_ptr];

endmodule
