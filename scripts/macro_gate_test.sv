// ============================================================================
// macro_gate_test.sv   Macro clock gates in shift and reset
// ============================================================================

`timescale 1ns / 1ps

package macro_gate_test_watch;

  // One entry per macro clock pin
  string  probe   [$];
  string  macro   [$];
  string  pin     [$];
  longint rises   [$];
  longint unknown [$];
  bit     counting;

  function automatic int enroll(input string at, input string name, input string clock_pin);
    probe.push_back(at);
    macro.push_back(name);
    pin.push_back(clock_pin);
    rises.push_back(0);
    unknown.push_back(0);
    return probe.size() - 1;
  endfunction

  function automatic int count(input string name, input string clock_pin);
    int n;
    n = 0;
    foreach (probe[i]) if (macro[i] == name && pin[i] == clock_pin) n++;
    return n;
  endfunction

  function automatic void clear();
    foreach (probe[i]) begin
      rises[i]   = 0;
      unknown[i] = 0;
    end
  endfunction

  // The macro instance below the design, with the escapes of a flat netlist
  // taken out
  function automatic string instance_of(input string at);
    string name;
    string clean;
    int    last;
    name = at;
    last = 0;
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name.getc(i) == ".") begin
        last = i;
        break;
      end
    end
    if (last > 0) name = name.substr(0, last - 1);
    for (int i = 0; i + 4 < name.len(); i++) begin
      if (name.substr(i, i + 4) == ".dut.") begin
        name = name.substr(i + 5, name.len() - 1);
        break;
      end
    end
    clean = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) != "\\" && name.getc(i) != " ") clean = {clean, name.substr(i, i)};
    end
    return clean;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Probe of one macro clock pin
// ----------------------------------------------------------------------------

module macro_gate_test_probe #(
  parameter string MACRO = "macro",
  parameter string PIN   = "clk"
) (
  input logic pin_clk
);

  int id;

  initial id = macro_gate_test_watch::enroll($sformatf("%m"), MACRO, PIN);

  always @(posedge pin_clk) begin
    if (macro_gate_test_watch::counting && pin_clk === 1'b1) macro_gate_test_watch::rises[id]++;
  end

  always @(pin_clk) begin
    if (macro_gate_test_watch::counting && $isunknown(pin_clk)) macro_gate_test_watch::unknown[id]++;
  end

endmodule

bind fakeram_256x128    macro_gate_test_probe #(.MACRO("fakeram_256x128"),    .PIN("clk"))
  u_macro_gate_test_clk  (.pin_clk(clk));

bind fakeregfile_128x64 macro_gate_test_probe #(.MACRO("fakeregfile_128x64"), .PIN("wclk"))
  u_macro_gate_test_wclk (.pin_clk(wclk));

bind fakeregfile_128x64 macro_gate_test_probe #(.MACRO("fakeregfile_128x64"), .PIN("rclk"))
  u_macro_gate_test_rclk (.pin_clk(rclk));

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module macro_gate_test_tb;

  localparam int  RAMS     = 12;
  localparam int  REGFILES = 2;
  localparam int  PINS     = RAMS + 2 * REGFILES;

  localparam real CLK_PERIOD   = 1.0;
  localparam real HCLK_PERIOD  = 2.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real HCLK_PHASE   = 0.37;

  // Each clk reset is followed by the clear of both filter macros (128
  // cycles), so an idle window starts well after it
  localparam int  RESET_CYCLES = 32;
  localparam int  SETTLE       = 400;
  localparam int  IDLE_WINDOW  = 1000;
  localparam int  RESET_WINDOW = 200;
  localparam int  SHIFT_WINDOW = 300;

  // The logic takes its reset at the third clk edge after the fall of rst_n
  // at the latest, and a gate passes the edge after the one that opened it
  localparam int  RESET_REACH  = 4;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  real         clk_period;
  real         hclk_period;
  logic        rst_n;
  logic        ahb_resetn;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_out;

  initial begin
    clk        = 1'b0;
    clk_period = CLK_PERIOD;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk        = 1'b0;
    hclk_period = HCLK_PERIOD;
    #(HCLK_PHASE);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  catfish_ixm dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .row_valid    (1'b0),
    .row_ready    (),
    .row_data     ('0),
    .pri_valid    (),
    .pri_ready    (1'b1),
    .pri_data     (),
    .idx_valid    (),
    .idx_ready    (1'b1),
    .idx_data     (),
    .idx_kind     (),
    .idx_last     (),
    .wm_seq       ('0),
    .ahb_resetn   (ahb_resetn),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  int     failures;
  longint clk_edges;
  string  header;
  string  row [$];

  always @(posedge clk) begin
    if (macro_gate_test_watch::counting) clk_edges++;
  end

  function automatic void fail(input string message);
    failures++;
    $error("macro_gate_test: %s", message);
  endfunction

  function automatic string pin_name(input int i);
    return $sformatf("%s %s", macro_gate_test_watch::instance_of(macro_gate_test_watch::probe[i]),
                     macro_gate_test_watch::pin[i]);
  endfunction

  function automatic string padded(input string text, input int width);
    string line;
    line = text;
    while (line.len() < width) line = {line, " "};
    return line;
  endfunction

  function automatic void check_enrolment();
    int rams;
    int writes;
    int reads;
    rams   = macro_gate_test_watch::count("fakeram_256x128", "clk");
    writes = macro_gate_test_watch::count("fakeregfile_128x64", "wclk");
    reads  = macro_gate_test_watch::count("fakeregfile_128x64", "rclk");
    if (rams != RAMS || writes != REGFILES || reads != REGFILES || macro_gate_test_watch::probe.size() != PINS) begin
      fail($sformatf("found %0d fakeram_256x128 clk, %0d fakeregfile_128x64 wclk and %0d rclk, expected %0d, %0d and %0d",
                     rams, writes, reads, RAMS, REGFILES, REGFILES));
    end
    header = padded("macro pin", 58);
    foreach (macro_gate_test_watch::probe[i]) row.push_back(padded(pin_name(i), 58));
  endfunction

  // Counts run from one falling clk edge to another, away from the rising
  // edges that the gates pass. A running case wants a pin edge at every clk
  // edge and a closed one none, both with the pin never unknown.
  task automatic window(input string name, input int cycles, input bit running);
    longint least;
    longint most;
    int     bad;

    @(negedge clk);
    macro_gate_test_watch::clear();
    clk_edges = 0;
    macro_gate_test_watch::counting = 1'b1;
    repeat (cycles) @(negedge clk);
    macro_gate_test_watch::counting = 1'b0;

    least = -1;
    most  = 0;
    bad   = 0;
    foreach (macro_gate_test_watch::probe[i]) begin
      longint rises;
      longint unknown;
      bit     good;
      rises   = macro_gate_test_watch::rises[i];
      unknown = macro_gate_test_watch::unknown[i];
      good    = unknown == 0 && clk_edges > 0 && (running ? rises == clk_edges : rises == 0);
      if (least < 0 || rises < least) least = rises;
      if (rises > most) most = rises;
      $display("pin %s %s clk %0d pin %0d unknown %0d %s", name, pin_name(i), clk_edges, rises, unknown,
               good ? "passed" : "FAILED");
      row[i] = {row[i], $sformatf(" %13s", $sformatf("%0d/%0d", rises, clk_edges))};
      if (!good) begin
        bad++;
        fail($sformatf("%s: %s: %0d pin edges and %0d unknown at %0d clk edges, expected %s", name, pin_name(i),
                       rises, unknown, clk_edges, running ? "one at every edge" : "none"));
      end
    end
    header = {header, $sformatf(" %13s", name)};

    if (clk_edges == 0) fail($sformatf("%s: no clk edge was counted", name));
    if (macro_gate_test_watch::probe.size() < PINS) begin
      fail($sformatf("%s: %0d clock pins, expected %0d", name, macro_gate_test_watch::probe.size(), PINS));
    end
    $display("macro_gate_test: %s, gates %s: %0d pins, %0d clk edges, %0d to %0d pin edges, %s", name,
             running ? "open" : "closed", macro_gate_test_watch::probe.size(), clk_edges, least < 0 ? 0 : least,
             most, bad == 0 && clk_edges > 0 && macro_gate_test_watch::probe.size() >= PINS ? "passed" : "FAILED");
  endtask

  // rst_n falls and rises a quarter period after a falling clk edge, clear
  // of the rising edges in a zero-delay run
  task automatic enter_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (RESET_REACH) @(posedge clk);
  endtask

  task automatic leave_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  initial begin
    failures   = 0;
    clk_edges  = 0;
    macro_gate_test_watch::counting = 1'b0;
    rst_n      = 1'b0;
    ahb_resetn = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;

    // Power-on reset in func
    repeat (RESET_CYCLES) @(negedge clk);
    check_enrolment();
    @(posedge hclk);
    #(hclk_period / 4.0);
    ahb_resetn = 1'b1;
    leave_reset();

    window("func_idle", IDLE_WINDOW, 1'b0);

    enter_reset();
    window("func_reset", RESET_WINDOW, 1'b1);
    leave_reset();

    // test_mode is static, so it changes only inside a reset
    enter_reset();
    @(negedge clk);
    test_mode = 1'b1;
    repeat (RESET_REACH) @(posedge clk);
    window("capture_reset", RESET_WINDOW, 1'b1);
    leave_reset();

    window("capture_idle", IDLE_WINDOW, 1'b0);

    // Shift, both clocks at the shift period
    clk_period  = SHIFT_PERIOD;
    hclk_period = SHIFT_PERIOD;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    window("shift", SHIFT_WINDOW, 1'b1);

    // Verdict last
    $display("macro_gate_test: %s", header);
    foreach (row[i]) $display("macro_gate_test: %s", row[i]);
    if (failures == 0) $display("macro_gate_test: PASS");
    else               $display("macro_gate_test: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
