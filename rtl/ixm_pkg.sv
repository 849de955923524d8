// ============================================================================
// ixm_pkg.sv   Catfish-IXM sizes, entry layout and constants
// ============================================================================

package ixm_pkg;

  // ---------------------------------------------------------------------------
  // Merge-tree fan-in
  // ---------------------------------------------------------------------------

  // The fan-in bench build sets IXM_MERGE_FANIN to run the same bench at F = 16.
`ifdef IXM_MERGE_FANIN
  localparam int MERGE_FANIN = `IXM_MERGE_FANIN;
`else
  localparam int MERGE_FANIN = 10;
`endif

  localparam int RUN_ENTRIES   = 4 * MERGE_FANIN * MERGE_FANIN;
  localparam int TREE_LEVELS   = $clog2(MERGE_FANIN);
  localparam int SEGMENT_BITS  = $clog2(MERGE_FANIN);
  localparam int FILTER_BLOCKS = 1 << $clog2((MERGE_FANIN * MERGE_FANIN + 1) / 2);
  localparam int BLOCK_BITS    = $clog2(FILTER_BLOCKS);
  localparam int COUNT_BITS    = 11;

  // ---------------------------------------------------------------------------
  // Row beat header
  // ---------------------------------------------------------------------------

  localparam int ROW_BITS       = 256;
  localparam int HDR_SEQ_LSB    = 0;
  localparam int HDR_LOC_LSB    = 24;
  localparam int HDR_OLD_FOLLOWS = 56;
  localparam int HDR_IS_OLD     = 57;

  // ---------------------------------------------------------------------------
  // Entry layout, bit 127 down
  // ---------------------------------------------------------------------------

  localparam int ENTRY_BITS = 128;
  localparam int ENT_ID_LSB  = 121;
  localparam int ENT_KEY_LSB = 57;
  localparam int ENT_LOC_LSB = 25;
  localparam int ENT_SEQ_LSB = 1;
  localparam int ENT_DELETE  = 0;

  // Serial-number sort: inside the engine the sequence field holds
  // ~(((seq - base) mod 2^24) ^ 24'h800000), where base is the run's first
  // entry's sequence, so an unsigned compare of bits 127:1 puts newer first.
  localparam logic [23:0] SEQ_HALF = 24'h800000;

  // ---------------------------------------------------------------------------
  // Column slot
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    TYPE_UNSIGNED = 3'd0,
    TYPE_SIGNED   = 3'd1,
    TYPE_BINARY32 = 3'd2,
    TYPE_BINARY64 = 3'd3,
    TYPE_BYTES    = 3'd4
  } column_type_t;

  typedef struct packed {
    logic         enable;
    logic [6:0]   index_id;
    logic [4:0]   offset;
    logic [1:0]   length_code;
    column_type_t column_type;
  } slot_t;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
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

  localparam logic [31:0] ID_VALUE = 32'h4958_0100;

  // ---------------------------------------------------------------------------
  // Output beat kinds
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_ENTRY      = 2'd0;
  localparam logic [1:0] KIND_FILTER     = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  // ---------------------------------------------------------------------------
  // Filter hash over {index_id, key}
  // ---------------------------------------------------------------------------

  // Bit j of the hash is the parity of {index_id, key} & HASH_MASK[j].
  // Bits 6:0 pick the block, 11:7, 16:12 and 21:17 the three bit positions.
  localparam int HASH_BITS = 22;
  localparam logic [70:0] HASH_MASK [HASH_BITS] = '{
    71'h7237dce417c8ebb485, 71'h38bdda46a5fb929b6c, 71'h233c535c77289fe611,
    71'h541f86ff1ad34a4161, 71'h08f2ca0ef16ea86d5d, 71'h344bc2697dbe8f3bb4,
    71'h6a7c1a6546918cabbc, 71'h2fa39184b01fc12065, 71'h1481dc0b6b944e15e0,
    71'h64dc2c1b0622590b17, 71'h2c51dffd33b5560966, 71'h7f5a0139154fa1315e,
    71'h7b69fe5505a9c78eba, 71'h195146f32c15218bbd, 71'h260735b018aaff13e5,
    71'h5c24dc89af825c2155, 71'h3a429e4a6f7c9e7b9a, 71'h6da101bb563a5c53ee,
    71'h358d802677e3693f53, 71'h5d68c2af4db9cfda94, 71'h1f6b5ffc893c2c68e2,
    71'h79703674a4348ce00c
  };

endpackage
