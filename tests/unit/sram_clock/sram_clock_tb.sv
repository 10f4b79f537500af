// ============================================================================
// sram_clock_tb.sv   Top-level bench with a clock checker per macro
// ============================================================================

module sram_clock_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MACROS = 10;

  localparam string RING_LABELS [4][2] = '{
    '{"ring_bank0_macro0", "ring_bank0_macro1"},
    '{"ring_bank1_macro0", "ring_bank1_macro1"},
    '{"ring_bank2_macro0", "ring_bank2_macro1"},
    '{"ring_bank3_macro0", "ring_bank3_macro1"}
  };

  localparam string MESH_LABELS [2] = '{"mesh_bank0", "mesh_bank1"};

  ptc_tb bench ();

  // ==========================================================================
  // Ring macros
  // ==========================================================================

  // The checkers take the chip enable from the register that drives it, so
  // that a force on the gate's enable cannot reach what they expect.
  for (genvar bank = 0; bank < 4; bank++) begin : g_ring_bank
    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      sram_clock_check #(
        .LABEL        (RING_LABELS[bank][macro])
      ) u_check (
        .clk          (bench.dut.u_ring.g_bank[bank].u_bank.g_macro[macro].u_sram.clk),
        .macro_clock  (bench.dut.u_ring.g_bank[bank].u_bank.g_macro[macro].u_sram.u_macro.clk),
        .chip_enable  (bench.dut.u_ring.g_bank[bank].u_bank.enable_q[macro]),
        .macro_enable (bench.dut.u_ring.g_bank[bank].u_bank.g_macro[macro].u_sram.u_macro.ce_in),
        .test_enable  (bench.scan_en)
      );

      // Damage
      initial begin
        string target;

        if ($value$plusargs("open_gate=%s", target) && target == RING_LABELS[bank][macro]) begin
          $display("DAMAGE gate of %s held open", target);
          force bench.dut.u_ring.g_bank[bank].u_bank.g_macro[macro].u_sram.u_clock_gate.enable = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Mesh macros
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_mesh_bank
    sram_clock_check #(
      .LABEL        (MESH_LABELS[bank])
    ) u_check (
      .clk          (bench.dut.u_row_setup.u_mesh_store.g_bank[bank].u_sram.clk),
      .macro_clock  (bench.dut.u_row_setup.u_mesh_store.g_bank[bank].u_sram.u_macro.clk),
      .chip_enable  (bench.dut.u_row_setup.u_mesh_store.g_bank[bank].writing
                     | bench.dut.u_row_setup.u_mesh_store.g_bank[bank].reading),
      .macro_enable (bench.dut.u_row_setup.u_mesh_store.g_bank[bank].u_sram.u_macro.ce_in),
      .test_enable  (bench.scan_en)
    );

    // Damage
    initial begin
      string target;

      if ($value$plusargs("open_gate=%s", target) && target == MESH_LABELS[bank]) begin
        $display("DAMAGE gate of %s held open", target);
        force bench.dut.u_row_setup.u_mesh_store.g_bank[bank].u_sram.u_clock_gate.enable = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Table and verdict
  // ==========================================================================

  function automatic string padded(string text, int width);
    string result = text;

    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  final begin
    sram_clock_pkg::macro_record record;
    string                       target;
    int                          errors;
    real                         activity;

    errors = 0;
    foreach (sram_clock_pkg::records[label]) begin
      sram_clock_pkg::records[label].close_run($time);
      errors += sram_clock_pkg::records[label].errors;
    end

    // Whole run
    if (sram_clock_pkg::records.num() != MACROS) begin
      $display("ERROR sram_clock run: %0d checkers registered, %0d macros expected",
               sram_clock_pkg::records.num(), MACROS);
      errors++;
    end
    if ($value$plusargs("open_gate=%s", target) && !sram_clock_pkg::records.exists(target)) begin
      $display("ERROR sram_clock run: +open_gate names no macro: %s", target);
      errors++;
    end

    // Counts
    $display("SRAM CLOCK test %s: %0d macros, run end at %0.3f ns",
             bench.test, sram_clock_pkg::records.num(), $time / 1000.0);
    $display("%s %9s %8s %9s %9s %9s %9s %7s",
             padded("macro", 18), "clk", "unknown", "checked", "accesses", "pulses", "activity", "errors");
    foreach (sram_clock_pkg::records[label]) begin
      record   = sram_clock_pkg::records[label];
      activity = 0.0;
      if (record.clk_cycles > 0)
        activity = 100.0 * record.access_cycles / record.clk_cycles;
      $display("%s %9d %8d %9d %9d %9d %8.3f%% %7d", padded(label, 18), record.clk_cycles,
               record.unknown_cycles, record.checked_cycles, record.access_cycles, record.pulses,
               activity, record.errors);
    end
    foreach (sram_clock_pkg::records[label]) begin
      record = sram_clock_pkg::records[label];
      foreach (record.error_kinds[kind])
        $display("ERRORS sram_clock %s %s: %0d", label, kind, record.error_kinds[kind]);
    end

    // Verdict
    if (errors == 0)
      $display("SRAM CLOCK PASS");
    else
      $display("SRAM CLOCK FAIL (%0d errors)", errors);
  end

endmodule
