// ============================================================================
// macro_gate_check.sv   No macro access while its clock is gated
// ============================================================================

// The enable is sampled a quarter period before each root edge and the pin a
// quarter period after it, to keep clear of the race between the root edge
// and the gated edge in a zero-delay run. Errors also go through the bench's
// fail(), because the bench does not count $error.

package ixm_macro_gate_watch;

  // One entry per probe, that is per macro clock pin. Queues start empty in
  // any simulation, also from a random two-state start.
  string  path    [$];
  string  macro   [$];
  string  pin     [$];
  longint edges   [$];   // root edges judged
  longint rises   [$];   // root edges at which the pin rose
  longint checked [$];   // accesses checked: enable 1 ahead of the edge
  longint gated   [$];   // root edges with enable 0 and the pin held low
  longint unknown [$];   // root edges with an unknown enable
  longint stray   [$];   // rises away from every root edge
  longint errors  [$];

  function automatic int enroll(input string at, input string name, input string clock_pin);
    path.push_back(at);
    macro.push_back(name);
    pin.push_back(clock_pin);
    edges.push_back(0);
    rises.push_back(0);
    checked.push_back(0);
    gated.push_back(0);
    unknown.push_back(0);
    stray.push_back(0);
    errors.push_back(0);
    return path.size() - 1;
  endfunction

  // The macro instance of a probe path: the path less its last name
  function automatic string macro_of(input string at);
    for (int i = at.len() - 1; i > 0; i--) begin
      if (at.getc(i) == ".") return at.substr(0, i - 1);
    end
    return at;
  endfunction

  function automatic int count(input string name, input string clock_pin);
    int n;
    n = 0;
    foreach (path[i]) if (macro[i] == name && pin[i] == clock_pin) n++;
    return n;
  endfunction

  function automatic longint total_checked();
    longint n;
    n = 0;
    foreach (checked[i]) n += checked[i];
    return n;
  endfunction

  function automatic longint total_errors();
    longint n;
    n = 0;
    foreach (errors[i]) n += errors[i];
    return n;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Probe of one macro clock pin
// ----------------------------------------------------------------------------

module ixm_macro_gate_probe #(
  parameter string MACRO = "macro",
  parameter string PIN   = "clk"
) (
  input logic pin_clk,
  input logic enable
);

  int      id;
  string   where;
  realtime rise_at;
  longint  rise_count;
  longint  rises_judged;
  logic    enable_ahead;

  function automatic void report(input string message);
    ixm_macro_gate_watch::errors[id]++;
    $error("macro_gate: %s %s: %s", where, PIN, message);
    catfish_ixm_tb.fail($sformatf("macro_gate: %s %s: %s", where, PIN, message));
  endfunction

  initial begin
    id           = ixm_macro_gate_watch::enroll($sformatf("%m"), MACRO, PIN);
    where        = ixm_macro_gate_watch::macro_of($sformatf("%m"));
    rise_at      = -1.0e9;
    rise_count   = 0;
    rises_judged = 0;
    enable_ahead = 1'b0;
  end

  // Every rise of the pin to 1
  always @(posedge pin_clk) begin
    if (pin_clk === 1'b1) begin
      rise_at = $realtime;
      rise_count++;
    end
  end

  // The judgment of each root edge, a quarter period after it. The rises
  // since the last judgment are this edge's own, if it rose within a quarter
  // period of the edge, and stray ones.
  always @(posedge catfish_ixm_tb.clk) begin
    logic    enable_at_edge;
    bit      rose;
    longint  extra;
    realtime edge_at;
    realtime quarter;

    edge_at        = $realtime;
    enable_at_edge = enable_ahead;
    quarter        = catfish_ixm_tb.clk_period / 4.0;
    #(quarter);
    rose  = rise_at > edge_at - quarter && pin_clk === 1'b1;
    extra = rise_count - rises_judged - (rose ? 1 : 0);
    rises_judged = rise_count;
    if (catfish_ixm_tb.clk_armed) begin
      ixm_macro_gate_watch::edges[id]++;
      if (rose) ixm_macro_gate_watch::rises[id]++;
      if (extra > 0) begin
        ixm_macro_gate_watch::stray[id] += extra;
        report($sformatf("%0d clock rises away from the clk edge of %0t (cycle %0d)", extra, edge_at,
                         catfish_ixm_tb.cycle));
      end
      if (enable_at_edge === 1'b1) begin
        ixm_macro_gate_watch::checked[id]++;
        if (!rose) begin
          report($sformatf("accessed at the clk edge of %0t (cycle %0d) while its clock was gated (pin %b)",
                           edge_at, catfish_ixm_tb.cycle, pin_clk));
        end
      end else if (enable_at_edge !== 1'b0) begin
        ixm_macro_gate_watch::unknown[id]++;
        if (!rose) begin
          report($sformatf("enable %b at the clk edge of %0t (cycle %0d) while its clock was gated",
                           enable_at_edge, edge_at, catfish_ixm_tb.cycle));
        end
      end else if (!rose) begin
        ixm_macro_gate_watch::gated[id]++;
      end
    end

    // The enable of the next edge, a quarter period before it
    #(2.0 * quarter);
    enable_ahead = enable;
  end

endmodule

bind fakeram_256x128 ixm_macro_gate_probe #(.MACRO("fakeram_256x128"), .PIN("clk"))
  u_macro_gate_clk (.pin_clk(clk), .enable(ce_in));

bind fakeregfile_128x64 ixm_macro_gate_probe #(.MACRO("fakeregfile_128x64"), .PIN("wclk"))
  u_macro_gate_wclk (.pin_clk(wclk), .enable(wen_in));

bind fakeregfile_128x64 ixm_macro_gate_probe #(.MACRO("fakeregfile_128x64"), .PIN("rclk"))
  u_macro_gate_rclk (.pin_clk(rclk), .enable(ren_in));

// ----------------------------------------------------------------------------
// Enrolment and summary, bound into the bench
// ----------------------------------------------------------------------------

module ixm_macro_gate_report #(
  parameter int RAMS      = 12,
  parameter int REGFILES  = 2
) (
  input logic clk
);

  bit    announced;
  bit    enrolled_ok;
  string summary_file;

  function automatic string enrolment();
    return $sformatf("%0d fakeram_256x128 (clk), %0d fakeregfile_128x64 (wclk %0d, rclk %0d)",
                     ixm_macro_gate_watch::count("fakeram_256x128", "clk"),
                     ixm_macro_gate_watch::count("fakeregfile_128x64", "wclk"),
                     ixm_macro_gate_watch::count("fakeregfile_128x64", "wclk"),
                     ixm_macro_gate_watch::count("fakeregfile_128x64", "rclk"));
  endfunction

  initial begin
    announced    = 1'b0;
    enrolled_ok  = 1'b0;
    summary_file = "";
    void'($value$plusargs("macro_gate_summary=%s", summary_file));
  end

  // Enrolment is judged at the first armed edge, before any verdict
  always @(posedge clk) begin
    if (!announced && catfish_ixm_tb.clk_armed) begin
      announced   = 1'b1;
      enrolled_ok = ixm_macro_gate_watch::count("fakeram_256x128", "clk") == RAMS
                 && ixm_macro_gate_watch::count("fakeregfile_128x64", "wclk") == REGFILES
                 && ixm_macro_gate_watch::count("fakeregfile_128x64", "rclk") == REGFILES
                 && ixm_macro_gate_watch::path.size() == RAMS + 2 * REGFILES;
      if (enrolled_ok) begin
        $display("NOTE  clk cycle %0d: macro gate check on %0d macros, %0d clock pins",
                 catfish_ixm_tb.cycle, RAMS + REGFILES, RAMS + 2 * REGFILES);
      end else begin
        $error("macro_gate: found %s, expected %0d and %0d", enrolment(), RAMS, REGFILES);
        catfish_ixm_tb.fail($sformatf("macro_gate: found %s, expected %0d and %0d", enrolment(), RAMS, REGFILES));
      end
    end
  end

  // After the verdict: counts to the summary file, and an error line only on
  // a failure, which then stands after the verdict
  final begin
    int     fd;
    longint all_checked;
    longint all_errors;
    bit     pass;

    all_checked = ixm_macro_gate_watch::total_checked();
    all_errors  = ixm_macro_gate_watch::total_errors();
    pass        = announced && enrolled_ok && all_checked > 0 && all_errors == 0;

    if (summary_file != "") begin
      fd = $fopen(summary_file, "w");
      if (fd != 0) begin
        $fdisplay(fd, "# macro pin edges rises checked gated unknown stray errors");
        foreach (ixm_macro_gate_watch::path[i]) begin
          $fdisplay(fd, "pin %s %s %0d %0d %0d %0d %0d %0d %0d",
                    ixm_macro_gate_watch::macro_of(ixm_macro_gate_watch::path[i]), ixm_macro_gate_watch::pin[i],
                    ixm_macro_gate_watch::edges[i], ixm_macro_gate_watch::rises[i],
                    ixm_macro_gate_watch::checked[i], ixm_macro_gate_watch::gated[i],
                    ixm_macro_gate_watch::unknown[i], ixm_macro_gate_watch::stray[i],
                    ixm_macro_gate_watch::errors[i]);
        end
        $fdisplay(fd, "enrolled %s", enrolment());
        $fdisplay(fd, "total checked %0d errors %0d", all_checked, all_errors);
        $fdisplay(fd, "macro_gate: %s", pass ? "PASS" : "FAIL");
        $fclose(fd);
      end
    end

    if (!announced) $error("macro_gate: the bench never armed its clk checks");
    else if (!enrolled_ok) $error("macro_gate: found %s, expected %0d and %0d", enrolment(), RAMS, REGFILES);
    if (all_checked == 0) $error("macro_gate: no macro access was checked");
    if (all_errors != 0) $error("macro_gate: %0d gated accesses or stray clock rises", all_errors);
  end

endmodule

bind catfish_ixm_tb ixm_macro_gate_report u_macro_gate_report (.clk(clk));
