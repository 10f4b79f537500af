// ============================================================================
// geometry_tb.sv   Geometry pipeline against the reference model
// ============================================================================

module geometry_tb;

  import ptc_pkg::*;

  logic            clk = 1'b0;
  logic            reset;
  logic            de;
  row_t            row;
  row_t            row_next;
  logic [UV_W-1:0] u;
  logic [UV_W-1:0] v;
  logic            pixel_valid;
  logic            pixel_enable;

  int              row_file;
  int              expected_file;
  int              checked;
  int              failures;
  int              pixels_sent;
  logic            done;

  always #5 clk = ~clk;

  ptc_geometry u_dut (
    .clk          (clk),
    .reset        (reset),
    .de           (de),
    .enable       (1'b1),
    .row          (row),
    .u            (u),
    .v            (v),
    .pixel_valid  (pixel_valid),
    .pixel_enable (pixel_enable)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic read_row(output int length, output int blank, output int status);
    logic [31:0] value;
    status = $fscanf(row_file, "%h %h", length, blank);
    if (status != 2) begin
      return;
    end
    for (int node = 0; node < MESH_NODES; node++) begin
      void'($fscanf(row_file, "%h", value));
      row_next.node[node] = value[DEPTH_W-1:0];
    end
    void'($fscanf(row_file, "%h", value)); row_next.a_x = value[AXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.a_y = value[AXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.a_z = value[AZ_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.r_x = value[RXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.r_y = value[RXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.r_z = value[RZ_ROW_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.t_x = value[TXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.t_y = value[TXY_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.t_z = value[TZ_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.k_u = value[K_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.k_v = value[K_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.vref = value[VREF_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.principal_u = value[PRINCIPAL_W-1:0];
    void'($fscanf(row_file, "%h", value)); row_next.principal_v = value[PRINCIPAL_W-1:0];
  endtask

  initial begin
    string folder;
    int    length;
    int    blank;
    int    status;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    row_file      = $fopen({folder, "/rows.hex"}, "r");
    expected_file = $fopen({folder, "/expected.hex"}, "r");
    if (row_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", folder);
    end

    done        = 1'b0;
    pixels_sent = 0;
    reset       = 1'b1;
    de          = 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    // The row registers load one edge after the row's first pixel enters
    forever begin
      read_row(length, blank, status);
      if (status != 2) begin
        break;
      end
      repeat (blank) begin
        @(posedge clk);
        de <= 1'b0;
      end
      for (int column = 0; column < length; column++) begin
        @(posedge clk);
        de <= 1'b1;
        if (column == 1) begin
          row <= row_next;
        end
        pixels_sent++;
      end
      if (length == 1) begin
        @(posedge clk);
        de  <= 1'b0;
        row <= row_next;
      end
    end
    repeat (GEOMETRY_STAGES + 4) begin
      @(posedge clk);
      de <= 1'b0;
    end
    done = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  initial begin
    checked  = 0;
    failures = 0;
  end

  always @(negedge clk) begin
    logic [UV_W-1:0] u_expected;
    logic [UV_W-1:0] v_expected;
    if (!reset && pixel_valid) begin
      if ($fscanf(expected_file, "%h %h", u_expected, v_expected) != 2) begin
        $fatal(1, "more pixels than expected values");
      end
      if (u !== u_expected || v !== v_expected) begin
        failures++;
        if (failures <= 10) begin
          $display("pixel %0d: u %h v %h, expected %h %h", checked, u, v, u_expected, v_expected);
        end
      end
      checked++;
    end
    if (done) begin
      if (checked != pixels_sent || checked == 0) begin
        $display("checked %0d of %0d pixels", checked, pixels_sent);
        failures++;
      end
      $display("%0d passed, %0d failed", checked - failures, failures);
      if (failures != 0) begin
        $fatal(1, "geometry mismatches");
      end
      $finish;
    end
  end

endmodule
