// ============================================================================
// ixm_refill_check.sv   Leaf refill arbitration checker by clock gates
// ============================================================================

// The leaves' slot and head clock gates are the only leaf cells that keep
// their names in the RTL, the flat mutant netlist and the synthesized
// netlist, so the checker reads the leaves through them. Because it binds
// into the design, it runs as a bench of its own beside the port-level one.

package ixm_refill_watch;

  import ixm_pkg::*;

  localparam int GATES = 5;
  localparam int HEAD  = 4;

  logic [MERGE_FANIN-1:0][GATES-1:0] enable;
  int                                enrolled;

  function automatic bit name_goes_on(input string path, input int at);
    byte c;
    if (at >= path.len()) return 1'b0;
    c = path.getc(at);
    return c == "_" || (c >= "0" && c <= "9") || (c >= "a" && c <= "z") || (c >= "A" && c <= "Z");
  endfunction

  // Leaf and gate of a cell path, or -1 for any other clock gate
  function automatic void place(input string path, output int leaf, output int gate);
    int first;
    int last;
    int at;

    leaf  = -1;
    gate  = -1;
    first = -1;
    for (int i = 0; i + 7 <= path.len() && first < 0; i++) begin
      if (path.substr(i, i + 6) == "g_leaf[") first = i + 7;
    end
    if (first < 0) return;
    last = first;
    while (last < path.len() && path.getc(last) >= "0" && path.getc(last) <= "9") last++;
    if (last == first || last + 16 > path.len()) return;
    if (path.substr(last, last + 15) != "].g_used.u_leaf.") return;

    // The cell itself, never a copy that a netlist adds beside it
    at = last + 16;
    if (at + 22 <= path.len() && path.substr(at, at + 6) == "g_slot["
        && path.substr(at + 8, at + 21) == "].u_gate.u_icg" && !name_goes_on(path, at + 22)) begin
      gate = path.getc(at + 7) - "0";
    end else if (at + 17 <= path.len() && path.substr(at, at + 16) == "u_head_gate.u_icg"
                 && !name_goes_on(path, at + 17)) begin
      gate = HEAD;
    end
    if (gate < 0 || gate > HEAD) begin
      gate = -1;
      return;
    end
    leaf = path.substr(first, last - 1).atoi();
    if (leaf >= MERGE_FANIN) begin
      leaf = -1;
      gate = -1;
    end
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Gate probe, bound to the RTL's clock-gate cell
// ----------------------------------------------------------------------------

module ixm_refill_probe (
  input logic CLK,
  input logic ENA
);

  int leaf;
  int gate;

  initial begin
    ixm_refill_watch::place($sformatf("%m"), leaf, gate);
    if (leaf >= 0) ixm_refill_watch::enrolled++;
  end

  // Sampled mid-cycle, read by the checker at the next rising edge
  always @(negedge CLK) begin
    if (leaf >= 0) ixm_refill_watch::enable[leaf][gate] = ENA === 1'b1;
  end

endmodule

bind ICGx1_ASAP7_75t_L ixm_refill_probe u_refill_probe (.CLK(CLK), .ENA(ENA));

// ----------------------------------------------------------------------------
// Arbitration checker
// ----------------------------------------------------------------------------

module ixm_refill_check
  import ixm_pkg::*;
(
  input logic clk
);

  localparam int FANIN = MERGE_FANIN;
  localparam int GATES = ixm_refill_watch::GATES;
  localparam int HEAD  = ixm_refill_watch::HEAD;

  // A word reaches its slot this many cycles after its grant
  localparam int RETURN_CYCLES = 2;

  localparam int OPEN   = 0;
  localparam int FLIGHT = 1;
  localparam int FULL   = 2;

  typedef logic [FANIN-1:0][GATES-1:0] gates_t;

  gates_t trace [$];
  bit     armed;
  bit     active;
  int     cycle;
  int     pass_first;

  // Replay state: grants by cycle and group, the grants each slot has still
  // to come, slot states and heads
  int     grant_leaf [];
  int     grant_slot [];
  int     later [FANIN][4];
  int     state [FANIN][4];
  int     head  [FANIN];

  function automatic void fail(input string message);
    $error("clk cycle %0d: refill arbitration: %s", cycle, message);
  endfunction

  // Replay of one pass from its start, with the future of each open slot
  // known: an open slot is pending exactly when it is granted later in the
  // pass, and empty otherwise.
  function automatic void replay();
    int length;

    length = trace.size();
    if (length == 0) return;
    for (int leaf = 0; leaf < FANIN; leaf++) begin
      for (int slot = 0; slot < 4; slot++) later[leaf][slot] = 0;
    end

    // Grants from the words that arrive
    grant_leaf = new[2 * length];
    grant_slot = new[2 * length];
    foreach (grant_leaf[i]) begin
      grant_leaf[i] = -1;
      grant_slot[i] = -1;
    end
    for (int c = 0; c < length; c++) begin
      for (int leaf = 0; leaf < FANIN; leaf++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (trace[c][leaf][slot]) begin
            int g;
            int t;
            g = slot / 2;
            t = c - RETURN_CYCLES;
            if (t < 0) begin
              fail($sformatf("leaf %0d slot %0d written %0d cycles into a pass, before any grant could return",
                             leaf, slot, c + 1));
            end else if (grant_leaf[2*t + g] >= 0) begin
              fail($sformatf("group %0d returned words to leaf %0d and leaf %0d for one cycle",
                             g, grant_leaf[2*t + g], leaf));
            end else begin
              grant_leaf[2*t + g] = leaf;
              grant_slot[2*t + g] = slot;
              later[leaf][slot]++;
            end
          end
        end
      end
    end

    for (int leaf = 0; leaf < FANIN; leaf++) begin
      head[leaf] = 0;
      for (int slot = 0; slot < 4; slot++) state[leaf][slot] = OPEN;
    end

    for (int c = 0; c < length; c++) begin
      int at = pass_first + c;

      // Oldest pending request of each leaf to each group, and its rank
      for (int g = 0; g < 2; g++) begin
        int rank [FANIN];
        int slot_of [FANIN];
        int best;

        best = -1;
        for (int leaf = 0; leaf < FANIN; leaf++) begin
          int ready;
          ready         = 0;
          rank[leaf]    = -1;
          slot_of[leaf] = -1;
          for (int d = 0; d < 4 && slot_of[leaf] < 0; d++) begin
            int slot;
            slot = (head[leaf] + d) % 4;
            if (slot / 2 == g && state[leaf][slot] == OPEN && later[leaf][slot] != 0) begin
              slot_of[leaf] = slot;
              rank[leaf]    = ready;
            end else if (state[leaf][slot] != OPEN) begin
              ready++;
            end
          end
          if (slot_of[leaf] >= 0 && (best < 0 || rank[leaf] < rank[best])) best = leaf;
        end

        if (grant_leaf[2*c + g] >= 0) begin
          int winner;
          winner = grant_leaf[2*c + g];
          if (state[winner][grant_slot[2*c + g]] != OPEN) begin
            fail($sformatf("cycle %0d: group %0d granted leaf %0d slot %0d, which holds no request",
                           at, g, winner, grant_slot[2*c + g]));
          end else if (slot_of[winner] != grant_slot[2*c + g]) begin
            fail($sformatf("cycle %0d: group %0d granted leaf %0d slot %0d ahead of its older request in slot %0d",
                           at, g, winner, grant_slot[2*c + g], slot_of[winner]));
          end else if (best != winner) begin
            fail($sformatf("cycle %0d: group %0d granted leaf %0d at rank %0d and passed over leaf %0d at rank %0d",
                           at, g, winner, rank[winner], best, rank[best]));
          end
        end else if (best >= 0) begin
          fail($sformatf("cycle %0d: group %0d granted nothing while leaf %0d requested slot %0d at rank %0d",
                         at, g, best, slot_of[best], rank[best]));
        end
      end

      // Next slot states
      for (int g = 0; g < 2; g++) begin
        if (grant_leaf[2*c + g] >= 0) begin
          int leaf;
          int slot;
          leaf = grant_leaf[2*c + g];
          slot = grant_slot[2*c + g];
          state[leaf][slot] = FLIGHT;
          later[leaf][slot]--;
        end
      end
      for (int leaf = 0; leaf < FANIN; leaf++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (trace[c][leaf][slot]) state[leaf][slot] = FULL;
        end
        if (trace[c][leaf][HEAD] && !trace[c][leaf][head[leaf]]) begin
          if (state[leaf][head[leaf]] != FULL) begin
            fail($sformatf("cycle %0d: leaf %0d popped slot %0d before its word arrived", at, leaf, head[leaf]));
          end
          state[leaf][head[leaf]] = OPEN;
          head[leaf] = (head[leaf] + 1) % 4;
        end
      end
    end
  endfunction

  // Every leaf's head gate opens at a pass start and in reset, and otherwise
  // at most three open in one cycle (one pop, two returns), which keeps the
  // two apart for any F of 4 or more.
  always @(posedge clk) begin
    gates_t now;
    bit     restart;

    cycle++;
    now     = ixm_refill_watch::enable;
    restart = 1'b1;
    for (int leaf = 0; leaf < FANIN; leaf++) restart &= now[leaf][HEAD];

    if (!armed && restart) begin
      armed  = 1'b1;
      active = ixm_refill_watch::enrolled == FANIN * GATES;
      if (active) $display("NOTE  clk cycle %0d: refill arbitration check on %0d leaf clock gates", cycle, FANIN * GATES);
      else fail($sformatf("found %0d of the %0d leaf clock gates", ixm_refill_watch::enrolled, FANIN * GATES));
    end

    if (active) begin
      if (restart) begin
        replay();
        trace.delete();
        pass_first = cycle + 1;
      end else begin
        trace.push_back(now);
      end
    end
  end

  // The last pass. Nothing is printed after the bench's verdict unless a
  // grant is wrong, because the verdict must stay the last line.
  final begin
    if (active) replay();
    if (!armed) fail("no pass start or reset seen");
  end

endmodule

bind catfish_ixm_tb ixm_refill_check u_refill_check (.clk(clk));
