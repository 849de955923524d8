// ============================================================================
// ixm_reset_sync.sv   Asynchronous-assert, synchronous-release reset
// ============================================================================

module ixm_reset_sync #(
  parameter int STAGES = 2,
  parameter bit LATE   = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_n <= '0;
    end else begin
      stage_n <= {stage_n[STAGES-2:0], 1'b1};
    end
  end

  // Test-mode bypass
  // Built from kit cells so that test_mode = 0 blocks the pin in the netlist
  // itself; a synthesized mux may keep a consensus term that reads the pin.
  logic pin_reset;
  logic sync_reset;
  logic functional;

  INVx1_ASAP7_75t_L u_pin_invert (
    .A (rst_n_async),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_L u_sync_invert (
    .A (stage_n[STAGES-1]),
    .Y (sync_reset)
  );

  // The logic's copy asserts one edge after the ports' copies, which are
  // cleared at once by the pin, so that no port is seen open at the edge
  // that resets the logic behind it
  logic held_reset;

  if (LATE) begin : g_late
    logic late_reset;

    always_ff @(posedge clk) begin
      late_reset <= sync_reset;
    end

    assign held_reset = late_reset;
  end else begin : g_early
    assign held_reset = sync_reset;
  end

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (held_reset),
    .Y  (rst)
  );

endmodule
