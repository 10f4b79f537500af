// ============================================================================
// registers_tb.sv   Unit testbench of the APB map and commit
// ============================================================================

`timescale 1ns/1ps

module registers_tb;

  localparam int POSE_WORDS = ptc_pkg::POSE_COUNT;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        scan_mode;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;
  logic        apb_pready;
  logic        vsync_rise;
  logic        column_clamp;
  logic        row_clamp;
  logic        band_empty;
  logic        mesh_kept;
  logic        setup_late;

  initial begin
    clk = 1'b0;
    forever #0.4465 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // ==========================================================================
  // Control part of the top level
  // ==========================================================================

  logic        core_reset_now;
  logic        core_reset_trunk;
  logic [1:0]  core_reset;
  logic        apb_reset_now;
  logic        commit_request;
  logic        commit_acknowledge;
  logic [4:0]  status_core;
  logic        clear_request;
  logic [4:0]  clear_mask;
  logic        clear_acknowledge;

  logic        staged_enable;
  logic [24:0] staged_tau_base;
  logic [15:0] staged_tau_step;
  logic [ptc_pkg::VREF_W-1:0]      staged_vref_base;
  logic [ptc_pkg::VREF_STEP_W-1:0] staged_vref_step;
  logic [ptc_pkg::PRINCIPAL_W-1:0] staged_principal_u;
  logic [ptc_pkg::PRINCIPAL_W-1:0] staged_principal_v;
  logic [15:0] staged_depth_default;
  logic [31:0] staged_pose0 [ptc_pkg::POSE_COUNT];
  logic [31:0] staged_pose1 [ptc_pkg::POSE_COUNT];
  logic [29:0] staged_fallback;
  logic [1:0]  staged_sync_invert;

  logic        active_enable;
  logic [24:0] active_tau_base;
  logic [15:0] active_tau_step;
  logic [ptc_pkg::VREF_W-1:0]      active_vref_base;
  logic [ptc_pkg::VREF_STEP_W-1:0] active_vref_step;
  logic [ptc_pkg::PRINCIPAL_W-1:0] active_principal_u;
  logic [ptc_pkg::PRINCIPAL_W-1:0] active_principal_v;
  logic [15:0] active_depth_default;
  logic [31:0] active_pose0 [ptc_pkg::POSE_COUNT];
  logic [31:0] active_pose1 [ptc_pkg::POSE_COUNT];
  logic [29:0] active_fallback;
  logic [1:0]  active_sync_invert;

  ptc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset_now)
  );

  ptc_reset_fanout #(.COPIES(1)) u_core_reset_trunk (
    .clk       (clk),
    .reset_in  (core_reset_now),
    .reset_out (core_reset_trunk)
  );

  ptc_reset_fanout #(.COPIES(2)) u_core_reset_branch (
    .clk       (clk),
    .reset_in  (core_reset_trunk),
    .reset_out (core_reset)
  );

  ptc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset_now)
  );

  ptc_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .reset_now            (apb_reset_now),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pslverr          (apb_pslverr),
    .pready               (apb_pready),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .status_core          (status_core),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge),
    .staged_enable        (staged_enable),
    .staged_tau_base      (staged_tau_base),
    .staged_tau_step      (staged_tau_step),
    .staged_vref_base     (staged_vref_base),
    .staged_vref_step     (staged_vref_step),
    .staged_principal_u   (staged_principal_u),
    .staged_principal_v   (staged_principal_v),
    .staged_depth_default (staged_depth_default),
    .staged_pose0         (staged_pose0),
    .staged_pose1         (staged_pose1),
    .staged_fallback      (staged_fallback),
    .staged_sync_invert   (staged_sync_invert)
  );

  ptc_shadow u_shadow (
    .clk                  (clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .vsync_rise           (vsync_rise),
    .commit_request       (commit_request),
    .commit_acknowledge   (commit_acknowledge),
    .staged_enable        (staged_enable),
    .staged_tau_base      (staged_tau_base),
    .staged_tau_step      (staged_tau_step),
    .staged_vref_base     (staged_vref_base),
    .staged_vref_step     (staged_vref_step),
    .staged_principal_u   (staged_principal_u),
    .staged_principal_v   (staged_principal_v),
    .staged_depth_default (staged_depth_default),
    .staged_pose0         (staged_pose0),
    .staged_pose1         (staged_pose1),
    .staged_fallback      (staged_fallback),
    .staged_sync_invert   (staged_sync_invert),
    .active_enable        (active_enable),
    .active_tau_base      (active_tau_base),
    .active_tau_step      (active_tau_step),
    .active_vref_base     (active_vref_base),
    .active_vref_step     (active_vref_step),
    .active_principal_u   (active_principal_u),
    .active_principal_v   (active_principal_v),
    .active_depth_default (active_depth_default),
    .active_pose0         (active_pose0),
    .active_pose1         (active_pose1),
    .active_fallback      (active_fallback),
    .active_sync_invert   (active_sync_invert),
    .column_clamp         (column_clamp),
    .row_clamp            (row_clamp),
    .band_empty           (band_empty),
    .mesh_kept            (mesh_kept),
    .setup_late           (setup_late),
    .status               (status_core),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors;
  int checks;

  task automatic expect_value(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("%0t: %s: got %h, expected %h", $time, what, got, expected);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // pready and the read data are sampled at the falling edge before the
  // rising edge that ends the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    expect_value($sformatf("pslverr of write %h", address), 32'(error), 32'(error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    expect_value($sformatf("read %h", address), data, expected);
    expect_value($sformatf("pslverr of read %h", address), 32'(error), 32'(error_expected));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model_value [12'h000:12'h17C];

  function automatic int width_of(logic [11:0] address);
    case (address)
      12'h010: return 25;
      12'h014: return 16;
      12'h018: return ptc_pkg::VREF_W;
      12'h01C: return ptc_pkg::VREF_STEP_W;
      12'h020: return ptc_pkg::PRINCIPAL_W;
      12'h024: return ptc_pkg::PRINCIPAL_W;
      12'h028: return 16;
      12'h02C: return 30;
      default: return ptc_pkg::POSE_W[address[5:2]];
    endcase
  endfunction

  function automatic bit is_signed(logic [11:0] address);
    return !(address == 12'h010 || address == 12'h014 || address == 12'h028 || address == 12'h02C);
  endfunction

  // The value a read returns after a write of data
  function automatic logic [31:0] stored(logic [11:0] address, logic [31:0] data);
    int          width;
    logic [31:0] value;
    width = width_of(address);
    value = data & ((32'd1 << width) - 32'd1);
    if (width == 32) begin
      value = data;
    end
    if (is_signed(address) && data[width-1]) begin
      value = value | ~((32'd1 << width) - 32'd1);
    end
    return value;
  endfunction

  logic [11:0] staged_addresses [$];

  task automatic write_staged_set(int seed_offset);
    foreach (staged_addresses[index]) begin
      logic [31:0] data;
      data = $urandom + 32'(seed_offset);
      apb_write(staged_addresses[index], data, 1'b0);
      model_value[staged_addresses[index]] = stored(staged_addresses[index], data);
    end
  endtask

  task automatic check_staged_set();
    foreach (staged_addresses[index]) begin
      apb_check(staged_addresses[index], model_value[staged_addresses[index]], 1'b0);
    end
  endtask

  // Active set against the model, as the core sees it
  task automatic check_active_set(string when, logic enable);
    expect_value({when, ": active enable"}, 32'(active_enable), 32'(enable));
    expect_value({when, ": active TAU_BASE"}, 32'(active_tau_base), model_value[12'h010]);
    expect_value({when, ": active TAU_STEP"}, 32'(active_tau_step), model_value[12'h014]);
    expect_value({when, ": active VREF_BASE"}, 32'($signed(active_vref_base)), model_value[12'h018]);
    expect_value({when, ": active VREF_STEP"}, 32'($signed(active_vref_step)), model_value[12'h01C]);
    expect_value({when, ": active PRINCIPAL_U"}, 32'($signed(active_principal_u)), model_value[12'h020]);
    expect_value({when, ": active PRINCIPAL_V"}, 32'($signed(active_principal_v)), model_value[12'h024]);
    expect_value({when, ": active DEPTH_DEFAULT"}, 32'(active_depth_default), model_value[12'h028]);
    expect_value({when, ": active FALLBACK"}, 32'(active_fallback), model_value[12'h02C]);
    for (int index = 0; index < POSE_WORDS; index++) begin
      expect_value($sformatf("%s: active pose 0 word %0d", when, index), active_pose0[index],
                   model_value[12'h100 + 12'(4 * index)]);
      expect_value($sformatf("%s: active pose 1 word %0d", when, index), active_pose1[index],
                   model_value[12'h140 + 12'(4 * index)]);
    end
  endtask

  task automatic clear_model();
    foreach (staged_addresses[index]) begin
      model_value[staged_addresses[index]] = 32'd0;
    end
  endtask

  // ==========================================================================
  // APB reset inside an access phase
  // ==========================================================================

  logic ready_at_edge;
  logic error_at_edge;
  logic presetn_released;

  always @(posedge pclk) begin
    ready_at_edge <= apb_pready;
    error_at_edge <= apb_pslverr;
  end

  // A write of 0x1234 to TAU_STEP enters its access phase at edge E, and
  // presetn is low from start ns after E for width ns. Bp is the first edge
  // after the release.
  task automatic write_across_reset(string name, real start, real width, int edges_inside);
    logic [9:0] ready_seen;
    logic       error;
    int         release_edge;
    int         complete_edge;

    write_staged_set(5);

    // Setup and access phases
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h014;
    apb_pwdata  = 32'h0000_1234;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;

    // Reset pulse
    presetn_released = 1'b0;
    fork
      begin
        #(start - 0.2);
        presetn = 1'b0;
        #(width);
        presetn = 1'b1;
        presetn_released = 1'b1;
      end
    join_none

    // Edges from E + 1 to Bp + 9, ending the transfer at the first edge
    // that takes apb_pready high
    ready_seen    = '0;
    error         = 1'b0;
    release_edge  = -1;
    complete_edge = -1;
    for (int edge_index = 1; edge_index < 40; edge_index++) begin
      @(posedge pclk);
      #0.1;
      if (presetn_released && release_edge < 0) begin
        release_edge = edge_index;
      end
      if (release_edge >= 0) begin
        ready_seen = {ready_seen[8:0], ready_at_edge};
      end
      if (ready_at_edge && complete_edge < 0) begin
        complete_edge = edge_index;
        error         = error_at_edge;
        #0.1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
      if (release_edge >= 0 && edge_index == release_edge + 9) begin
        break;
      end
    end

    expect_value({name, ": pclk edges inside the pulse"}, 32'(release_edge - 1), 32'(edges_inside));
    checks++;
    if (ready_seen !== 10'b00000_11111) begin
      errors++;
      $display("%0t: %s: apb_pready at Bp to Bp + 9 %b, expected 0000011111", $time, name, ready_seen);
    end
    expect_value({name, ": write completes at Bp + n"}, 32'(complete_edge - release_edge), 32'd5);
    expect_value({name, ": pslverr of the write"}, 32'(error), 32'd0);

    // TAU_STEP kept, the rest of the set cleared
    clear_model();
    model_value[12'h014] = 32'h0000_1234;
    check_staged_set();
  endtask

  // ==========================================================================
  // Core-side stimulus
  // ==========================================================================

  int copies;

  always @(posedge clk) begin
    if (u_shadow.copy === 1'b1) begin
      copies++;
    end
  end

  task automatic pulse_vsync();
    @(posedge clk);
    #0.1;
    vsync_rise = 1'b1;
    @(posedge clk);
    #0.1;
    vsync_rise = 1'b0;
  endtask

  task automatic pulse_event(int index);
    @(posedge clk);
    #0.1;
    {setup_late, mesh_kept, band_empty, row_clamp, column_clamp} = 5'(1 << index);
    @(posedge clk);
    #0.1;
    {setup_late, mesh_kept, band_empty, row_clamp, column_clamp} = 5'd0;
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    logic        error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_read(12'h000, data, error);
      if (data[1] == 1'b0) begin
        return;
      end
    end
    errors++;
    $display("%0t: commit still pending after 50 reads", $time);
  endtask

  task automatic wait_status(logic [4:0] expected);
    logic [31:0] data;
    logic        error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_read(12'h004, data, error);
      if (data[4:0] == expected) begin
        return;
      end
    end
    errors++;
    $display("%0t: STATUS reads %h, expected %h", $time, data, expected);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic        error;

    errors       = 0;
    checks       = 0;
    copies       = 0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    vsync_rise   = 1'b0;
    {setup_late, mesh_kept, band_empty, row_clamp, column_clamp} = 5'd0;

    staged_addresses = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
    for (int index = 0; index < POSE_WORDS; index++) begin
      staged_addresses.push_back(12'h100 + 12'(4 * index));
      staged_addresses.push_back(12'h140 + 12'(4 * index));
    end
    clear_model();

    // Both resets, then an access at once
    #60;
    rst_n   = 1'b1;
    presetn = 1'b1;
    apb_check(12'h000, 32'd0, 1'b0);
    #50;
    expect_value("active enable after reset", 32'(active_enable), 32'd0);

    // Reset values and INFO
    apb_check(12'h004, 32'd0, 1'b0);
    apb_check(12'h008, 32'h0000_2010, 1'b0);
    check_staged_set();

    // Write and read back, all ones then random
    foreach (staged_addresses[index]) begin
      apb_write(staged_addresses[index], 32'hFFFF_FFFF, 1'b0);
      model_value[staged_addresses[index]] = stored(staged_addresses[index], 32'hFFFF_FFFF);
    end
    check_staged_set();
    write_staged_set(0);
    check_staged_set();

    // Unmapped, unaligned and read-only
    apb_check(12'h00C, 32'd0, 1'b1);
    apb_check(12'h030, 32'd0, 1'b1);
    apb_check(12'h138, 32'd0, 1'b1);
    apb_check(12'h13C, 32'd0, 1'b1);
    apb_check(12'h178, 32'd0, 1'b1);
    apb_check(12'h180, 32'd0, 1'b1);
    apb_check(12'hFFC, 32'd0, 1'b1);
    apb_check(12'h012, 32'd0, 1'b1);
    apb_write(12'h00C, 32'h1234_5678, 1'b1);
    apb_write(12'h138, 32'h1234_5678, 1'b1);
    apb_write(12'h011, 32'h1234_5678, 1'b1);
    apb_write(12'h008, 32'h1234_5678, 1'b1);
    apb_check(12'h008, 32'h0000_2010, 1'b0);
    check_staged_set();

    // HSYNC_INVERT and VSYNC_INVERT alone and together, upper bits ignored
    apb_write(12'h000, 32'h0000_0004, 1'b0);
    apb_check(12'h000, 32'h0000_0004, 1'b0);
    expect_value("staged polarity, hsync", 32'(staged_sync_invert), 32'h1);
    apb_write(12'h000, 32'h0000_0008, 1'b0);
    apb_check(12'h000, 32'h0000_0008, 1'b0);
    expect_value("staged polarity, vsync", 32'(staged_sync_invert), 32'h2);
    apb_write(12'h000, 32'hFFFF_FFFD, 1'b0);
    apb_check(12'h000, 32'h0000_000D, 1'b0);
    apb_write(12'h000, 32'h0000_0000, 1'b0);
    apb_check(12'h000, 32'h0000_0000, 1'b0);
    expect_value("staged polarity cleared by a write", 32'(staged_sync_invert), 32'h0);

    // ------------------------------------------------------------------------
    // Commit at vsync
    // ------------------------------------------------------------------------
    write_staged_set(1);
    apb_write(12'h000, 32'h0000_0003, 1'b0);
    apb_check(12'h000, 32'h0000_0003, 1'b0);
    apb_write(12'h010, 32'h0000_0055, 1'b1);
    apb_write(12'h000, 32'h0000_0000, 1'b1);
    apb_write(12'h144, 32'h0000_0055, 1'b1);
    check_staged_set();
    #100;
    expect_value("no copy before vsync", 32'(copies), 32'd0);
    expect_value("enable before vsync", 32'(active_enable), 32'd0);
    pulse_vsync();
    wait_commit_done();
    expect_value("one copy", 32'(copies), 32'd1);
    check_active_set("after commit", 1'b1);
    apb_check(12'h000, 32'h0000_0001, 1'b0);

    // A vsync without a request copies nothing
    write_staged_set(2);
    pulse_vsync();
    #50;
    expect_value("no copy without request", 32'(copies), 32'd1);

    // Both polarity bits committed, a write that would change them refused,
    // then hsync alone
    apb_write(12'h000, 32'h0000_000F, 1'b0);
    apb_check(12'h000, 32'h0000_000F, 1'b0);
    apb_write(12'h000, 32'h0000_0001, 1'b1);
    apb_check(12'h000, 32'h0000_000F, 1'b0);
    expect_value("staged polarity kept by a refused write", 32'(staged_sync_invert), 32'h3);
    #100;
    expect_value("active polarity before vsync", 32'(active_sync_invert), 32'h0);
    pulse_vsync();
    wait_commit_done();
    expect_value("active polarity after commit", 32'(active_sync_invert), 32'h3);
    apb_check(12'h000, 32'h0000_000D, 1'b0);
    apb_write(12'h000, 32'h0000_0007, 1'b0);
    #100;
    pulse_vsync();
    wait_commit_done();
    expect_value("active polarity, hsync alone", 32'(active_sync_invert), 32'h1);
    apb_check(12'h000, 32'h0000_0005, 1'b0);
    expect_value("copies with the polarity commits", 32'(copies), 32'd3);

    // ------------------------------------------------------------------------
    // Status set and clear
    // ------------------------------------------------------------------------
    pulse_event(0);
    pulse_event(4);
    pulse_event(2);
    wait_status(5'b10101);
    apb_write(12'h004, 32'h0000_0001, 1'b0);
    apb_write(12'h004, 32'h0000_0004, 1'b1);
    wait_status(5'b10100);
    apb_write(12'h004, 32'h0000_0004, 1'b0);
    wait_status(5'b10000);

    // An event held through the clear keeps its bit
    @(posedge clk);
    #0.1;
    setup_late = 1'b1;
    apb_write(12'h004, 32'h0000_0010, 1'b0);
    #100;
    @(posedge clk);
    #0.1;
    setup_late = 1'b0;
    wait_status(5'b10000);
    apb_write(12'h004, 32'h0000_001F, 1'b0);
    wait_status(5'b00000);

    // A write of zero still runs the handshake
    apb_write(12'h004, 32'h0000_0000, 1'b0);
    apb_write(12'h004, 32'h0000_0000, 1'b1);
    wait_status(5'b00000);
    for (int index = 0; index < 5; index++) begin
      pulse_event(index);
    end
    wait_status(5'b11111);

    // ------------------------------------------------------------------------
    // APB reset with a commit pending
    // ------------------------------------------------------------------------
    write_staged_set(3);
    apb_write(12'h000, 32'h0000_000E, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    #0.1;
    expect_value("pready in APB reset", 32'(apb_pready), 32'd0);
    @(posedge pclk);
    #0.1;
    expect_value("request at the first edge", 32'(commit_request), 32'd0);
    expect_value("staged set kept at the first edge", 32'(staged_tau_base), model_value[12'h010]);
    expect_value("staged FALLBACK kept at the first edge", 32'(staged_fallback), model_value[12'h02C]);
    expect_value("staged polarity kept at the first edge", 32'(staged_sync_invert), 32'h3);
    @(posedge pclk);
    #0.1;
    expect_value("staged set kept at the second edge", 32'(staged_tau_base), model_value[12'h010]);
    expect_value("staged FALLBACK kept at the second edge", 32'(staged_fallback), model_value[12'h02C]);
    expect_value("staged polarity kept at the second edge", 32'(staged_sync_invert), 32'h3);
    @(posedge pclk);
    #0.1;
    expect_value("staged set at the third edge", 32'(staged_tau_base), 32'd0);
    expect_value("staged FALLBACK at the third edge", 32'(staged_fallback), 32'd0);
    expect_value("staged polarity at the third edge", 32'(staged_sync_invert), 32'd0);
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    clear_model();
    check_staged_set();
    apb_check(12'h000, 32'h0000_0000, 1'b0);
    pulse_vsync();
    #50;
    expect_value("cancelled commit", 32'(copies), 32'd3);
    expect_value("enable kept under APB reset", 32'(active_enable), 32'd1);
    expect_value("active polarity kept under APB reset", 32'(active_sync_invert), 32'h1);
    apb_check(12'h004, 32'h0000_001F, 1'b0);

    // Transfers begun at each pclk cycle of the release
    for (int delay = 0; delay < 6; delay++) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #0.3;
      presetn = 1'b1;
      repeat (delay) @(posedge pclk);
      apb_check(12'h008, 32'h0000_2010, 1'b0);
      apb_write(12'h010, 32'h0000_0100 + 32'(delay), 1'b0);
      apb_check(12'h010, 32'h0000_0100 + 32'(delay), 1'b0);
    end
    for (int delay = 0; delay < 6; delay++) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #0.3;
      presetn = 1'b1;
      repeat (delay) @(posedge pclk);
      apb_write(12'h014, 32'h0000_0200 + 32'(delay), 1'b0);
      apb_check(12'h014, 32'h0000_0200 + 32'(delay), 1'b0);
      apb_check(12'h00C, 32'h0000_0000, 1'b1);
    end
    clear_model();
    model_value[12'h014] = 32'h0000_0205;
    check_staged_set();

    // A write held in its access phase across a pulse with no pclk edge
    // inside, in the high and in the low phase, then one and two edges inside
    write_across_reset("60 ps in the high phase", 1.0, 0.06, 0);
    write_across_reset("60 ps before the edge", 4.9, 0.06, 0);
    write_across_reset("2000 ps in the high phase", 0.3, 2.0, 0);
    write_across_reset("2000 ps in the low phase", 2.9, 2.0, 0);
    write_across_reset("one edge inside", 1.0, 5.0, 1);
    write_across_reset("two edges inside", 1.0, 10.0, 2);

    // ------------------------------------------------------------------------
    // Core reset with the block enabled, then a commit pending across it
    // ------------------------------------------------------------------------
    // Staged values differ from the active ones, which must clear on one edge
    apb_write(12'h010, 32'h0155_AAAA, 1'b0);
    apb_write(12'h02C, 32'h2AAA_5555, 1'b0);
    apb_write(12'h000, 32'h0000_0008, 1'b0);
    expect_value("active set held before core reset", 32'(active_fallback != '0 && active_tau_base != '0), 32'd1);
    expect_value("active polarity held before core reset", 32'(active_sync_invert), 32'h1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) begin
      @(posedge clk);
      #0.1;
      expect_value("active FALLBACK clears with the active set", 32'(active_fallback == '0),
                   32'(active_tau_base == '0));
      expect_value("active polarity clears with the active set", 32'(active_sync_invert == '0),
                   32'(active_tau_base == '0));
    end
    rst_n = 1'b1;
    clear_model();
    #20;
    check_active_set("after core reset", 1'b0);
    expect_value("active polarity after core reset", 32'(active_sync_invert), 32'h0);
    apb_check(12'h000, 32'h0000_0008, 1'b0);
    apb_check(12'h004, 32'h0000_0000, 1'b0);

    write_staged_set(4);
    apb_write(12'h000, 32'h0000_000B, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    #20;
    pulse_vsync();
    wait_commit_done();
    check_active_set("commit across core reset", 1'b1);
    expect_value("active polarity of the commit across core reset", 32'(active_sync_invert), 32'h2);

    // ------------------------------------------------------------------------
    // Scan mode bypasses the synchronizers
    // ------------------------------------------------------------------------
    scan_mode = 1'b1;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    #0.1;
    expect_value("core reset in scan mode", 32'(core_reset_now), 32'd1);
    expect_value("APB reset in scan mode", 32'(apb_reset_now), 32'd1);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    #0.1;
    expect_value("core release in scan mode", 32'(core_reset_now), 32'd0);
    expect_value("APB release in scan mode", 32'(apb_reset_now), 32'd0);
    scan_mode = 1'b0;

    $display("registers: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("registers: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
