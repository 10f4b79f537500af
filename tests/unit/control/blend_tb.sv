// ============================================================================
// blend_tb.sv   Unit testbench of the blend and output stage
// ============================================================================

`timescale 1ns/1ps

module blend_tb #(
  parameter int CAMERA_STAGE = ptc_pkg::GEOMETRY_STAGES + ptc_pkg::RING_STAGES + ptc_pkg::FILTER_STAGES
);

  localparam int OUTPUT_STAGE = ptc_pkg::OUTPUT_STAGE;
  localparam int CYCLES  = 4000;

  logic        clk;
  logic        reset;
  logic [39:0] rendered_rgba;
  logic        rendered_de;
  logic        rendered_hsync;
  logic        rendered_vsync;
  logic [29:0] camera;
  logic [1:0]  sync_invert;
  logic [29:0] px_out_rgb;
  logic        px_out_de;
  logic        px_out_hsync;
  logic        px_out_vsync;

  ptc_blend #(
    .CAMERA_STAGE   (CAMERA_STAGE),
    .OUTPUT_STAGE   (OUTPUT_STAGE)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .rendered_rgba  (rendered_rgba),
    .rendered_de    (rendered_de),
    .rendered_hsync (rendered_hsync),
    .rendered_vsync (rendered_vsync),
    .camera         (camera),
    .sync_invert    (sync_invert),
    .px_out_rgb     (px_out_rgb),
    .px_out_de      (px_out_de),
    .px_out_hsync   (px_out_hsync),
    .px_out_vsync   (px_out_vsync)
  );

  // ==========================================================================
  // Stimulus history
  // ==========================================================================

  logic [39:0] rgba_history  [CYCLES];
  logic [2:0]  sync_history  [CYCLES];
  logic [1:0]  invert_history [CYCLES];
  logic [29:0] camera_history [CYCLES];
  logic        reset_history [CYCLES];
  int          errors;
  int          checked;

  // Reference blend of one channel
  function automatic logic [9:0] blend_channel(logic [9:0] colour, logic [9:0] alpha, logic [9:0] sample);
    int weight;
    int sum;
    weight = 1024 - (int'(alpha) + int'(alpha >> 9));
    sum    = int'(colour) + ((int'(sample) * weight + 512) >> 10);
    return (sum > 1023) ? 10'd1023 : 10'(sum);
  endfunction

  function automatic logic [29:0] blend_pixel(logic [39:0] rgba, logic [29:0] sample);
    logic [29:0] result;
    for (int channel = 0; channel < 3; channel++) begin
      result[10*channel +: 10] = blend_channel(rgba[10*channel +: 10], rgba[39:30], sample[10*channel +: 10]);
    end
    return result;
  endfunction

  // A pixel sampled at edge n is lost if the reset leaf is high at any of
  // the edges n+1 to n+31, which is a reset input high at edges n to n+30.
  function automatic bit dropped(int pixel);
    for (int edge_index = pixel; edge_index < pixel + OUTPUT_STAGE; edge_index++) begin
      if (edge_index >= 0 && edge_index < CYCLES && reset_history[edge_index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Corner values first, then random ones
  function automatic logic [39:0] pick_rgba(int cycle);
    case (cycle % 16)
      0:       return {10'd0,    30'h3FFF_FFFF};
      1:       return {10'd1023, 30'd0};
      2:       return {10'd512,  30'h3FFF_FFFF};
      3:       return {10'd511,  10'd1023, 10'd0, 10'd1};
      default: return 40'({$urandom, $urandom});
    endcase
  endfunction

  function automatic logic [29:0] pick_camera(int cycle);
    case (cycle % 8)
      0:       return 30'h3FFF_FFFF;
      1:       return 30'd0;
      default: return 30'($urandom);
    endcase
  endfunction

  // ==========================================================================
  // Clock, drive and check
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    errors  = 0;
    checked = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      rgba_history[cycle]   = pick_rgba(cycle);
      sync_history[cycle]   = 3'($urandom);
      invert_history[cycle] = 2'($urandom);
      camera_history[cycle] = pick_camera(cycle);
      reset_history[cycle]  = (cycle < 40) || (cycle >= 1500 && cycle < 1516) || (cycle == 2600);
    end

    rendered_rgba  = '0;
    rendered_de    = 1'b0;
    rendered_hsync = 1'b0;
    rendered_vsync = 1'b0;
    camera         = '0;
    sync_invert    = 2'b00;
    reset          = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;

      // Check the outputs that the pixel sampled 31 edges ago launched, which
      // the display pipeline samples at the next edge. The syncs take the
      // polarity held before this edge, also where a delay stage cleared
      // them, and only the output registers' own reset gives 0.
      if (cycle >= OUTPUT_STAGE + 41) begin
        int          pixel;
        logic [29:0] expected_rgb;
        logic [2:0]  expected_sync;
        pixel         = cycle - OUTPUT_STAGE;
        expected_sync = dropped(pixel) ? 3'b000 : sync_history[pixel];
        expected_sync = reset_history[cycle - 1] ? 3'b000 : expected_sync ^ {invert_history[cycle - 1], 1'b0};
        expected_rgb  = expected_sync[0] ? blend_pixel(rgba_history[pixel], camera_history[pixel]) : 30'd0;
        checked++;
        if ({px_out_vsync, px_out_hsync, px_out_de} !== expected_sync || px_out_rgb !== expected_rgb) begin
          errors++;
          if (errors <= 5) begin
            $display("blend mismatch at edge %0d (pixel %0d): de/h/v %b%b%b rgb %h, expected %b rgb %h",
                     cycle, pixel, px_out_de, px_out_hsync, px_out_vsync, px_out_rgb,
                     expected_sync, expected_rgb);
          end
        end
      end

      // Values held after edge n: stage-0 pixel n, camera of pixel n - CAMERA_STAGE
      {rendered_vsync, rendered_hsync, rendered_de} = sync_history[cycle];
      rendered_rgba = rgba_history[cycle];
      camera        = (cycle >= CAMERA_STAGE) ? camera_history[cycle - CAMERA_STAGE] : 30'd0;
      sync_invert   = invert_history[cycle];
      reset         = (cycle + 1 < CYCLES) ? reset_history[cycle + 1] : 1'b0;
    end

    $display("blend, camera at stage %0d: %0d pixels checked, %0d mismatches", CAMERA_STAGE, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
