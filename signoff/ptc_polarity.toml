# ==========================================================================
# ptc_polarity.toml   Sign-off of release 1.4, the output sync polarity
# ==========================================================================

include = "signoff/ptc.limits.toml"
name    = "ptc-polarity"
design  = "build/polarity/design.json"

# --------------------------------------------------------------------------
# Layout results
# --------------------------------------------------------------------------
[files]
synth = "build/polarity/synth/ptc.v"
def   = "build/polarity/final/ptc.def"
gds   = "build/polarity/final/ptc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
# The patched copy's constraints, in which the polarity bits join the
# presetn bound
[[mode]]
name = "func"
sdc  = ["build/polarity/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/polarity/src/constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.commit_request"]
reason = "commit request, a four-phase level into the two-flop synchronizer of the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_shadow.commit_acknowledge"]
reason = "commit acknowledge, a four-phase level into the two-flop synchronizer of the APB domain"

# In the layout the polarity bits are spare flops: the staged ones in
# island 31 on pclk, the active ones in island 25 on clk (specification,
# section 12.3). The crossings are judged on the final netlist, where the
# RTL names of the polarity bits do not occur.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.staged_flat", "spare_31_flop_0", "spare_31_flop_1"]
to     = ["u_shadow.active_flat", "spare_25_flop_0", "spare_25_flop_1"]
reason = "staged set and sync polarity, refused to writes while a commit is pending and copied only at the synchronized request, through the active clock gate or the polarity bits' load enable"

# Status and its clear
[[crossing]]
scheme = "synchroniser"
from   = ["u_shadow.status"]
reason = "sticky status bits, each an independent level into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.clear_request", "u_shadow.clear_acknowledge"]
reason = "status clear request and acknowledge, a four-phase handshake through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.clear_mask"]
to     = ["u_shadow.status"]
reason = "clear mask, held while the clear is busy and read only when the synchronized clear request is seen"

# Resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.release_stage", "u_core_reset_trunk.reset_out"]
modes  = ["func"]
reason = "core reset, released through its two-stage synchronizer into the first register of its tree"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.release_stage", "u_apb_regs.u_reset_branch.reset_out", "u_apb_regs.u_fallback_branch.reset_out"]
modes  = ["func"]
reason = "APB reset, released through its two-stage synchronizer into the first registers of its tree, FALLBACK's branch included"

# The synchronizer's last stage clears at once, and its output also gates
# the ready ports and the APB requests and writes. A register that samples
# it during the assertion may settle either way, and the next edge of the
# held reset sets it right. Release comes only on a clock edge.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["mesh_ready_q"]
modes  = ["func"]
reason = "mesh_ready as driven, sampled for the beat count, which the core reset clears three edges later"

[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb_regs.commit_request", "u_apb_regs.clear_request", "u_apb_regs.clear_mask", "u_apb_regs.staged_flat",
          "spare_31_flop_0", "spare_31_flop_1"]
modes  = ["func"]
reason = "requests reset and a write in flight blocked by the assertion, with the staged set, the polarity bits and the mask reset by the tree two edges later"

# Test modes
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets steady while shifting"

# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cam_data[31]", "cam_data[30]", "cam_data[63]", "cam_data[62]"]
reason = "the top two bits of each 32-bit camera pixel word are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than 30 bits, and the upper bits of a write are ignored"

# --------------------------------------------------------------------------
# Register copies
# --------------------------------------------------------------------------

# The layout copies these 209 registers to keep the 24-load rule
# (runs/clones.rst). With the SRAM clocks gated, the register comparison
# pairs none of the 491 copies with its register, so what the registers
# feed rests on the random runs. make synth-equivalence proves the
# synthesized netlist equal to the RTL, and equiv the final netlist equal
# to the synthesized one.
[[retimed]]
registers = [
  "u_blend.weight_delay[16][0]", "u_blend.weight_delay[16][10]", "u_blend.weight_delay[16][1]",
  "u_blend.weight_delay[16][2]", "u_blend.weight_delay[16][3]", "u_blend.weight_delay[16][4]",
  "u_blend.weight_delay[16][5]", "u_blend.weight_delay[16][6]", "u_blend.weight_delay[16][7]",
  "u_blend.weight_delay[16][8]", "u_blend.weight_delay[16][9]", "u_filter.fv_q[0]",
  "u_filter.lower_pair_q", "u_filter.upper_pair_q", "u_filter.valid_q", "u_geometry.depth_s2[0]",
  "u_geometry.depth_s2[8]", "u_geometry.dv_s10[11]", "u_geometry.dv_s10[13]",
  "u_geometry.dv_s10[3]", "u_geometry.dv_s10[5]", "u_geometry.dv_s10[7]", "u_geometry.dv_s10[9]",
  "u_geometry.first_s1", "u_geometry.q_x_scaled_delay[8][0]", "u_geometry.q_x_scaled_delay[8][10]",
  "u_geometry.q_x_scaled_delay[8][11]", "u_geometry.q_x_scaled_delay[8][12]",
  "u_geometry.q_x_scaled_delay[8][13]", "u_geometry.q_x_scaled_delay[8][14]",
  "u_geometry.q_x_scaled_delay[8][15]", "u_geometry.q_x_scaled_delay[8][16]",
  "u_geometry.q_x_scaled_delay[8][17]", "u_geometry.q_x_scaled_delay[8][18]",
  "u_geometry.q_x_scaled_delay[8][19]", "u_geometry.q_x_scaled_delay[8][1]",
  "u_geometry.q_x_scaled_delay[8][20]", "u_geometry.q_x_scaled_delay[8][21]",
  "u_geometry.q_x_scaled_delay[8][22]", "u_geometry.q_x_scaled_delay[8][23]",
  "u_geometry.q_x_scaled_delay[8][24]", "u_geometry.q_x_scaled_delay[8][25]",
  "u_geometry.q_x_scaled_delay[8][26]", "u_geometry.q_x_scaled_delay[8][27]",
  "u_geometry.q_x_scaled_delay[8][2]", "u_geometry.q_x_scaled_delay[8][3]",
  "u_geometry.q_x_scaled_delay[8][4]", "u_geometry.q_x_scaled_delay[8][5]",
  "u_geometry.q_x_scaled_delay[8][6]", "u_geometry.q_x_scaled_delay[8][7]",
  "u_geometry.q_x_scaled_delay[8][8]", "u_geometry.q_x_scaled_delay[8][9]",
  "u_geometry.q_y_scaled_delay[8][0]", "u_geometry.q_y_scaled_delay[8][10]",
  "u_geometry.q_y_scaled_delay[8][11]", "u_geometry.q_y_scaled_delay[8][12]",
  "u_geometry.q_y_scaled_delay[8][13]", "u_geometry.q_y_scaled_delay[8][14]",
  "u_geometry.q_y_scaled_delay[8][15]", "u_geometry.q_y_scaled_delay[8][16]",
  "u_geometry.q_y_scaled_delay[8][17]", "u_geometry.q_y_scaled_delay[8][18]",
  "u_geometry.q_y_scaled_delay[8][19]", "u_geometry.q_y_scaled_delay[8][1]",
  "u_geometry.q_y_scaled_delay[8][20]", "u_geometry.q_y_scaled_delay[8][21]",
  "u_geometry.q_y_scaled_delay[8][22]", "u_geometry.q_y_scaled_delay[8][23]",
  "u_geometry.q_y_scaled_delay[8][24]", "u_geometry.q_y_scaled_delay[8][25]",
  "u_geometry.q_y_scaled_delay[8][26]", "u_geometry.q_y_scaled_delay[8][27]",
  "u_geometry.q_y_scaled_delay[8][2]", "u_geometry.q_y_scaled_delay[8][3]",
  "u_geometry.q_y_scaled_delay[8][4]", "u_geometry.q_y_scaled_delay[8][5]",
  "u_geometry.q_y_scaled_delay[8][6]", "u_geometry.q_y_scaled_delay[8][7]",
  "u_geometry.q_y_scaled_delay[8][8]", "u_geometry.q_y_scaled_delay[8][9]",
  "u_geometry.ray_x_s2[12]", "u_geometry.ray_x_s2[13]", "u_geometry.ray_x_s2[14]",
  "u_geometry.ray_x_s2[15]", "u_geometry.ray_x_s2[16]", "u_geometry.ray_x_s2[17]",
  "u_geometry.ray_x_s2[18]", "u_geometry.ray_x_s2[19]", "u_geometry.ray_x_s2[20]",
  "u_geometry.ray_x_s2[21]", "u_geometry.ray_x_s2[22]", "u_geometry.ray_x_s2[23]",
  "u_geometry.ray_x_s2[24]", "u_geometry.ray_x_s2[25]", "u_geometry.ray_x_s2[26]",
  "u_geometry.ray_x_s2[27]", "u_geometry.ray_x_s2[28]", "u_geometry.ray_x_s2[29]",
  "u_geometry.ray_x_s2[30]", "u_geometry.ray_x_s2[31]", "u_geometry.ray_x_s2[32]",
  "u_geometry.ray_x_s2[33]", "u_geometry.ray_y_s2[12]", "u_geometry.ray_y_s2[13]",
  "u_geometry.ray_y_s2[14]", "u_geometry.ray_y_s2[15]", "u_geometry.ray_y_s2[16]",
  "u_geometry.ray_y_s2[17]", "u_geometry.ray_y_s2[18]", "u_geometry.ray_y_s2[19]",
  "u_geometry.ray_y_s2[20]", "u_geometry.ray_y_s2[21]", "u_geometry.ray_y_s2[22]",
  "u_geometry.ray_y_s2[23]", "u_geometry.ray_y_s2[24]", "u_geometry.ray_y_s2[25]",
  "u_geometry.ray_y_s2[26]", "u_geometry.ray_y_s2[27]", "u_geometry.ray_y_s2[28]",
  "u_geometry.ray_y_s2[29]", "u_geometry.ray_y_s2[30]", "u_geometry.ray_y_s2[31]",
  "u_geometry.ray_y_s2[32]", "u_geometry.ray_y_s2[33]", "u_geometry.ray_z_s2[12]",
  "u_geometry.ray_z_s2[13]", "u_geometry.ray_z_s2[14]", "u_geometry.ray_z_s2[15]",
  "u_geometry.ray_z_s2[16]", "u_geometry.ray_z_s2[17]", "u_geometry.ray_z_s2[18]",
  "u_geometry.ray_z_s2[19]", "u_geometry.ray_z_s2[20]", "u_geometry.ray_z_s2[21]",
  "u_geometry.ray_z_s2[22]", "u_geometry.ray_z_s2[23]", "u_geometry.ray_z_s2[24]",
  "u_geometry.ray_z_s2[25]", "u_geometry.ray_z_s2[26]", "u_geometry.ray_z_s2[27]",
  "u_geometry.ray_z_s2[28]", "u_geometry.ray_z_s2[29]", "u_geometry.ray_z_s2[30]",
  "u_geometry.ray_z_s2[31]", "u_geometry.ray_z_s2[32]", "u_geometry.ray_z_s2[33]",
  "u_geometry.tile[0]", "u_geometry.tile[1]", "u_geometry.tile[2]", "u_geometry.tile[3]",
  "u_geometry.tile[4]", "u_geometry.tile_right[0]", "u_geometry.tile_right[1]",
  "u_geometry.tile_right[2]", "u_geometry.tile_right[3]", "u_geometry.tile_right[4]",
  "u_geometry.u_reciprocal.q_z_s4[27]", "u_geometry.u_reciprocal.reciprocal[0]",
  "u_geometry.u_reciprocal.reciprocal[4]", "u_geometry.u_reciprocal.reciprocal[8]",
  "u_geometry.u_reciprocal.scale_s5[0]", "u_geometry.u_reciprocal.scale_s5[1]",
  "u_geometry.u_reciprocal.scale_s5[2]", "u_geometry.u_reciprocal.scale_s5[3]",
  "u_geometry.u_reciprocal.scale_s5[4]", "u_geometry.valid_pipe[1]", "u_geometry.weight_s1[3]",
  "u_geometry.weight_s1[5]", "u_ring.fu[0]", "u_ring.g_bank[0].u_bank.fresh",
  "u_ring.g_bank[0].u_bank.fresh_macro", "u_ring.g_bank[1].u_bank.fresh",
  "u_ring.g_bank[1].u_bank.fresh_macro", "u_ring.g_bank[2].u_bank.fresh",
  "u_ring.g_bank[2].u_bank.fresh_macro", "u_ring.g_bank[3].u_bank.fresh",
  "u_ring.g_bank[3].u_bank.fresh_macro", "u_ring.left_parity_q[0]", "u_ring.left_parity_q[1]",
  "u_row_setup.issue_a[0]", "u_row_setup.issue_a[10]", "u_row_setup.issue_a[11]",
  "u_row_setup.issue_a[12]", "u_row_setup.issue_a[13]", "u_row_setup.issue_a[14]",
  "u_row_setup.issue_a[15]", "u_row_setup.issue_a[16]", "u_row_setup.issue_a[17]",
  "u_row_setup.issue_a[18]", "u_row_setup.issue_a[19]", "u_row_setup.issue_a[1]",
  "u_row_setup.issue_a[20]", "u_row_setup.issue_a[21]", "u_row_setup.issue_a[22]",
  "u_row_setup.issue_a[23]", "u_row_setup.issue_a[24]", "u_row_setup.issue_a[2]",
  "u_row_setup.issue_a[3]", "u_row_setup.issue_a[4]", "u_row_setup.issue_a[5]",
  "u_row_setup.issue_a[6]", "u_row_setup.issue_a[7]", "u_row_setup.issue_a[8]",
  "u_row_setup.issue_a[9]", "u_row_setup.row[227]", "u_row_setup.row[250]", "u_row_setup.row[273]",
  "u_row_setup.row[59]", "u_row_setup.weight_y[0]"
]
reason = "the layout copies these registers after placement to keep the 24-load rule, and the comparison pairs no copy with its register once the SRAM clocks are gated"

# --------------------------------------------------------------------------
# Scan insertion
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains after synthesis"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The committed views are release 1.4's, written by make views from the
# change's layout, and equal the ones built before the run.
[[rebuilt]]
committed = "views/ptc.lef"
built     = "build/polarity/views/ptc.lef"

[[rebuilt]]
committed = "views/ptc_ss.lib"
built     = "build/polarity/views/ptc_ss.lib"

[[rebuilt]]
committed = "views/ptc_ff.lib"
built     = "build/polarity/views/ptc_ff.lib"

[[rebuilt]]
committed = "views/ptc_shift_ss.lib"
built     = "build/polarity/views/ptc_shift_ss.lib"

[[rebuilt]]
committed = "views/ptc_shift_ff.lib"
built     = "build/polarity/views/ptc_shift_ff.lib"

[[rebuilt]]
committed = "views/ptc_func.sdc"
built     = "build/polarity/views/ptc_func.sdc"

[[rebuilt]]
committed = "views/ptc_shift.sdc"
built     = "build/polarity/views/ptc_shift.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built     = "build/polarity/views/pin_order.txt"

[[rebuilt]]
committed = "views/scan_chains.txt"
built     = "build/polarity/views/scan_chains.txt"

# --------------------------------------------------------------------------
# Change on spare cells
# --------------------------------------------------------------------------

# The change starts from release 1.3's final layout and rewires its spare
# cells in metal: every cell, filler and tap keeps its place, and the clock
# tree, ports, pins and outline stay. Signals route on M2 to M7, so M8, M9
# and their vias are held whole.
[frozen]
start  = "build/ptc/final/ptc.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 is a metal-only change on release 1.3's layout, with its spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Nets of the change's list (specification, section 12.4)
[[goal]]
figure = "nets_rerouted"
max    = 48

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Release 1.3's goal (specification, section 10.2), which the change keeps
[[goal]]
figure = "power_mw"
max    = 32.05

[power]
workload = "test=workload"
