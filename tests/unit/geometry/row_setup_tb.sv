// ============================================================================
// row_setup_tb.sv   Raster, row setup and mesh store against the model
// ============================================================================

module row_setup_tb;

  import ptc_pkg::*;

  localparam int RELEASE = 10;
  localparam int SETTLED = RELEASE + 8;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Port registers, raster and row setup
  // ==========================================================================

  logic        reset;
  logic        px_de;
  logic        px_vsync;
  logic        mesh_valid;
  logic        mesh_sof;
  logic [63:0] mesh_data;
  logic        de_q;
  logic        vsync_q;
  logic        mesh_valid_q;
  logic        mesh_sof_q;
  logic [63:0] mesh_data_q;
  logic        mesh_ready_q;
  logic        mesh_ready;

  logic [24:0]            tau_base;
  logic [15:0]            tau_step;
  logic [VREF_W-1:0]      vref_base;
  logic [VREF_STEP_W-1:0] vref_step;
  logic [PRINCIPAL_W-1:0] principal_u;
  logic [PRINCIPAL_W-1:0] principal_v;
  logic [15:0]            depth_default;
  logic [31:0]            pose0 [POSE_COUNT];
  logic [31:0]            pose1 [POSE_COUNT];

  logic [11:0] x;
  logic [11:0] y;
  logic        row_start;
  logic        setup_start;
  logic        vsync_rise;
  logic [11:0] row_y;
  row_t        row;
  logic        setup_late;
  logic        mesh_kept;

  always_ff @(posedge clk) begin
    de_q         <= px_de;
    vsync_q      <= px_vsync;
    mesh_valid_q <= mesh_valid;
    mesh_sof_q   <= mesh_sof;
    mesh_data_q  <= mesh_data;
    mesh_ready_q <= mesh_ready;
  end

  ptc_raster u_raster (
    .clk         (clk),
    .reset       (reset),
    .de          (de_q),
    .vsync       (vsync_q),
    .x           (x),
    .y           (y),
    .row_start   (row_start),
    .setup_start (setup_start),
    .vsync_rise  (vsync_rise),
    .row_y       (row_y)
  );

  ptc_row_setup u_dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .tau_base      (tau_base),
    .tau_step      (tau_step),
    .vref_base     (vref_base),
    .vref_step     (vref_step),
    .principal_u   (principal_u),
    .principal_v   (principal_v),
    .depth_default (depth_default),
    .pose0         (pose0),
    .pose1         (pose1),
    .setup_start   (setup_start),
    .row_start     (row_start),
    .vsync_rise    (vsync_rise),
    .row_y         (row_y),
    .vsync_port    (px_vsync),
    .vsync         (vsync_q),
    .mesh_data     (mesh_data_q),
    .mesh_sof      (mesh_sof_q),
    .mesh_beat     (mesh_valid_q & mesh_ready_q),
    .mesh_ready    (mesh_ready),
    .row           (row),
    .setup_late    (setup_late),
    .mesh_kept     (mesh_kept)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  int          cycles;
  logic        raster_de [];
  logic        raster_vsync [];
  int          beat_earliest [];
  logic        beat_sof [];
  logic [63:0] beat_data [];
  int          commit_cycle [];
  logic [31:0] commit_value [][];
  int          row_cycle [];
  logic        row_late [];
  row_t        row_expected [];
  int          vsync_cycle [];
  logic        vsync_kept [];

  function automatic int open_file(string folder, string name);
    int handle;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", folder, name);
    end
    return handle;
  endfunction

  task automatic read_vectors(string folder);
    int          handle;
    int          count;
    logic [31:0] value;

    handle = open_file(folder, "raster.hex");
    void'($fscanf(handle, "%h", cycles));
    raster_de    = new[cycles];
    raster_vsync = new[cycles];
    for (int c = 0; c < cycles; c++) begin
      void'($fscanf(handle, "%h %h", raster_de[c], raster_vsync[c]));
    end
    $fclose(handle);

    handle = open_file(folder, "mesh.hex");
    void'($fscanf(handle, "%h", count));
    beat_earliest = new[count];
    beat_sof      = new[count];
    beat_data     = new[count];
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h %h", beat_earliest[k], beat_sof[k], beat_data[k]));
    end
    $fclose(handle);

    handle = open_file(folder, "commits.hex");
    void'($fscanf(handle, "%h", count));
    commit_cycle = new[count];
    commit_value = new[count];
    for (int k = 0; k < count; k++) begin
      commit_value[k] = new[7 + 2 * POSE_COUNT];
      void'($fscanf(handle, "%h", commit_cycle[k]));
      for (int field = 0; field < 7 + 2 * POSE_COUNT; field++) begin
        void'($fscanf(handle, "%h", commit_value[k][field]));
      end
    end
    $fclose(handle);

    handle = open_file(folder, "rows.hex");
    void'($fscanf(handle, "%h", count));
    row_cycle    = new[count];
    row_late     = new[count];
    row_expected = new[count];
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h", row_cycle[k], row_late[k]));
      for (int node = 0; node < MESH_NODES; node++) begin
        void'($fscanf(handle, "%h", value));
        row_expected[k].node[node] = value[DEPTH_W-1:0];
      end
      void'($fscanf(handle, "%h", value)); row_expected[k].a_x = value[AXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].a_y = value[AXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].a_z = value[AZ_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].r_x = value[RXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].r_y = value[RXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].r_z = value[RZ_ROW_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].t_x = value[TXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].t_y = value[TXY_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].t_z = value[TZ_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].k_u = value[K_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].k_v = value[K_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].vref = value[VREF_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].principal_u = value[PRINCIPAL_W-1:0];
      void'($fscanf(handle, "%h", value)); row_expected[k].principal_v = value[PRINCIPAL_W-1:0];
    end
    $fclose(handle);

    handle = open_file(folder, "vsync.hex");
    void'($fscanf(handle, "%h", count));
    vsync_cycle = new[count];
    vsync_kept  = new[count];
    for (int k = 0; k < count; k++) begin
      void'($fscanf(handle, "%h %h", vsync_cycle[k], vsync_kept[k]));
    end
    $fclose(handle);
  endtask

  task automatic apply_commit(int k);
    tau_base      = commit_value[k][0][24:0];
    tau_step      = commit_value[k][1][15:0];
    vref_base     = commit_value[k][2][VREF_W-1:0];
    vref_step     = commit_value[k][3][VREF_STEP_W-1:0];
    principal_u   = commit_value[k][4][PRINCIPAL_W-1:0];
    principal_v   = commit_value[k][5][PRINCIPAL_W-1:0];
    depth_default = commit_value[k][6][15:0];
    for (int index = 0; index < POSE_COUNT; index++) begin
      pose0[index] = commit_value[k][7 + index];
      pose1[index] = commit_value[k][7 + POSE_COUNT + index];
    end
  endtask

  // ==========================================================================
  // Run and check
  // ==========================================================================

  int failures = 0;
  int checks = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("%s", text);
    end
  endtask

  initial begin
    string folder;
    int    beat;
    int    row_index;
    int    vsync_index;
    int    commit_index;
    int    last_vsync;
    logic  ready_before;
    int    mesh_count;
    logic  mesh_open;
    logic  mesh_waiting;
    logic  mesh_awaited;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    read_vectors(folder);

    tau_base      = '0;
    tau_step      = '0;
    vref_base     = '0;
    vref_step     = '0;
    principal_u   = '0;
    principal_v   = '0;
    depth_default = '0;
    for (int index = 0; index < POSE_COUNT; index++) begin
      pose0[index] = '0;
      pose1[index] = '0;
    end

    beat         = 0;
    row_index    = 0;
    vsync_index  = 0;
    commit_index = 0;
    last_vsync   = -10;
    mesh_count   = 0;
    mesh_open    = 1'b0;
    mesh_waiting = 1'b0;
    mesh_awaited = 1'b0;

    for (int c = 0; c < cycles; c++) begin
      // Inputs sampled at edge c
      reset    = (c < RELEASE + 2);
      px_de    = raster_de[c];
      px_vsync = raster_vsync[c];
      if (c >= SETTLED && beat < beat_earliest.size() && beat_earliest[beat] <= c) begin
        mesh_valid = 1'b1;
        mesh_sof   = beat_sof[beat];
        mesh_data  = beat_data[beat];
      end else begin
        mesh_valid = 1'b0;
        mesh_sof   = 1'b0;
        mesh_data  = '0;
      end
      if (vsync_index < vsync_cycle.size() && vsync_cycle[vsync_index] == c) begin
        last_vsync = c;
      end

      // Ready as the edge sees it, low after a vsync, while a complete mesh
      // waits for its swap, and after an edge that could have taken the last
      // beat
      ready_before = mesh_ready;
      if (c >= SETTLED) begin
        checks++;
        if (mesh_ready !== (c != last_vsync + 1 && !mesh_waiting && !mesh_awaited)) begin
          fail($sformatf("cycle %0d: mesh_ready %b", c, mesh_ready));
        end
      end

      @(posedge clk);
      #1;

      mesh_awaited = mesh_open && mesh_count == 255 && ready_before;
      if (c == last_vsync && mesh_waiting) begin
        mesh_waiting = 1'b0;
        mesh_count   = 0;
      end
      if (mesh_valid && ready_before) begin
        beat++;
        if (mesh_sof) begin
          mesh_open  = 1'b1;
          mesh_count = 1;
        end else if (mesh_open) begin
          mesh_count++;
        end
        if (mesh_open && mesh_count == 256) begin
          mesh_open    = 1'b0;
          mesh_waiting = 1'b1;
        end
      end

      // The active set changes one edge after the vsync that commits it
      if (commit_index < commit_cycle.size() && commit_cycle[commit_index] == c - 1) begin
        apply_commit(commit_index);
        commit_index++;
      end

      if (c >= SETTLED + 1) begin
        if (row_index < row_cycle.size() && row_cycle[row_index] == c - 1) begin
          checks++;
          if (row !== row_expected[row_index]) begin
            fail($sformatf("row %0d at cycle %0d: current-row registers differ", row_index, c - 1));
            if (row.node !== row_expected[row_index].node) $display("  nodes");
            if (row.a_x !== row_expected[row_index].a_x) $display("  a_x %h %h", row.a_x, row_expected[row_index].a_x);
            if (row.r_x !== row_expected[row_index].r_x) $display("  r_x %h %h", row.r_x, row_expected[row_index].r_x);
            if (row.r_z !== row_expected[row_index].r_z) $display("  r_z %h %h", row.r_z, row_expected[row_index].r_z);
            if (row.t_z !== row_expected[row_index].t_z) $display("  t_z %h %h", row.t_z, row_expected[row_index].t_z);
            if (row.vref !== row_expected[row_index].vref) $display("  vref %h %h", row.vref, row_expected[row_index].vref);
            if (row.k_v !== row_expected[row_index].k_v) $display("  k_v %h %h", row.k_v, row_expected[row_index].k_v);
          end
          if (setup_late !== row_late[row_index]) begin
            fail($sformatf("row %0d at cycle %0d: setup_late %b", row_index, c - 1, setup_late));
          end
          row_index++;
        end else if (setup_late !== 1'b0) begin
          fail($sformatf("cycle %0d: setup_late without a row", c));
        end

        if (vsync_index < vsync_cycle.size() && vsync_cycle[vsync_index] == c - 1) begin
          checks++;
          if (mesh_kept !== vsync_kept[vsync_index]) begin
            fail($sformatf("vsync at cycle %0d: mesh_kept %b", c - 1, mesh_kept));
          end
          vsync_index++;
        end else if (mesh_kept !== 1'b0) begin
          fail($sformatf("cycle %0d: mesh_kept without a vsync", c));
        end
      end
    end

    if (row_index != row_cycle.size() || vsync_index != vsync_cycle.size() || beat != beat_earliest.size()) begin
      fail($sformatf("rows %0d of %0d, vsyncs %0d of %0d, beats %0d of %0d", row_index, row_cycle.size(),
                     vsync_index, vsync_cycle.size(), beat, beat_earliest.size()));
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "row setup mismatches");
    end
    $finish;
  end

endmodule
