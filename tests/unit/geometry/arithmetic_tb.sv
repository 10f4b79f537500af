// ============================================================================
// arithmetic_tb.sv   Reciprocal and rounding against the reference model
// ============================================================================

module arithmetic_tb;

  import ptc_pkg::*;

  // Qz enters in stage 4 and rz leaves the stage-8 register
  localparam int RECIPROCAL_DELAY = 5;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic signed [QZ_W-1:0]  q_z;
  logic [RECIP_W-1:0]      reciprocal;
  logic signed [UVP_W-1:0] position;
  logic [K_W-1:0]          slope;
  logic signed [DV_W-1:0]  dv;
  logic [UV_W-1:0]         rounded;

  ptc_reciprocal u_reciprocal (
    .clk        (clk),
    .q_z        (q_z),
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
    string              folder;
    int                 handle;
    int                 count;
    logic [QZ_W-1:0]    q_value [];
    logic [RECIP_W-1:0] rz_value [];
    logic [UV_W-1:0]    expected;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end

    // Reciprocal, one value a cycle through the pipeline
    handle = $fopen({folder, "/reciprocal.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/reciprocal.hex", folder);
    end
    void'($fscanf(handle, "%h", count));
    q_value  = new[count];
    rz_value = new[count];
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h", q_value[k], rz_value[k]));
    end
    $fclose(handle);

    for (int k = 0; k < count + RECIPROCAL_DELAY; k++) begin
      q_z = (k < count) ? q_value[k] : '0;
      @(posedge clk);
      #1;
      if (k >= RECIPROCAL_DELAY - 1 && k - (RECIPROCAL_DELAY - 1) < count) begin
        checks++;
        if (reciprocal !== rz_value[k - (RECIPROCAL_DELAY - 1)]) begin
          fail($sformatf("q %h: rz %h, expected %h", q_value[k - (RECIPROCAL_DELAY - 1)], reciprocal,
                         rz_value[k - (RECIPROCAL_DELAY - 1)]));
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
