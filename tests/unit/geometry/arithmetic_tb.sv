// ============================================================================
// arithmetic_tb.sv   Reciprocal and rounding against the reference model
// ============================================================================

module arithmetic_tb;

  import ptc_pkg::*;

  // Qz enters in stage 4, the scale leaves the stage-5 register and the
  // mantissa the stage-8 register
  localparam int SCALE_DELAY      = 2;
  localparam int RECIPROCAL_DELAY = 5;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic signed [QZ_W-1:0]       q_z;
  logic [RECIP_SCALE_W-1:0]     scale;
  logic [RECIP_MANTISSA_W-1:0]  reciprocal;
  logic signed [UVP_W-1:0] position;
  logic [K_W-1:0]          slope;
  logic signed [DV_W-1:0]  dv;
  logic [UV_W-1:0]         rounded;

  ptc_reciprocal u_reciprocal (
    .clk        (clk),
    .q_z        (q_z),
    .scale      (scale),
    .reciprocal (reciprocal)
  );

  ptc_geometry_round u_round (
    .position (position),
    .slope    (slope),
    .dv       (dv),
    .rounded  (rounded)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("%s", text);
    end
  endtask

  initial begin
    string                       folder;
    int                          handle;
    int                          count;
    logic [QZ_W-1:0]             q_value [];
    logic [RECIP_MANTISSA_W-1:0] mantissa_value [];
    logic [RECIP_SCALE_W-1:0]    scale_value [];
    logic [UV_W-1:0]             expected;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end

    // Reciprocal, one value a cycle through the pipeline
    handle = $fopen({folder, "/reciprocal.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/reciprocal.hex", folder);
    end
    void'($fscanf(handle, "%h", count));
    q_value        = new[count];
    mantissa_value = new[count];
    scale_value    = new[count];
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h %h", q_value[k], mantissa_value[k], scale_value[k]));
    end
    $fclose(handle);

    for (int k = 0; k < count + RECIPROCAL_DELAY; k++) begin
      int scaled;
      int refined;
      q_z = (k < count) ? q_value[k] : '0;
      @(posedge clk);
      #1;
      scaled  = k - (SCALE_DELAY - 1);
      refined = k - (RECIPROCAL_DELAY - 1);
      if (scaled >= 0 && scaled < count) begin
        checks++;
        if (scale !== scale_value[scaled]) begin
          fail($sformatf("q %h: scale %0d, expected %0d", q_value[scaled], scale, scale_value[scaled]));
        end
      end
      if (refined >= 0 && refined < count) begin
        checks++;
        if (reciprocal !== mantissa_value[refined]) begin
          fail($sformatf("q %h: mantissa %h, expected %h", q_value[refined], reciprocal,
                         mantissa_value[refined]));
        end
      end
    end

    // Rounding
    handle = $fopen({folder, "/round.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/round.hex", folder);
    end
    void'($fscanf(handle, "%h", count));
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h %h %h", position, slope, dv, expected));
      #1;
      checks++;
      if (rounded !== expected) begin
        fail($sformatf("u_p %h K %h dv %h: %h, expected %h", position, slope, dv, rounded, expected));
      end
    end
    $fclose(handle);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "arithmetic mismatches");
    end
    $finish;
  end

endmodule
