// ============================================================================
// ixm_pass_through.sv   Three-stage row pipeline, west to east
// ============================================================================

module ixm_pass_through (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  // Stages stand at the west edge, the center and the east edge. Each has a
  // spare register so that its ready is a flop and no ready path spans the block.
  localparam int STAGES = 3;

  logic [STAGES:0] chain_valid;
  logic [STAGES:0] chain_ready;
  logic [255:0]    chain_data [STAGES+1];

  assign chain_valid[0] = in_valid;
  assign chain_data[0]  = in_data;
  assign in_ready       = chain_ready[0];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic         main_valid;
    logic [255:0] main_data;
    logic         spare_valid;
    logic [255:0] spare_data;
    logic         take;
    logic         give;
    logic         main_load;
    logic         spare_load;
    logic         main_clk;
    logic         spare_clk;

    assign chain_ready[s] = !spare_valid;
    assign take           = chain_valid[s] & !spare_valid;
    assign give           = main_valid & chain_ready[s+1];
    assign main_load      = spare_valid ? give : take & (!main_valid | chain_ready[s+1]);
    assign spare_load     = !spare_valid & take & main_valid & !chain_ready[s+1];

    always_ff @(posedge clk) begin
      if (rst) begin
        main_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        main_valid  <= spare_valid | take | (main_valid & !chain_ready[s+1]);
        spare_valid <= spare_valid ? !give : spare_load;
      end
    end

    ixm_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (main_clk)
    );

    ixm_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (test_en),
      .force_open  (rst),
      .gclk        (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= spare_valid ? spare_data : chain_data[s];
    end

    always_ff @(posedge spare_clk) begin
      spare_data <= chain_data[s];
    end

    assign chain_valid[s+1] = main_valid;
    assign chain_data[s+1]  = main_data;
  end

  // A beat leaves only while the port shows it, so that a reset copy released
  // after the logic never hides a beat that the logic counts as given
  assign chain_ready[STAGES] = out_ready & !port_rst;
  assign out_data            = chain_data[STAGES];

  // The port's own reset copy stands beside the pin, and is asserted
  // asynchronously with rst and released no earlier
  assign out_valid = chain_valid[STAGES] & !port_rst;

endmodule
