diff --git b/constraints/func.sdc a/constraints/func.sdc
index be5e310..2f1a34c 100644
--- b/constraints/func.sdc
+++ a/constraints/func.sdc
@@ -136,13 +136,12 @@ set_max_delay -ignore_clock_latency $clk_period -to [get_ports scan_out]
 
 # rst_n is asynchronous. It clears both stages of its synchronizer and also
 # enters the reset gate behind them, so it reaches the trunk register, the
-# ready outputs and the registers that take them as driven without a clock
-# edge. Those paths are bounded to one core clock period. The gate's scan
-# bypass input, which scan_mode closes in this mode, is left out.
+# mesh ready register and the ready outputs without a clock edge. Those
+# paths are bounded to one core clock period. The gate's scan bypass input,
+# which scan_mode closes in this mode, is left out.
 set core_reset_ends [concat [get_pins {u_core_reset_sync.release_stage*/RESETN
                                        u_core_reset_trunk.reset_out*/D
-                                       mesh_ready_q*/D
-                                       u_ring.u_camera.ready_seen*/D}] \
+                                       mesh_ready_q*/D}] \
                             [get_ports {cam_ready mesh_ready}]]
 set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $core_reset_ends
 # rst_n has no fixed phase to clk, so it has no hold check.
@@ -150,14 +149,13 @@ set_false_path -hold -from [get_ports rst_n] -to $core_reset_ends
 
 # presetn is asynchronous. It clears both stages of its synchronizer and
 # also enters the reset gate behind them, so it reaches the first registers
-# of the APB reset tree (FALLBACK's branch included), the commit and clear
-# requests, the clear mask, the staged set, the sync polarity bits of CTRL
-# (which it reaches through the write strobe) and apb_pready without a clock
-# edge. Those paths are bounded to one APB clock period. The gate's scan
-# bypass input is left out, as for rst_n.
+# of the APB reset tree, the commit and clear requests, the clear mask, the
+# staged set, the sync polarity bits of CTRL (which it reaches through the
+# write strobe) and apb_pready without a clock edge. Those paths are bounded to
+# one APB clock period. The gate's scan bypass input is left out, as for
+# rst_n.
 set apb_reset_ends [concat [get_pins {u_apb_reset_sync.release_stage*/RESETN
                                       u_apb_regs.u_reset_branch.reset_out*/D
-                                      u_apb_regs.u_fallback_branch.reset_out*/D
                                       u_apb_regs.commit_request*/D
                                       u_apb_regs.clear_request*/D
                                       u_apb_regs.clear_mask*/D
diff --git b/rtl/ptc.sv a/rtl/ptc.sv
index 0e01878..c54f51e 100644
--- b/rtl/ptc.sv
+++ a/rtl/ptc.sv
@@ -138,7 +138,7 @@ module ptc (
   // Registers and commit
   // ==========================================================================
 
-  logic       pready;
+  logic       pready_register;
   logic       commit_request;
   logic       commit_acknowledge;
   logic [4:0] status_core;
@@ -189,7 +189,7 @@ module ptc (
     .apb_pwdata           (apb_pwdata),
     .apb_prdata           (apb_prdata),
     .apb_pslverr          (apb_pslverr),
-    .pready               (pready),
+    .pready_register      (pready_register),
     .commit_request       (commit_request),
     .commit_acknowledge   (commit_acknowledge),
     .status_core          (status_core),
@@ -355,7 +355,6 @@ module ptc (
     .cam_sof_q    (cam_sof_q),
     .cam_valid_q  (cam_valid_q),
     .cam_ready    (cam_ready_register),
-    .port_ready   (cam_ready),
     .u            (u),
     .v            (v),
     .pixel_valid  (pixel_valid),
@@ -414,19 +413,11 @@ module ptc (
   // Ready ports
   // ==========================================================================
 
-  // A ready register clears three edges after the synchronizer's output is
-  // first sampled high, however short the reset. The output asserts with
-  // the pin and is sampled high at two edges at least, so the unit's branch
-  // register takes over from it and holds the port closed until the leaf
-  // below has cleared the register. The APB registers gate apb_pready alike.
-  logic cam_ready_hold;
-  logic mesh_ready_hold;
-
-  assign cam_ready_hold  = core_reset_now | core_reset[RESET_RING];
-  assign mesh_ready_hold = core_reset_now | core_reset[RESET_ROW_SETUP];
-
-  assign cam_ready  = cam_ready_register & ~cam_ready_hold;
-  assign mesh_ready = mesh_ready_register & ~mesh_ready_hold;
-  assign apb_pready = pready;
+  // The synchronizer's output asserts with the reset pin, so no transfer is
+  // accepted from the first cycle of a reset until the tree leaves release
+  // the registers behind the port.
+  assign cam_ready  = cam_ready_register & ~core_reset_now;
+  assign mesh_ready = mesh_ready_register & ~core_reset_now;
+  assign apb_pready = pready_register & ~apb_reset_now;
 
 endmodule
diff --git b/rtl/ptc_apb_regs.sv a/rtl/ptc_apb_regs.sv
index 1c928ad..35caa25 100644
--- b/rtl/ptc_apb_regs.sv
+++ a/rtl/ptc_apb_regs.sv
@@ -14,7 +14,7 @@ module ptc_apb_regs (
   input  logic [31:0] apb_pwdata,
   output logic [31:0] apb_prdata,
   output logic        apb_pslverr,
-  output logic        pready,
+  output logic        pready_register,
 
   // Commit handshake
   output logic commit_request,
@@ -71,8 +71,6 @@ module ptc_apb_regs (
   localparam int ALL_LEAVES    = STAGED_LEAVES + READ_LEAVES + 1;
   localparam int BRANCHES      = (ALL_LEAVES + LEAF_LOADS - 1) / LEAF_LOADS;
   localparam int BRANCH_LEAVES = (ALL_LEAVES + BRANCHES - 1) / BRANCHES;
-  // The branch register that drives the control leaf
-  localparam int CONTROL_BRANCH = (ALL_LEAVES - 1) / BRANCH_LEAVES;
 
   // FALLBACK is appended to the staged set after the tree above was sized,
   // and takes a branch and leaves of its own, so that the leaves above keep
@@ -269,9 +267,8 @@ module ptc_apb_regs (
 
   // Read data and the write decision are taken in the setup phase, so the
   // access phase drives the port from registers alone. They are taken again
-  // in each wait state after the leaves have cleared pready_register, so
-  // that a transfer begun during a reset sees the registers out of reset.
-  logic        pready_register;
+  // in each wait state, which only the release of a reset adds, so that a
+  // transfer begun during the release sees the registers out of reset.
   logic        capture;
   logic [31:0] read_next;
   logic [31:0] read_mask;
@@ -304,17 +301,7 @@ module ptc_apb_regs (
     end
   end
 
-  // The leaves clear pready_register and the staged set two edges after the
-  // synchronizer's output is first sampled high, however short the reset.
-  // The output is sampled high at two edges at least, so the branch above
-  // the control leaf takes over from it and keeps the port and every access
-  // closed until the leaves have acted.
-  logic transfer_hold;
-
-  assign transfer_hold = reset_now | reset_branch[CONTROL_BRANCH];
-  assign pready        = pready_register & ~transfer_hold;
-
-  assign access       = apb_psel & apb_penable & pready;
+  assign access       = apb_psel & apb_penable & pready_register & ~reset_now;
   assign write_strobe = access & apb_pwrite & write_allowed;
 
   // ==========================================================================
diff --git b/rtl/ptc_ring.sv a/rtl/ptc_ring.sv
index 58fc593..08067df 100644
--- b/rtl/ptc_ring.sv
+++ a/rtl/ptc_ring.sv
@@ -14,7 +14,6 @@ module ptc_ring #(
   input  logic                  cam_sof_q,
   input  logic                  cam_valid_q,
   output logic                  cam_ready,
-  input  logic                  port_ready,
 
   // Camera coordinate at edge n+G
   input  logic [18:0]           u,
@@ -116,7 +115,6 @@ module ptc_ring #(
     .cam_sof_q   (cam_sof_q),
     .cam_valid_q (cam_valid_q),
     .cam_ready   (cam_ready),
-    .port_ready  (port_ready),
     .staged      (staged),
     .staged_slot (staged_slot),
     .staged_half (staged_half),
diff --git b/rtl/ptc_ring_camera.sv a/rtl/ptc_ring_camera.sv
index 9dfc6ac..cb87bfe 100644
--- b/rtl/ptc_ring_camera.sv
+++ a/rtl/ptc_ring_camera.sv
@@ -16,7 +16,6 @@ module ptc_ring_camera #(
   input  logic                      cam_sof_q,
   input  logic                      cam_valid_q,
   output logic                      cam_ready,
-  input  logic                      port_ready,
 
   // Staged words, one a bank
   output logic [3:0]                staged,
@@ -35,8 +34,8 @@ module ptc_ring_camera #(
 
   logic                assembly_clock;
   logic                beat;
-  logic                ready_seen;
   logic                framed;
+  logic                ready_seen;
   logic [1:0]          beat_index;
   logic [6:0]          word_index;
   logic [ROW_BITS-1:0] row_index;
@@ -62,9 +61,7 @@ module ptc_ring_camera #(
   // ==========================================================================
 
   // The port registers sampled cam_valid at the edge that saw cam_ready, so
-  // acceptance is judged against the ready of the previous cycle. The ready
-  // is taken as the port drove it, which a reset closes before this unit's
-  // leaf acts.
+  // acceptance is judged against the ready of the previous cycle.
   assign beat = cam_valid_q & ready_seen & (framed | cam_sof_q);
 
   assign beat_pixels = {cam_data_q[61:32], cam_data_q[29:0]};
@@ -188,16 +185,14 @@ module ptc_ring_camera #(
 
   always_ff @(posedge clk) begin
     if (reset_leaf[0]) begin
-      cam_ready <= 1'b0;
+      cam_ready  <= 1'b0;
+      ready_seen <= 1'b0;
     end else begin
-      cam_ready <= ~(might_complete & staged_soon[next_bank]);
+      cam_ready  <= ~(might_complete & staged_soon[next_bank]);
+      ready_seen <= cam_ready;
     end
   end
 
-  always_ff @(posedge clk) begin
-    ready_seen <= port_ready;
-  end
-
   // ==========================================================================
   // Band tracking
   // ==========================================================================
diff --git b/rtl/ptc_row_setup.sv a/rtl/ptc_row_setup.sv
index 7c7eb90..f727dc8 100644
--- b/rtl/ptc_row_setup.sv
+++ a/rtl/ptc_row_setup.sv
@@ -117,9 +117,7 @@ module ptc_row_setup
   logic [Y_W-1:0]    setup_row;
 
   assign busy = (step != STEP_W'(STEP_END));
-  // A row that starts in the cycle of a vsync is row 0 of the new frame,
-  // whose setup only starts, so it takes none and is late.
-  assign load = row_start & pending & (age == AGE_W'(SETUP_CYCLES)) & ~vsync_rise;
+  assign load = row_start & pending & (age == AGE_W'(SETUP_CYCLES));
 
   always_ff @(posedge clk) begin
     if (reset_leaf[0]) begin
diff --git b/rtl/ptc_shadow.sv a/rtl/ptc_shadow.sv
index e08a36b..71406c7 100644
--- b/rtl/ptc_shadow.sv
+++ a/rtl/ptc_shadow.sv
@@ -251,16 +251,12 @@ module ptc_shadow (
   // Sticky status
   // ==========================================================================
 
-  // An event in the cycle of a clear wins, so its bit stays set. The three
-  // pixel events come gated with each pixel's ENABLE from the pipeline. The
-  // row and mesh events are gated here with the active ENABLE, which a
-  // vsync's copy has already loaded when its MESH_KEPT event arrives.
+  // An event in the cycle of a clear wins, so its bit stays set.
   logic [4:0] events;
   logic [4:0] status_next;
   logic       status_clock;
 
-  assign events      = {setup_late & active_enable, mesh_kept & active_enable,
-                        band_empty, row_clamp, column_clamp};
+  assign events      = {setup_late, mesh_kept, band_empty, row_clamp, column_clamp};
   assign status_next = (status & ~(clear ? clear_mask : 5'd0)) | events;
 
   ptc_clock_gate u_status_gate (
