// ============================================================================
// port_beats.sv   Recorder of the port beats of catfish_ixm
// ============================================================================

// Bound into catfish_ixm, it writes every beat at the ports to the file
// named by +port_beats=FILE, one line a beat, so that two versions of the
// RTL run on the same bench can be compared beat by beat
// (scripts/port_beats.py):
//
//   row    CYCLE DATA                       accepted row_* beat
//   pri    CYCLE DATA                       accepted pri_* beat
//   idx    CYCLE LAST KIND DATA             accepted idx_* beat
//   ahb    HCYCLE W ADDR SIZE READYOUT RESP RDATA
//                                           each hclk cycle of a data phase
//   ahbout HCYCLE READYOUT RESP RDATA       the response outputs, whenever
//                                           they change
//   end    CYCLES HCYCLES                   the end of the run
//
// Ports are sampled where the bench samples them, three quarters of a
// period after a rising edge, and a beat carries the number of the edge that
// takes it, counted as the bench counts its clk cycles. Values are printed
// in hex with their unknown bits.

module ixm_port_beats (
  input logic         clk,
  input logic         hclk,
  input logic         row_valid,
  input logic         row_ready,
  input logic [255:0] row_data,
  input logic         pri_valid,
  input logic         pri_ready,
  input logic [255:0] pri_data,
  input logic         idx_valid,
  input logic         idx_ready,
  input logic [127:0] idx_data,
  input logic [1:0]   idx_kind,
  input logic         idx_last,
  input logic         ahb_sel,
  input logic [11:0]  ahb_addr,
  input logic [1:0]   ahb_trans,
  input logic         ahb_write,
  input logic [2:0]   ahb_size,
  input logic         ahb_ready,
  input logic         ahb_readyout,
  input logic         ahb_resp,
  input logic [31:0]  ahb_rdata
);

  int          fd;
  longint      cycle;
  longint      hcycle;
  longint      beats;

  // Data phase of the transfer whose address phase was taken
  bit          phase_on;
  logic        phase_write;
  logic [11:0] phase_addr;
  logic [2:0]  phase_size;
  logic [33:0] last_out;
  bit          out_seen;

  initial begin
    string file;
    fd       = 0;
    cycle    = 0;
    hcycle   = 0;
    beats    = 0;
    phase_on = 1'b0;
    out_seen = 1'b0;
    last_out = '0;
    if ($value$plusargs("port_beats=%s", file)) begin
      fd = $fopen(file, "w");
      if (fd == 0) $error("port_beats: cannot write %s", file);
    end else begin
      $error("port_beats: no +port_beats=FILE given");
    end
  end

  always @(posedge clk) begin
    cycle++;
    #(catfish_ixm_tb.clk_period * 0.75);
    if (fd != 0) begin
      if (row_valid === 1'b1 && row_ready === 1'b1) begin
        $fdisplay(fd, "row %0d %h", cycle + 1, row_data);
        beats++;
      end
      if (pri_valid === 1'b1 && pri_ready === 1'b1) begin
        $fdisplay(fd, "pri %0d %h", cycle + 1, pri_data);
        beats++;
      end
      if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
        $fdisplay(fd, "idx %0d %b %h %h", cycle + 1, idx_last, idx_kind, idx_data);
        beats++;
      end
    end
  end

  always @(posedge hclk) begin
    hcycle++;
    #(catfish_ixm_tb.hclk_period * 0.75);
    if (fd != 0) begin
      if (!out_seen || {ahb_readyout, ahb_resp, ahb_rdata} !== last_out) begin
        $fdisplay(fd, "ahbout %0d %b %b %h", hcycle + 1, ahb_readyout, ahb_resp, ahb_rdata);
        out_seen = 1'b1;
        last_out = {ahb_readyout, ahb_resp, ahb_rdata};
      end
      if (phase_on) begin
        $fdisplay(fd, "ahb %0d %b %h %h %b %b %h", hcycle + 1, phase_write, phase_addr, phase_size,
                  ahb_readyout, ahb_resp, ahb_rdata);
        beats++;
      end
    end

    // A data phase ends at an edge with HREADY high, and an address phase is
    // taken at an edge with HSEL, HREADY and HTRANS[1] high
    if (ahb_ready === 1'b1) phase_on = 1'b0;
    if (ahb_sel === 1'b1 && ahb_ready === 1'b1 && ahb_trans[1] === 1'b1) begin
      phase_on    = 1'b1;
      phase_write = ahb_write;
      phase_addr  = ahb_addr;
      phase_size  = ahb_size;
    end
  end

  final begin
    if (fd != 0) begin
      $fdisplay(fd, "end %0d %0d", cycle, hcycle);
      $fclose(fd);
    end
  end

endmodule

bind catfish_ixm ixm_port_beats u_port_beats (
  .clk          (clk),
  .hclk         (hclk),
  .row_valid    (row_valid),
  .row_ready    (row_ready),
  .row_data     (row_data),
  .pri_valid    (pri_valid),
  .pri_ready    (pri_ready),
  .pri_data     (pri_data),
  .idx_valid    (idx_valid),
  .idx_ready    (idx_ready),
  .idx_data     (idx_data),
  .idx_kind     (idx_kind),
  .idx_last     (idx_last),
  .ahb_sel      (ahb_sel),
  .ahb_addr     (ahb_addr),
  .ahb_trans    (ahb_trans),
  .ahb_write    (ahb_write),
  .ahb_size     (ahb_size),
  .ahb_ready    (ahb_ready),
  .ahb_readyout (ahb_readyout),
  .ahb_resp     (ahb_resp),
  .ahb_rdata    (ahb_rdata)
);
