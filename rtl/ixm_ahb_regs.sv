// ============================================================================
// ixm_ahb_regs.sv   AHB-Lite register slave on hclk
// ============================================================================

module ixm_ahb_regs
  import ixm_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_resetn,
  input  logic        test_en,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        config_send,
  output logic [56:0] config_word,
  input  logic        config_busy,
  input  logic        clk_in_reset,

  input  logic        status_valid,
  input  logic [64:0] status_word
);

  logic  rst;
  slot_t slot0;
  slot_t slot1;
  logic [19:0] idle_limit;

  assign rst = !ahb_resetn;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic        take;
  logic        data_active;
  logic        data_write;
  logic [11:0] data_addr;
  logic        data_bad;
  logic        error_second;
  logic        error_first;

  assign take = ahb_sel & ahb_ready & ahb_trans[1];

  always_ff @(posedge hclk) begin
    if (rst) begin
      data_active  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      data_active  <= take & !error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      data_write <= ahb_write;
      data_addr  <= ahb_addr;
      data_bad   <= (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);
    end
  end

  // --------------------------------------------------------------------------
  // Slot write check
  // --------------------------------------------------------------------------

  // The check reads HWDATA, so it is decided in the first data-phase cycle
  slot_t       slot_new;
  slot_t       slot_other;
  logic        slot_write;
  logic [5:0]  slot_end;
  logic        slot_bad;

  assign slot_new.enable      = ahb_wdata[31];
  assign slot_new.index_id    = ahb_wdata[30:24];
  assign slot_new.offset      = ahb_wdata[20:16];
  assign slot_new.length_code = ahb_wdata[9:8];
  assign slot_new.column_type = column_type_t'(ahb_wdata[2:0]);

  assign slot_write = data_write & ((data_addr == REG_SLOT0) | (data_addr == REG_SLOT1));
  assign slot_other = (data_addr == REG_SLOT0) ? slot1 : slot0;
  assign slot_end   = {1'b0, slot_new.offset} + (6'd1 << slot_new.length_code);

  always_comb begin
    slot_bad = 1'b0;
    if (slot_end > 6'd32) begin
      slot_bad = 1'b1;
    end
    if (ahb_wdata[2:0] > 3'd4) begin
      slot_bad = 1'b1;
    end
    if ((slot_new.column_type == TYPE_BINARY32) && (slot_new.length_code != 2'd2)) begin
      slot_bad = 1'b1;
    end
    if ((slot_new.column_type == TYPE_BINARY64) && (slot_new.length_code != 2'd3)) begin
      slot_bad = 1'b1;
    end
    if (slot_new.enable && slot_other.enable && (slot_new.index_id == slot_other.index_id)) begin
      slot_bad = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic write_ok;

  // A reset ends a response at once, so the port reads OKAY throughout it
  assign error_first  = ahb_resetn & data_active & (data_bad | (slot_write & slot_bad));
  assign write_ok     = data_active & data_write & !error_first;
  assign ahb_readyout = !error_first;
  assign ahb_resp     = error_first | (error_second & ahb_resetn);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic write_slot0;
  logic write_slot1;
  logic write_idle;
  logic write_flush;
  logic slot0_clk;
  logic slot1_clk;
  logic idle_clk;

  assign write_slot0 = write_ok & (data_addr == REG_SLOT0);
  assign write_slot1 = write_ok & (data_addr == REG_SLOT1);
  assign write_idle  = write_ok & (data_addr == REG_IDLE);
  assign write_flush = write_ok & (data_addr == REG_CTRL) & ahb_wdata[0];

  ixm_clock_gate u_slot0_gate (
    .clk         (hclk),
    .enable      (write_slot0),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (slot0_clk)
  );

  ixm_clock_gate u_slot1_gate (
    .clk         (hclk),
    .enable      (write_slot1),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (slot1_clk)
  );

  ixm_clock_gate u_idle_gate (
    .clk         (hclk),
    .enable      (write_idle),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (idle_clk)
  );

  always_ff @(posedge slot0_clk) begin
    if (rst) begin
      slot0 <= '0;
    end else if (write_slot0) begin
      slot0 <= slot_new;
    end
  end

  always_ff @(posedge slot1_clk) begin
    if (rst) begin
      slot1 <= '0;
    end else if (write_slot1) begin
      slot1 <= slot_new;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      idle_limit <= '0;
    end else if (write_idle) begin
      idle_limit <= ahb_wdata[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration word
  // --------------------------------------------------------------------------

  // The whole word is sent again after either domain leaves reset
  logic send_hold;
  logic config_pending;
  logic flush_pending;

  assign send_hold   = rst | clk_in_reset;
  assign config_send = config_pending & !config_busy & !send_hold;
  assign config_word = {slot0, slot1, idle_limit, flush_pending};

  always_ff @(posedge hclk) begin
    if (send_hold) begin
      config_pending <= 1'b1;
      flush_pending  <= 1'b0;
    end else begin
      config_pending <= (config_pending & !config_send) | write_slot0 | write_slot1 | write_idle | write_flush;
      flush_pending  <= (flush_pending & !config_send) | write_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Status copies
  // --------------------------------------------------------------------------

  logic        status_clk;
  logic [15:0] runs;
  logic [15:0] errors;
  logic [31:0] entries;
  logic        clear_done;

  ixm_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_valid),
    .test_enable (test_en),
    .force_open  (send_hold),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (send_hold) begin
      runs       <= '0;
      errors     <= '0;
      entries    <= '0;
      clear_done <= 1'b0;
    end else if (status_valid) begin
      runs       <= status_word[15:0];
      errors     <= status_word[31:16];
      entries    <= status_word[63:32];
      clear_done <= status_word[64];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    case (data_addr)
      REG_ID:      read_word = ID_VALUE;
      REG_IDLE:    read_word = {12'b0, idle_limit};
      REG_SLOT0:   read_word = {slot0.enable, slot0.index_id, 3'b0, slot0.offset, 6'b0, slot0.length_code, 5'b0, slot0.column_type};
      REG_SLOT1:   read_word = {slot1.enable, slot1.index_id, 3'b0, slot1.offset, 6'b0, slot1.length_code, 5'b0, slot1.column_type};
      REG_STATUS:  read_word = {29'b0, clear_done, clk_in_reset, config_pending | config_busy};
      REG_RUNS:    read_word = {16'b0, runs};
      REG_ERRORS:  read_word = {16'b0, errors};
      REG_ENTRIES: read_word = entries;
      default:     read_word = '0;
    endcase
  end

  assign ahb_rdata = (data_active & !data_write & !data_bad) ? read_word : '0;

endmodule
