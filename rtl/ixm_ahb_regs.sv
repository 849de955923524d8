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
  logic        take_bad;
  logic        take_slot;
  logic        data_write;
  logic [11:0] data_addr;
  logic        slot_commit;
  logic        slot_check;
  logic        error_first;

  assign take      = ahb_sel & ahb_ready & ahb_trans[1] & ahb_readyout;
  assign take_bad  = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);
  assign take_slot = ahb_write & ((ahb_addr == REG_SLOT0) | (ahb_addr == REG_SLOT1));

  always_ff @(posedge hclk) begin
    if (take) begin
      data_addr <= ahb_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Slot write check
  // --------------------------------------------------------------------------

  // A slot write takes one wait state, in which HWDATA is checked and the
  // result is registered as the response of the next cycle.
  slot_t       slot_new;
  slot_t       slot_other;
  slot_t       slot_data;
  logic [5:0]  slot_end;
  logic        slot_bad;
  logic        slot_data_clk;

  assign slot_new.enable      = ahb_wdata[31];
  assign slot_new.index_id    = ahb_wdata[30:24];
  assign slot_new.offset      = ahb_wdata[20:16];
  assign slot_new.length_code = ahb_wdata[9:8];
  assign slot_new.column_type = column_type_t'(ahb_wdata[2:0]);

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

  ixm_clock_gate u_slot_data_gate (
    .clk         (hclk),
    .enable      (slot_check),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (slot_data_clk)
  );

  always_ff @(posedge slot_data_clk) begin
    if (slot_check) begin
      slot_data <= slot_new;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // ahb_readyout and ahb_resp are flops that also hold the data-phase state.
  // Both low marks the slot wait state, and ahb_resp high with ahb_readyout
  // low the first ERROR cycle.
  logic ready_next;
  logic resp_next;

  assign slot_check  = !ahb_readyout & !ahb_resp;
  assign error_first = !ahb_readyout & ahb_resp;

  always_comb begin
    ready_next = 1'b1;
    resp_next  = 1'b0;
    if (slot_check) begin
      ready_next = !slot_bad;
      resp_next  = slot_bad;
    end else if (error_first) begin
      resp_next = 1'b1;
    end else if (take && take_bad) begin
      ready_next = 1'b0;
      resp_next  = 1'b1;
    end else if (take && take_slot) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
      data_write   <= 1'b0;
      slot_commit  <= 1'b0;
    end else begin
      ahb_readyout <= ready_next;
      ahb_resp     <= resp_next;
      data_write   <= take & !take_bad & ahb_write & !take_slot;
      slot_commit  <= slot_check & !slot_bad;
    end
  end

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

  assign write_slot0 = slot_commit & (data_addr == REG_SLOT0);
  assign write_slot1 = slot_commit & (data_addr == REG_SLOT1);
  assign write_idle  = data_write & (data_addr == REG_IDLE);
  assign write_flush = data_write & (data_addr == REG_CTRL) & ahb_wdata[0];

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
      slot0 <= slot_data;
    end
  end

  always_ff @(posedge slot1_clk) begin
    if (rst) begin
      slot1 <= '0;
    end else if (write_slot1) begin
      slot1 <= slot_data;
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
  logic config_write;
  logic config_pending;
  logic pending_next;
  logic flush_pending;

  assign send_hold    = rst | clk_in_reset;
  assign config_send  = config_pending & !config_busy & !send_hold;
  assign config_word  = {slot0, slot1, idle_limit, flush_pending};
  assign config_write = write_slot0 | write_slot1 | write_idle | write_flush;
  assign pending_next = send_hold | (config_pending & !config_send) | config_write;

  always_ff @(posedge hclk) begin
    config_pending <= pending_next;
    if (send_hold) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= (flush_pending & !config_send) | write_flush;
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

  // ahb_rdata is loaded at the end of the address phase, so the word is built
  // from the values that the registers take at that edge. A read directly
  // after a write then returns what the write left. A word sent at this edge
  // raises config_busy only in the next cycle, so config_send stands in for it.
  logic [19:0] idle_read;
  slot_t       slot0_read;
  slot_t       slot1_read;
  logic        busy_read;
  logic [64:0] status_read;
  logic [31:0] read_word;

  assign idle_read   = write_idle ? ahb_wdata[19:0] : idle_limit;
  assign slot0_read  = write_slot0 ? slot_data : slot0;
  assign slot1_read  = write_slot1 ? slot_data : slot1;
  assign busy_read   = pending_next | config_send | config_busy;
  assign status_read = send_hold    ? '0 :
                       status_valid ? status_word :
                                      {clear_done, entries, errors, runs};

  always_comb begin
    case (ahb_addr)
      REG_ID:      read_word = ID_VALUE;
      REG_IDLE:    read_word = {12'b0, idle_read};
      REG_SLOT0:   read_word = {slot0_read.enable, slot0_read.index_id, 3'b0, slot0_read.offset, 6'b0,
                                slot0_read.length_code, 5'b0, slot0_read.column_type};
      REG_SLOT1:   read_word = {slot1_read.enable, slot1_read.index_id, 3'b0, slot1_read.offset, 6'b0,
                                slot1_read.length_code, 5'b0, slot1_read.column_type};
      REG_STATUS:  read_word = {29'b0, status_read[64], clk_in_reset, busy_read};
      REG_RUNS:    read_word = {16'b0, status_read[15:0]};
      REG_ERRORS:  read_word = {16'b0, status_read[31:16]};
      REG_ENTRIES: read_word = status_read[63:32];
      default:     read_word = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_rdata <= '0;
    end else if (take && !take_bad && !ahb_write) begin
      ahb_rdata <= read_word;
    end else begin
      ahb_rdata <= '0;
    end
  end

endmodule
