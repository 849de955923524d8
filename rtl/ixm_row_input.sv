// ============================================================================
// ixm_row_input.sv   Row skid buffer, beat pairing and run closing
// ============================================================================

module ixm_row_input
  import ixm_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,

  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [255:0] pass_data,

  output logic         index_valid,
  output logic [1:0]   index_kind,
  output logic         index_flagged,
  output logic [255:0] index_data,
  input  logic         credit_return,

  input  logic         config_valid,
  input  logic [56:0]  config_word,

  output logic [15:0]  error_count
);

  localparam logic [1:0] ITEM_ROW   = 2'd0;
  localparam logic [1:0] ITEM_OLD   = 2'd1;
  localparam logic [1:0] ITEM_TOKEN = 2'd2;

  // --------------------------------------------------------------------------
  // West edge skid buffer
  // --------------------------------------------------------------------------

  logic         config_seen;
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_take;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         port_take;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;
  logic         ready_register;

  // The ready is a register of its own beside the pin, loaded with the next
  // value of config_seen & !spare_valid, and the port's own reset copy gates it
  assign row_ready  = ready_register & !port_rst;
  assign port_take  = row_valid & row_ready;
  assign head_load  = spare_valid ? head_take : port_take & (!head_valid | head_take);
  assign spare_load = !spare_valid & port_take & head_valid & !head_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= spare_valid | port_take | (head_valid & !head_take);
      spare_valid <= spare_valid ? !head_take : spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (config_seen | config_valid) & (spare_valid ? head_take : !spare_load);
    end
  end

  ixm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (head_clk)
  );

  ixm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : row_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= row_data;
  end

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  logic        config_clk;
  logic [35:0] slots;
  logic [19:0] idle_limit;

  ixm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_valid),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      slots      <= '0;
      idle_limit <= '0;
    end else if (config_valid) begin
      slots      <= config_word[56:21];
      idle_limit <= config_word[20:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_seen <= 1'b0;
    end else if (config_valid) begin
      config_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat classification and pairing
  // --------------------------------------------------------------------------

  logic       head_is_old;
  logic       head_flagged;
  logic       waiting_old;
  logic [2:0] credits;
  logic       credit_ok;
  logic       close_pending;
  logic [2:0] close_reason;
  logic       boundary;
  logic [1:0] beats_ahead;
  logic       close_request;
  logic       token_send;
  logic       error_event;

  assign head_is_old  = head_data[HDR_IS_OLD];
  assign head_flagged = head_data[HDR_OLD_FOLLOWS];
  assign credit_ok    = credits != 3'd0;

  // A close waits while a flagged row waits for its old beat, unless the
  // next beat is a row, which settles the flagged row as a plain insert
  assign boundary   = !waiting_old | (head_valid & !head_is_old);
  assign token_send = close_pending & (beats_ahead == 2'd0) & config_seen & credit_ok & boundary;
  assign head_take  = head_valid & config_seen & pass_ready & credit_ok & !token_send;

  assign pass_valid    = head_take & !head_is_old;
  assign pass_data     = head_data;
  assign index_valid   = token_send | (head_take & (!head_is_old | waiting_old));
  assign index_kind    = token_send ? ITEM_TOKEN : (head_is_old ? ITEM_OLD : ITEM_ROW);
  assign index_flagged = head_flagged;

  always_comb begin
    index_data = head_data;
    if (token_send) begin
      index_data[35:0]  = slots;
      index_data[38:36] = close_reason;
    end
  end

  assign error_event = (head_take & (head_is_old ^ waiting_old)) | (token_send & waiting_old);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_old <= 1'b0;
    end else if (token_send) begin
      waiting_old <= 1'b0;
    end else if (head_take) begin
      waiting_old <= !head_is_old & head_flagged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(index_valid) + 3'(credit_return);
    end
  end

  // --------------------------------------------------------------------------
  // Idle counter
  // --------------------------------------------------------------------------

  logic        row_valid_seen;
  logic        idle_run;
  logic [19:0] idle_count;
  logic [19:0] idle_next;
  logic        idle_load;
  logic        idle_fire;
  logic        idle_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_seen <= 1'b0;
    end else begin
      row_valid_seen <= row_valid;
    end
  end

  assign idle_run  = !row_valid_seen & !waiting_old & config_seen & (idle_limit != '0);
  assign idle_next = idle_run ? idle_count + 20'd1 : '0;
  assign idle_load = idle_run ? (idle_count != idle_limit) : (idle_count != '0);
  assign idle_fire = idle_run & (idle_count != idle_limit) & (idle_next == idle_limit);

  ixm_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (idle_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      idle_count <= '0;
    end else if (idle_load) begin
      idle_count <= idle_next;
    end
  end

  // --------------------------------------------------------------------------
  // Close requests
  // --------------------------------------------------------------------------

  // Beats already taken at the port when a request arrives belong to the
  // closing run, so the token waits until they have left the skid buffer
  logic [2:0] reason_new;

  assign reason_new    = {idle_fire, config_valid, 1'b0};
  assign close_request = idle_fire | config_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_ahead <= '0;
    end else if (close_request) begin
      beats_ahead <= 2'(head_valid) + 2'(spare_valid) + 2'(port_take) - 2'(head_take);
    end else if (head_take & (beats_ahead != 2'd0)) begin
      beats_ahead <= beats_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      close_reason  <= '0;
    end else begin
      close_pending <= (close_pending & !token_send) | close_request;
      close_reason  <= token_send ? reason_new : close_reason | reason_new;
    end
  end

  // --------------------------------------------------------------------------
  // Error counter
  // --------------------------------------------------------------------------

  logic error_load;
  logic error_clk;

  assign error_load = error_event & (error_count != 16'hFFFF);

  ixm_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (test_en),
    .force_open  (rst),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (error_load) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
