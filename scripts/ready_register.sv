// ============================================================================
// ready_register.sv   ready_register against config_seen & !spare_valid
// ============================================================================

module ready_register
  import ixm_pkg::*;
(
  input logic         rst_next,
  input logic         port_rst_next,
  input logic         test_en_next,
  input logic         row_valid_next,
  input logic [255:0] row_data_next,
  input logic         pass_ready_next,
  input logic         credit_return_next,
  input logic         config_valid_next,
  input logic [56:0]  config_word_next
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  logic       clk;
  logic [2:0] step;

  step_clock u_clock (
    .clk  (clk),
    .step (step)
  );

  logic         rst;
  logic         port_rst;
  logic         test_en;
  logic         row_valid;
  logic [255:0] row_data;
  logic         pass_ready;
  logic         credit_return;
  logic         config_valid;
  logic [56:0]  config_word;

  // Inputs move only at the falling edge
  always_ff @(negedge clk) begin
    rst           <= rst_next;
    port_rst      <= port_rst_next;
    test_en       <= test_en_next;
    row_valid     <= row_valid_next;
    row_data      <= row_data_next;
    pass_ready    <= pass_ready_next;
    credit_return <= credit_return_next;
    config_valid  <= config_valid_next;
    config_word   <= config_word_next;
  end

  // --------------------------------------------------------------------------
  // Row input from a free start state
  // --------------------------------------------------------------------------

  logic row_ready;

  ixm_row_input u_row_input (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .test_en       (test_en),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .pass_valid    (),
    .pass_ready    (pass_ready),
    .pass_data     (),
    .index_valid   (),
    .index_kind    (),
    .index_flagged (),
    .index_data    (),
    .credit_return (credit_return),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .error_count   ()
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The first rising edge is step 1. No assumption is made on rst, so the
  // register must follow the term whether or not the logic is in reset.
  logic follows;

  assign follows = u_row_input.ready_register
                   == (u_row_input.config_seen & !u_row_input.spare_valid);

  always_comb begin
    if (step >= 3'd1) begin
      assert (follows);
      assert (row_ready == (u_row_input.ready_register & !port_rst));
    end
  end

  // Reached cases
  always_comb begin
    if (step >= 3'd3) begin
      cover (row_ready && row_valid && u_row_input.head_valid && !u_row_input.head_take);
      cover (u_row_input.spare_valid && u_row_input.head_take && !rst);
    end
  end

endmodule
