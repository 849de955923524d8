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
  // Stage 1, hash
  // --------------------------------------------------------------------------

  logic [70:0]          hash_input;
  logic [HASH_BITS-1:0] hash;
  logic [HASH_BITS-1:0] hash_reg;
  logic                 hash_valid;
  logic                 hash_last;
  logic                 hash_bank;
  logic                 build_bank;
  logic                 hash_clk;

  assign hash_input = entry_data[127:57];

  always_comb begin
    for (int j = 0; j < HASH_BITS; j++) begin
      hash[j] = ^(hash_input & HASH_MASK[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
      hash_last  <= 1'b0;
      build_bank <= 1'b0;
    end else begin
      hash_valid <= entry_valid;
      hash_last  <= entry_valid & entry_last;
      build_bank <= build_bank ^ (entry_valid & entry_last);
    end
  end

  ixm_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_reg  <= hash;
    hash_bank <= build_bank;
  end

  // --------------------------------------------------------------------------
  // Stage 2, block and bit positions
  // --------------------------------------------------------------------------

  // Three disjoint fields of 21, 21 and 22 bits, one bit set in each
  logic [9:0]  scaled0;
  logic [9:0]  scaled1;
  logic [9:0]  scaled2;
  logic [5:0]  position0;
  logic [5:0]  position1;
  logic [5:0]  position2;
  logic [63:0] set_mask;
  logic [6:0]  set_block;
  logic        set_valid;
  logic        set_last;
  logic        set_bank;
  logic        set_clk;

  assign scaled0   = {5'b0, hash_reg[11:7]} * 10'd21;
  assign scaled1   = {5'b0, hash_reg[16:12]} * 10'd21;
  assign scaled2   = {5'b0, hash_reg[21:17]} * 10'd22;
  assign position0 = 6'(scaled0[9:5]);
  assign position1 = 6'd21 + 6'(scaled1[9:5]);
  assign position2 = 6'd42 + 6'(scaled2[9:5]);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      set_last  <= 1'b0;
    end else begin
      set_valid <= hash_valid;
      set_last  <= hash_last;
    end
  end

  ixm_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_mask  <= (64'd1 << position0) | (64'd1 << position1) | (64'd1 << position2);
    set_block <= 7'(hash_reg[BLOCK_BITS-1:0]);
    set_bank  <= hash_bank;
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
