// ============================================================================
// catfish_ixm.sv   Catfish-IXM secondary-index maintenance engine
// ============================================================================

module catfish_ixm
  import ixm_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,

  output logic         pri_valid,
  input  logic         pri_ready,
  output logic [255:0] pri_data,

  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [127:0] idx_data,
  output logic [1:0]   idx_kind,
  output logic         idx_last,

  input  logic [23:0]  wm_seq,

  input  logic         ahb_resetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic ahb_rst;

  ixm_reset_sync #(.STAGES(2), .LATE(1'b1)) u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  assign ahb_rst = !ahb_resetn;

  // Each valid and ready output is gated by a reset copy of its own beside its
  // pin. A copy is cleared by rst_n at once, one edge before rst reaches the
  // logic, and has two stages more than u_reset_sync with its late stage, so
  // it is never released before rst.
  logic row_port_rst;
  logic pri_port_rst;
  logic idx_port_rst;

  ixm_reset_sync #(.STAGES(5)) u_reset_sync_row (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (row_port_rst)
  );

  ixm_reset_sync #(.STAGES(5)) u_reset_sync_pri (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (pri_port_rst)
  );

  ixm_reset_sync #(.STAGES(5)) u_reset_sync_idx (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (idx_port_rst)
  );

  // --------------------------------------------------------------------------
  // Register interface and crossings
  // --------------------------------------------------------------------------

  logic        config_send;
  logic [56:0] config_word;
  logic        config_busy;
  logic        clk_in_reset;
  logic        config_valid;
  logic [56:0] config_data;
  logic        status_busy;
  logic [64:0] status_word;
  logic        status_valid;
  logic [64:0] status_data;

  ixm_ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .ahb_resetn   (ahb_resetn),
    .test_en      (scan_en),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .config_send  (config_send),
    .config_word  (config_word),
    .config_busy  (config_busy),
    .clk_in_reset (clk_in_reset),
    .status_valid (status_valid),
    .status_word  (status_data)
  );

  ixm_cdc_handshake #(.WIDTH(57)) u_config_cdc (
    .src_clk        (hclk),
    .src_rst        (ahb_rst),
    .dst_clk        (clk),
    .dst_rst        (rst),
    .test_en        (scan_en),
    .src_send       (config_send),
    .src_data       (config_word),
    .src_busy       (config_busy),
    .src_peer_reset (clk_in_reset),
    .dst_valid      (config_valid),
    .dst_data       (config_data),
    .dst_peer_reset ()
  );

  ixm_cdc_handshake #(.WIDTH(65)) u_status_cdc (
    .src_clk        (clk),
    .src_rst        (rst),
    .dst_clk        (hclk),
    .dst_rst        (ahb_rst),
    .test_en        (scan_en),
    .src_send       (!status_busy),
    .src_data       (status_word),
    .src_busy       (status_busy),
    .src_peer_reset (),
    .dst_valid      (status_valid),
    .dst_data       (status_data),
    .dst_peer_reset ()
  );

  // --------------------------------------------------------------------------
  // Row input and pass-through
  // --------------------------------------------------------------------------

  logic         pass_valid;
  logic         pass_ready;
  logic [255:0] pass_data;
  logic         item_valid;
  logic [1:0]   item_kind;
  logic         item_flagged;
  logic [255:0] item_data;
  logic         credit_return;
  logic [15:0]  error_count;

  ixm_row_input u_row_input (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (row_port_rst),
    .test_en       (scan_en),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .pass_valid    (pass_valid),
    .pass_ready    (pass_ready),
    .pass_data     (pass_data),
    .index_valid   (item_valid),
    .index_kind    (item_kind),
    .index_flagged (item_flagged),
    .index_data    (item_data),
    .credit_return (credit_return),
    .config_valid  (config_valid),
    .config_word   (config_data),
    .error_count   (error_count)
  );

  ixm_pass_through u_pass_through (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (pri_port_rst),
    .test_en   (scan_en),
    .in_valid  (pass_valid),
    .in_ready  (pass_ready),
    .in_data   (pass_data),
    .out_valid (pri_valid),
    .out_ready (pri_ready),
    .out_data  (pri_data)
  );

  // --------------------------------------------------------------------------
  // Keys, entries and sort
  // --------------------------------------------------------------------------

  logic         key_valid;
  logic [1:0]   key_kind;
  logic         key_flagged;
  logic [1:0]   key_changed;
  logic [63:0]  key0;
  logic [63:0]  key1;
  logic [31:0]  key_locator;
  logic [23:0]  key_sequence;
  logic         entry_valid;
  logic         entry_ready;
  logic         entry_close;
  logic [127:0] entry_data;

  ixm_key_extract u_key_extract (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .in_valid     (item_valid),
    .in_kind      (item_kind),
    .in_flagged   (item_flagged),
    .in_data      (item_data),
    .out_valid    (key_valid),
    .out_kind     (key_kind),
    .out_flagged  (key_flagged),
    .out_changed  (key_changed),
    .out_key0     (key0),
    .out_key1     (key1),
    .out_locator  (key_locator),
    .out_sequence (key_sequence)
  );

  ixm_entry_build u_entry_build (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .in_valid      (key_valid),
    .in_kind       (key_kind),
    .in_flagged    (key_flagged),
    .in_changed    (key_changed),
    .in_key0       (key0),
    .in_key1       (key1),
    .in_locator    (key_locator),
    .in_sequence   (key_sequence),
    .credit_return (credit_return),
    .out_valid     (entry_valid),
    .out_ready     (entry_ready),
    .out_close     (entry_close),
    .out_data      (entry_data)
  );

  logic         fill_valid;
  logic         fill_ready;
  logic [511:0] fill_group;
  logic [2:0]   fill_count;
  logic         fill_close;
  logic [75:0]  fill_meta;

  ixm_sort4 u_sort4 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .in_valid   (entry_valid),
    .in_ready   (entry_ready),
    .in_close   (entry_close),
    .in_data    (entry_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_group (fill_group),
    .fill_count (fill_count),
    .fill_close (fill_close),
    .fill_meta  (fill_meta)
  );

  // --------------------------------------------------------------------------
  // Run buffer and merge tree
  // --------------------------------------------------------------------------

  logic         merged_valid;
  logic [10:0]  merged_count;
  logic [75:0]  merged_meta;
  logic         pass2_start;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_entry;
  logic         out_last;

  logic                                           tree_start;
  logic                                           tree_pass2;
  logic [10:0]                                    tree_count;
  logic [1:0][MERGE_FANIN-1:0]           request_valid;
  logic [1:0][MERGE_FANIN-1:0][7:0]      request_row;
  logic [1:0][MERGE_FANIN-1:0]           request_bank;
  logic [1:0][MERGE_FANIN-1:0][1:0]      request_rank;
  logic [1:0][MERGE_FANIN-1:0]           grant;
  logic [1:0]                                     return_valid;
  logic [1:0][$clog2(MERGE_FANIN)-1:0]   return_leaf;
  logic [1:0]                                     return_bank;
  logic [1:0][127:0]                              return_data;
  logic                                           root_valid;
  logic [SEGMENT_BITS+128:0]             root_word;
  logic                                           root_pop;

  ixm_run_buffer u_run_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_group    (fill_group),
    .fill_count    (fill_count),
    .fill_close    (fill_close),
    .fill_meta     (fill_meta),
    .merged_valid  (merged_valid),
    .merged_count  (merged_count),
    .merged_meta   (merged_meta),
    .pass2_start   (pass2_start),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_entry     (out_entry),
    .out_last      (out_last),
    .tree_start    (tree_start),
    .tree_pass2    (tree_pass2),
    .tree_count    (tree_count),
    .request_valid (request_valid),
    .request_row   (request_row),
    .request_bank  (request_bank),
    .request_rank  (request_rank),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_leaf   (return_leaf),
    .return_bank   (return_bank),
    .return_data   (return_data),
    .root_valid    (root_valid),
    .root_word     (root_word),
    .root_pop      (root_pop)
  );

  ixm_merge_tree u_merge_tree (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .start         (tree_start),
    .pass2         (tree_pass2),
    .count         (tree_count),
    .request_valid (request_valid),
    .request_row   (request_row),
    .request_bank  (request_bank),
    .request_rank  (request_rank),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_leaf   (return_leaf),
    .return_bank   (return_bank),
    .return_data   (return_data),
    .root_valid    (root_valid),
    .root_word     (root_word),
    .root_pop      (root_pop)
  );

  // --------------------------------------------------------------------------
  // Filter, release and index output
  // --------------------------------------------------------------------------

  logic         clear_done;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [127:0] descriptor;
  logic [23:0]  run_base;
  logic         descriptor_sent;
  logic [15:0]  runs_sent;
  logic [31:0]  entries_sent;

  ixm_filter_build u_filter_build (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .entry_valid (out_valid & out_ready),
    .entry_data  (out_entry),
    .entry_last  (out_last),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .clear_done  (clear_done)
  );

  ixm_release u_release (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .wm_seq          (wm_seq),
    .merged_valid    (merged_valid),
    .merged_count    (merged_count),
    .merged_meta     (merged_meta),
    .pass2_start     (pass2_start),
    .clear_done      (clear_done),
    .descriptor_sent (descriptor_sent),
    .descriptor      (descriptor),
    .run_base        (run_base)
  );

  ixm_index_out u_index_out (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (idx_port_rst),
    .test_en         (scan_en),
    .entry_valid     (out_valid),
    .entry_ready     (out_ready),
    .entry_data      (out_entry),
    .entry_last      (out_last),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .descriptor      (descriptor),
    .run_base        (run_base),
    .descriptor_sent (descriptor_sent),
    .idx_valid       (idx_valid),
    .idx_ready       (idx_ready),
    .idx_data        (idx_data),
    .idx_kind        (idx_kind),
    .idx_last        (idx_last),
    .runs_sent       (runs_sent),
    .entries_sent    (entries_sent)
  );

  assign status_word = {clear_done, entries_sent, error_count, runs_sent};

endmodule
