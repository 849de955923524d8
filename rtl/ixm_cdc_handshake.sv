// ============================================================================
// ixm_cdc_handshake.sv   Request/acknowledge word crossing
// ============================================================================

module ixm_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             test_en,

  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_peer_reset,

  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_peer_reset
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  logic             src_hold;
  logic             request;
  logic             ack_seen;
  logic             load;
  logic             data_clk;
  logic [WIDTH-1:0] data;
  logic             acknowledge;

  // Each side's reset crosses from a register of its own domain, so that the
  // far synchronizer sees one clean source and never a port or a mux
  logic src_rst_flop;
  logic dst_rst_flop;

  always_ff @(posedge src_clk) begin
    src_rst_flop <= src_rst;
  end

  ixm_sync #(.WIDTH(1)) u_dst_reset_sync (
    .clk         (src_clk),
    .rst         (src_rst),
    .reset_value (1'b1),
    .async_in    (dst_rst_flop),
    .sync_out    (src_peer_reset)
  );

  assign src_hold = src_rst | src_peer_reset;

  ixm_sync #(.WIDTH(1)) u_ack_sync (
    .clk         (src_clk),
    .rst         (src_hold),
    .reset_value (1'b0),
    .async_in    (acknowledge),
    .sync_out    (ack_seen)
  );

  assign load     = src_send & !request & !ack_seen & !src_hold;
  assign src_busy = request | ack_seen;

  always_ff @(posedge src_clk) begin
    if (src_hold) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // Data register is not reset and keeps its word through a reset, because
  // the far side may still be capturing it while its own reset is on the way
  ixm_clock_gate u_data_gate (
    .clk         (src_clk),
    .enable      (load),
    .test_enable (test_en),
    .force_open  (src_rst),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      data <= src_data;
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  logic dst_hold;
  logic request_seen;

  always_ff @(posedge dst_clk) begin
    dst_rst_flop <= dst_rst;
  end

  ixm_sync #(.WIDTH(1)) u_src_reset_sync (
    .clk         (dst_clk),
    .rst         (dst_rst),
    .reset_value (1'b1),
    .async_in    (src_rst_flop),
    .sync_out    (dst_peer_reset)
  );

  assign dst_hold = dst_rst | dst_peer_reset;

  ixm_sync #(.WIDTH(1)) u_request_sync (
    .clk         (dst_clk),
    .rst         (dst_hold),
    .reset_value (1'b0),
    .async_in    (request),
    .sync_out    (request_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_hold) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign dst_valid = request_seen & !acknowledge;
  assign dst_data  = data;

endmodule
