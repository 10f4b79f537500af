// ============================================================================
// reset_xcheck.sv   Four-state check of the control ports after reset
// ============================================================================

module reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD  = 0.893;
  localparam realtime PCLK_PERIOD = 5.0;

  // Control registers hold their reset values from edge A + 3, where A is the
  // first edge of the domain's clock after its reset falls.
  localparam int RESET_ENTRY = 3;

  localparam int START_CYCLES = 12;
  localparam int RESET_CYCLES = 120;
  localparam int APB_DELAY    = 37;
  localparam int RUN_CYCLES   = 400;
  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [39:0] px_in_rgba;
  logic        px_in_de;
  logic        px_in_hsync;
  logic        px_in_vsync;
  logic [29:0] px_out_rgb;
  logic        px_out_de;
  logic        px_out_hsync;
  logic        px_out_vsync;
  logic [63:0] cam_data;
  logic        cam_sof;
  logic        cam_valid;
  logic        cam_ready;
  logic [63:0] mesh_data;
  logic        mesh_sof;
  logic        mesh_valid;
  logic        mesh_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ptc dut (.*);

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every input starts unknown. Data buses stay unknown throughout, since an
  // idle port may carry anything.
  initial begin
    {rst_n, presetn, scan_en, scan_mode, scan_in} = 'x;
    {px_in_de, px_in_hsync, px_in_vsync, px_in_rgba} = 'x;
    {cam_sof, cam_valid, cam_data, mesh_sof, mesh_valid, mesh_data} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;

    repeat (START_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    px_in_de    = 1'b0;
    px_in_hsync = 1'b0;
    px_in_vsync = 1'b0;
    cam_sof     = 1'b0;
    cam_valid   = 1'b0;
    mesh_sof    = 1'b0;
    mesh_valid  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;

    repeat (APB_DELAY) @(posedge clk);
    #(CLK_PERIOD / 5);
    presetn = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    finish_run();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_edges  = 0;
  int apb_edges   = 0;
  int core_checks = 0;
  int apb_checks  = 0;
  int failures    = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 || core_edges > 0) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 || apb_edges > 0) begin
      apb_edges <= apb_edges + 1;
    end
  end

  function automatic void report(string port, string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%s is %s at %0.3f ns", port, value, $realtime);
    end
  endfunction

  // Edge A is the first counted edge, so A + 3 is the fourth.
  always @(negedge clk) begin
    if (core_edges > RESET_ENTRY) begin
      core_checks++;
      if ($isunknown(cam_ready))    report("cam_ready", $sformatf("%b", cam_ready));
      if ($isunknown(mesh_ready))   report("mesh_ready", $sformatf("%b", mesh_ready));
      if ($isunknown(px_out_de))    report("px_out_de", $sformatf("%b", px_out_de));
      if ($isunknown(px_out_hsync)) report("px_out_hsync", $sformatf("%b", px_out_hsync));
      if ($isunknown(px_out_vsync)) report("px_out_vsync", $sformatf("%b", px_out_vsync));
      if (px_out_de !== 1'b1 && $isunknown(px_out_rgb)) begin
        report("px_out_rgb", $sformatf("%b", px_out_rgb));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges > RESET_ENTRY) begin
      apb_checks++;
      if ($isunknown(apb_pready))  report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // A run that checked too few cycles proves nothing, so it fails too.
  task automatic finish_run();
    int core_least;
    int apb_least;

    core_least = RESET_CYCLES + APB_DELAY + RUN_CYCLES - RESET_ENTRY - 2;
    apb_least  = int'((RESET_CYCLES + APB_DELAY + RUN_CYCLES) * CLK_PERIOD / PCLK_PERIOD) - RESET_ENTRY - 2;
    $display("XCHECK %0d core cycles and %0d APB cycles checked, %0d unknown values",
             core_checks, apb_checks, failures);
    if (core_checks < core_least || apb_checks < apb_least) begin
      $error("too few cycles checked (core %0d of %0d, APB %0d of %0d)",
             core_checks, core_least, apb_checks, apb_least);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
