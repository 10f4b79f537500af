// ============================================================================
// sram_clock_check.sv   Macro clock pulses checked against access cycles
// ============================================================================

package sram_clock_pkg;

  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Record of one macro
  // ==========================================================================

  class macro_record;

    string label;

    // Counts
    int clk_cycles     = 0;
    int unknown_cycles = 0;
    int checked_cycles = 0;
    int access_cycles  = 0;
    int pulses         = 0;
    int errors         = 0;
    int error_kinds[string];

    // Cycle in progress
    logic cycle_open     = 1'b0;
    logic cycle_checked  = 1'b0;
    logic pulse_expected = 1'b0;
    logic enable_known   = 1'b0;
    int   cycle_index    = -1;
    time  rise_time      = 0;
    time  fall_time      = 0;

    // Macro clock changes not yet assigned to a cycle, and the value before
    // the oldest of them
    time  change_time[$];
    logic change_value[$];
    logic clock_value    = 1'bx;
    logic last_seen      = 1'bx;

    function new(string label);
      this.label = label;
    endfunction

    function void report(string kind, string message);
      errors++;
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= REPORT_LIMIT)
        $display("ERROR sram_clock %s: cycle %0d at %0.3f ns: %s",
                 label, cycle_index, rise_time / 1000.0, message);
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // The change is queued with its time, so that a pulse raised at the same
    // time step as a rising edge of clk counts in the cycle that this edge
    // opens, whichever of the two is seen first.
    function void clock_change(time now, logic value, logic macro_enable);
      change_time.push_back(now);
      change_value.push_back(value);
      if (last_seen === 1'b0 && value === 1'b1) begin
        pulses++;
        if (macro_enable === 1'b1)
          access_cycles++;
      end
      last_seen = value;
    endfunction

    function void clk_rise(time now, logic chip_enable, logic macro_enable, logic test_enable);
      if (cycle_open)
        close_cycle(now, 1'b0);

      clk_cycles++;
      cycle_index++;
      rise_time  = now;
      cycle_open = 1'b1;

      // Unknown enable
      if ($isunknown({chip_enable, test_enable})) begin
        cycle_checked = 1'b0;
        if (enable_known)
          report("enable", $sformatf("chip enable %b, test enable %b", chip_enable, test_enable));
        else
          unknown_cycles++;
        return;
      end

      enable_known   = 1'b1;
      cycle_checked  = 1'b1;
      pulse_expected = chip_enable | test_enable;
      checked_cycles++;
      if (macro_enable !== chip_enable)
        report("pin", $sformatf("chip enable pin of the macro %b, its driver %b", macro_enable, chip_enable));
    endfunction

    function void clk_fall(time now);
      fall_time = now;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle verdict
    // ------------------------------------------------------------------------

    // The changes before the next rising edge of clk belong to this cycle,
    // and at the end of the run all that are left. The run ends in the time
    // step of a falling edge of clk, and the bench may end it before the
    // checker has seen that edge, so a fall at the last time step passes.
    function void close_cycle(time limit, logic run_end);
      int   rises     = 0;
      logic unknown   = 1'b0;
      logic misplaced = 1'b0;
      time  at;
      logic value;

      while (change_time.size() > 0 && (run_end || change_time[0] < limit)) begin
        at    = change_time.pop_front();
        value = change_value.pop_front();
        if ($isunknown(value)) begin
          unknown = 1'b1;
        end
        else if (clock_value === 1'b0 && value === 1'b1) begin
          rises++;
          if (at != rise_time)
            misplaced = 1'b1;
        end
        else if (clock_value === 1'b1 && value === 1'b0) begin
          if (at != fall_time && !(run_end && at == limit))
            misplaced = 1'b1;
        end
        clock_value = value;
      end
      cycle_open = 1'b0;

      if (!cycle_checked)
        return;

      // Pulse against access
      if (unknown)
        report("unknown", "the macro clock took an unknown value");
      if (rises > 1)
        report("glitch", $sformatf("%0d rising edges of the macro clock in one cycle", rises));
      if (misplaced)
        report("glitch", "a macro clock edge away from the edges of clk");
      if (!run_end && clock_value === 1'b1)
        report("glitch", "the macro clock is still high at the next rising edge of clk");
      if (pulse_expected && rises == 0)
        report("missing", "access without a macro clock pulse");
      if (!pulse_expected && rises > 0)
        report("extra", "macro clock pulse without access");
    endfunction

    function void close_run(time now);
      if (cycle_open)
        close_cycle(now, 1'b1);
      if (clk_cycles == 0 || checked_cycles == 0)
        report("run", $sformatf("%0d clk cycles seen, %0d of them checked", clk_cycles, checked_cycles));
    endfunction

  endclass

  // Records by label, so that the table lists the macros in name order
  macro_record records[string];

endpackage

// ============================================================================
// Checker attached to one macro wrapper
// ============================================================================

module sram_clock_check #(
  parameter string LABEL = "macro"
) (
  input logic clk,
  input logic macro_clock,
  input logic chip_enable,
  input logic macro_enable,
  input logic test_enable
);

  timeunit 1ps;
  timeprecision 1ps;

  sram_clock_pkg::macro_record record = new(LABEL);

  initial begin
    if (sram_clock_pkg::records.exists(LABEL))
      record.report("run", "another checker has the same label");
    sram_clock_pkg::records[LABEL] = record;
  end

  always @(posedge clk)
    record.clk_rise($time, chip_enable, macro_enable, test_enable);

  always @(negedge clk)
    record.clk_fall($time);

  always @(macro_clock)
    record.clock_change($time, macro_clock, macro_enable);

endmodule
