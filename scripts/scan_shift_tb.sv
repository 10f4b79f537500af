// ============================================================================
// scan_shift_tb.sv   Shift of known patterns through every scan chain
// ============================================================================

// scan_chains.svh is written by scan_shift.py from the stage's chain order.
// It gives CHAIN_COUNT, LONGEST, CHAIN_LENGTH and the task check_cells, which
// hands every scan flop's output to check_cell with its chain and position.

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Each of the first loads gives every flop one bit of its position in the
  // chain, so that a flop out of place differs in at least one load. A random
  // load follows and is flushed out.
  localparam int ADDRESS_BITS = $clog2(LONGEST);
  localparam int SHIFTS       = (ADDRESS_BITS + 1) * LONGEST + LONGEST + 4;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [39:0] px_in_rgba = '0;
  logic        px_in_de = 1'b0;
  logic        px_in_hsync = 1'b0;
  logic        px_in_vsync = 1'b0;
  logic [29:0] px_out_rgb;
  logic        px_out_de;
  logic        px_out_hsync;
  logic        px_out_vsync;
  logic [63:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [63:0] mesh_data = '0;
  logic        mesh_sof = 1'b0;
  logic        mesh_valid = 1'b0;
  logic        mesh_ready;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ptc dut (.*);

  // Both clocks run together at the shift period of 10 ns.
  always #5 clk = ~clk;
  always @(clk) pclk = clk;

  // --------------------------------------------------------------------------
  // Patterns and checks
  // --------------------------------------------------------------------------

  logic pattern [CHAIN_COUNT][SHIFTS];
  int   edges = 0;
  int   failures = 0;
  int   checked = 0;

  // A scan flop has only QN, so each one inverts: after edge e the flop at
  // position p holds the bit driven before edge e - p, inverted p times.
  function automatic logic held(int chain, int position, int edge_count);
    return pattern[chain][edge_count - 1 - position] ^ position[0];
  endfunction

  task automatic check_cell(int chain, int position, logic qn);
    checked++;
    if (qn !== ~held(chain, position, edges)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL chain %0d position %0d after %0d edges: QN %b, expected %b", chain, position,
                 edges, qn, ~held(chain, position, edges));
      end
    end
  endtask

  task automatic check_outputs();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (edges >= CHAIN_LENGTH[chain]) begin
        logic expected;
        expected = ~held(chain, CHAIN_LENGTH[chain] - 1, edges);
        checked++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (failures <= 20) begin
            $display("FAIL chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                     scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
      for (int bit_index = 0; bit_index < ADDRESS_BITS; bit_index++) begin
        for (int position = 0; position < LONGEST; position++) begin
          logic [31:0] address;
          address = position;
          pattern[chain][(bit_index + 1) * LONGEST - 1 - position] = address[bit_index] ^ address[0];
        end
      end
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      check_outputs();
      if (edges > 0 && edges % LONGEST == 0 && edges <= (ADDRESS_BITS + 1) * LONGEST) begin
        check_cells();
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk);
      edges++;
    end

    $display("scan shift: %0d chains, %0d shifts, %0d checks", CHAIN_COUNT, SHIFTS, checked);
    $display("scan shift: %0d passed, %0d failed", checked - failures, failures);
    if (failures > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
