// ============================================================================
// reset_order.sv   Release order of the logic and port reset synchronizers
// ============================================================================

module reset_order #(
  parameter int COPY_STAGES = 5,
  parameter bit MAIN_LATE   = 1'b1,
  parameter int MAIN_FIRST  = 1,
  parameter int MAIN_LAST   = 2,
  parameter int COPY_FIRST  = 0,
  parameter int COPY_LAST   = 3,
  parameter bit STRICT      = 1'b0,
  parameter int COVER_GAP   = 0,
  parameter bit COVER_FALL  = 1'b0
) (
  input logic rst_n_next,
  input logic main_sees_next,
  input logic copy_sees_next
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // The clock toggles at every solver step. The step count saturates at 7.
  logic       clk;
  logic [2:0] step;

  step_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  // --------------------------------------------------------------------------
  // rst_n as each first stage sees it
  // --------------------------------------------------------------------------

  // rst_n moves only at the falling edge and reaches both pins at once when
  // it falls. When it rises, each pin follows in the cycle that the solver
  // picks within its window, counted from the cycle of the rise. A pin that
  // rises in cycle k is sampled as 1 by its first stage at the next rising
  // edge, so the windows stand for skew, recovery and a late first sample.
  logic       rst_n    = 1'b0;
  logic       main_pin = 1'b0;
  logic       copy_pin = 1'b0;
  logic [2:0] since    = 3'd0;
  logic [2:0] since_now;

  always_comb begin
    since_now = 3'd0;
    if (rst_n) begin
      since_now = (since == 3'd7) ? since : since + 3'd1;
    end
  end

  always_ff @(negedge clk) begin
    rst_n <= rst_n_next;
    if (!rst_n_next) begin
      since    <= 3'd0;
      main_pin <= 1'b0;
      copy_pin <= 1'b0;
    end else begin
      since    <= since_now;
      main_pin <= main_pin | (since_now >= 3'(MAIN_LAST))
                           | (main_sees_next & (since_now >= 3'(MAIN_FIRST)));
      copy_pin <= copy_pin | (since_now >= 3'(COPY_LAST))
                           | (copy_sees_next & (since_now >= 3'(COPY_FIRST)));
    end
  end

  // --------------------------------------------------------------------------
  // The logic's synchronizer and one port copy
  // --------------------------------------------------------------------------

  logic main_rst;
  logic copy_rst;

  ixm_reset_sync #(.STAGES(2), .LATE(MAIN_LATE)) u_main (
    .clk         (clk),
    .rst_n_async (main_pin),
    .test_mode   (1'b0),
    .rst         (main_rst)
  );

  ixm_reset_sync #(.STAGES(COPY_STAGES)) u_copy (
    .clk         (clk),
    .rst_n_async (copy_pin),
    .test_mode   (1'b0),
    .rst         (copy_rst)
  );

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------

  // gap counts the rising edges from the release of u_main to that of the
  // copy, so that it holds the distance once the copy has released
  logic       main_before = 1'b0;
  logic       copy_before = 1'b0;
  logic [2:0] gap         = 3'd0;

  always_ff @(posedge clk) begin
    main_before <= main_rst;
    copy_before <= copy_rst;
    if (main_rst) begin
      gap <= 3'd0;
    end else if (copy_rst && gap != 3'd7) begin
      gap <= gap + 3'd1;
    end
  end

  logic copy_released;

  assign copy_released = copy_before && !copy_rst;

  // Step 0 starts with rst_n low and every flop in any state, late_reset
  // included. main_rst is the logic's reset, late_reset's output.
  //   release  a copy is never released while the logic is in reset
  //   assert   the logic's reset rises only at an edge after the copy has
  //            closed its port, so that no port is open at that edge
  //   strict   a copy never releases in the same cycle as the logic
  always_comb begin
    if (step >= 3'd1) begin
      release_order: assert (!(main_rst && !copy_rst));
      assert_order: assert (!(main_rst && !main_before && !copy_before));
      if (STRICT) begin
        strict_order: assert (!(main_before && !copy_rst));
      end
      if (COVER_FALL) begin
        cover (main_rst && !main_before && copy_before && step == 3'd7);
      end else begin
        cover (copy_released && !main_rst && gap == 3'(COVER_GAP));
      end
    end
  end

endmodule
