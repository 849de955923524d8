// ============================================================================
// ixm_key_extract.sv   Column select and order-preserving key encode
// ============================================================================

module ixm_key_extract
  import ixm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_flagged,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_flagged,
  output logic [1:0]   out_changed,
  output logic [63:0]  out_key0,
  output logic [63:0]  out_key1,
  output logic [31:0]  out_locator,
  output logic [23:0]  out_sequence
);

  localparam logic [1:0] ITEM_TOKEN = 2'd2;

  // --------------------------------------------------------------------------
  // Slot configuration
  // --------------------------------------------------------------------------

  // A token carries the configuration in band, so beats before it are
  // extracted under the old slots and beats after it under the new ones
  logic  is_token;
  logic  slot_clk;
  slot_t slot0;
  slot_t slot1;
  slot_t token_slot0;
  slot_t token_slot1;

  assign is_token    = in_valid & (in_kind == ITEM_TOKEN);
  assign token_slot0 = slot_t'(in_data[35:18]);
  assign token_slot1 = slot_t'(in_data[17:0]);

  ixm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (is_token),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot0 <= '0;
      slot1 <= '0;
    end else if (is_token) begin
      slot0 <= token_slot0;
      slot1 <= token_slot1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, byte select
  // --------------------------------------------------------------------------

  logic         select_valid;
  logic [1:0]   select_kind;
  logic         select_flagged;
  logic [63:0]  select_window0;
  logic [63:0]  select_window1;
  logic [1:0]   select_length0;
  logic [1:0]   select_length1;
  column_type_t select_type0;
  column_type_t select_type1;
  logic [31:0]  select_locator;
  logic [23:0]  select_sequence;
  logic [255:0] shifted0;
  logic [255:0] shifted1;
  logic         select_clk;

  assign shifted0 = in_data >> {slot0.offset, 3'b000};
  assign shifted1 = in_data >> {slot1.offset, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  ixm_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (select_clk)
  );

  // Tokens pass the slot enables and index IDs to the entry builder in the
  // locator field and the close reason in the sequence field
  always_ff @(posedge select_clk) begin
    select_kind    <= in_kind;
    select_flagged <= in_flagged;
    select_window0 <= shifted0[63:0];
    select_window1 <= shifted1[63:0];
    select_length0 <= slot0.length_code;
    select_length1 <= slot1.length_code;
    select_type0   <= slot0.column_type;
    select_type1   <= slot1.column_type;
    if (in_kind == ITEM_TOKEN) begin
      select_locator  <= {16'b0, token_slot0.enable, token_slot0.index_id, token_slot1.enable, token_slot1.index_id};
      select_sequence <= {21'b0, in_data[38:36]};
    end else begin
      select_locator  <= in_data[HDR_LOC_LSB +: 32];
      select_sequence <= in_data[HDR_SEQ_LSB +: 24];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, encode
  // --------------------------------------------------------------------------

  function automatic logic [63:0] encode(
    input logic [63:0]  window,
    input logic [1:0]   length_code,
    input column_type_t column_type
  );
    logic [63:0] value;
    logic [63:0] top;
    logic [63:0] aligned;
    logic [63:0] flip;
    logic [63:0] reversed;
    case (length_code)
      2'd0:    top = 64'hFF00_0000_0000_0000;
      2'd1:    top = 64'hFFFF_0000_0000_0000;
      2'd2:    top = 64'hFFFF_FFFF_0000_0000;
      default: top = 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
    case (length_code)
      2'd0:    value = {56'b0, window[7:0]};
      2'd1:    value = {48'b0, window[15:0]};
      2'd2:    value = {32'b0, window[31:0]};
      default: value = window;
    endcase
    case (length_code)
      2'd0:    aligned = {window[7:0], 56'b0};
      2'd1:    aligned = {window[15:0], 48'b0};
      2'd2:    aligned = {window[31:0], 32'b0};
      default: aligned = window;
    endcase
    for (int i = 0; i < 8; i++) begin
      reversed[8*i +: 8] = value[56-8*i +: 8];
    end
    case (column_type)
      TYPE_SIGNED:   flip = 64'h8000_0000_0000_0000;
      TYPE_BINARY32,
      TYPE_BINARY64: flip = aligned[63] ? top : 64'h8000_0000_0000_0000;
      default:       flip = '0;
    endcase
    if (column_type == TYPE_BYTES) begin
      return reversed;
    end
    return aligned ^ flip;
  endfunction

  logic [63:0] key0;
  logic [63:0] key1;
  logic        encode_clk;

  assign key0 = encode(select_window0, select_length0, select_type0);
  assign key1 = encode(select_window1, select_length1, select_type1);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= select_valid;
    end
  end

  ixm_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (encode_clk)
  );

  // An old beat always follows its own row, so the row's keys are still in
  // the output register when the old beat's keys are compared with them
  always_ff @(posedge encode_clk) begin
    out_kind     <= select_kind;
    out_flagged  <= select_flagged;
    out_changed  <= {key1 != out_key1, key0 != out_key0};
    out_key0     <= key0;
    out_key1     <= key1;
    out_locator  <= select_locator;
    out_sequence <= select_sequence;
  end

endmodule
