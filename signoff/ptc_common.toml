# ==========================================================================
# ptc_common.toml   Entries of the ptc block that both speed grades share
# ==========================================================================

# The 90 Hz grade (signoff/ptc.toml) and the 96 Hz grade
# (signoff/ptc_96hz.toml) judge one layout. Each includes its own limits
# and this file, and sets only the core clock period in [vars] and its
# goals, so that the grades cannot drift apart.

design  = "design.json"

# --------------------------------------------------------------------------
# Layout results
# --------------------------------------------------------------------------
[files]
synth = "build/ptc/synth/ptc.v"
def   = "build/ptc/final/ptc.def"
gds   = "build/ptc/final/ptc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
# The core clock period of the func mode is the grade's, from [vars] of
# each configuration; constraints/func.sdc stops without it.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PTC_CLK_PERIOD = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.staged_flat", "u_apb_regs.sync_invert"]
to     = ["u_shadow.active_flat", "u_shadow.active_sync_invert"]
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
to     = ["mesh_ready_q", "u_ring.u_camera.ready_seen"]
modes  = ["func"]
reason = "mesh_ready and cam_ready as driven, sampled to count beats, which the core reset clears three edges later"

[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb_regs.commit_request", "u_apb_regs.clear_request", "u_apb_regs.clear_mask", "u_apb_regs.staged_flat",
          "u_apb_regs.sync_invert"]
modes  = ["func"]
reason = "requests reset and a write in flight blocked by the assertion, with the staged set, the sync polarity bits and the mask reset by the tree two edges later"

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

# ---- generated by scripts/retimed_list.py from the copy list (begin)
# The layout copies these 205 registers (418 copies) to keep
# the 24-load rule (runs/clones.rst). The register comparison pairs
# no copy with its register, so what these registers feed rests on
# random runs. make synth-equivalence proves the synthesized netlist
# equal to the RTL, and equiv the final netlist equal to the
# synthesized one.
[[retimed]]
registers = [
  "u_blend.weight_delay[16][0]", "u_blend.weight_delay[16][10]", "u_blend.weight_delay[16][1]",
  "u_blend.weight_delay[16][2]", "u_blend.weight_delay[16][3]", "u_blend.weight_delay[16][4]",
  "u_blend.weight_delay[16][5]", "u_blend.weight_delay[16][6]", "u_blend.weight_delay[16][7]",
  "u_blend.weight_delay[16][8]", "u_blend.weight_delay[16][9]", "u_filter.fv_q[0]",
  "u_filter.lower_pair_q", "u_filter.upper_pair_q", "u_filter.valid_q", "u_geometry.depth_s2[0]",
  "u_geometry.depth_s2[14]", "u_geometry.depth_s2[6]", "u_geometry.depth_s2[8]",
  "u_geometry.dv_s10[11]", "u_geometry.dv_s10[13]", "u_geometry.dv_s10[3]", "u_geometry.dv_s10[5]",
  "u_geometry.dv_s10[7]", "u_geometry.dv_s10[9]", "u_geometry.first_s1",
  "u_geometry.q_x_scaled_delay[8][0]", "u_geometry.q_x_scaled_delay[8][10]",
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
  "u_geometry.u_reciprocal.q_z_s4[27]", "u_geometry.u_reciprocal.reciprocal[0]",
  "u_geometry.u_reciprocal.reciprocal[12]", "u_geometry.u_reciprocal.reciprocal[14]",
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
  "u_row_setup.row[59]", "u_row_setup.row[73]", "u_row_setup.weight_y[0]", "u_row_setup.weight_y[6]"
]
reason = "the layout copies these registers after placement to keep the 24-load rule, and the comparison pairs no copy with its register once the SRAM clocks are gated"
# ---- generated by scripts/retimed_list.py (end)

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

# The committed views are written by make views from the final layout, and
# equal the ones built before the run (make views-commit copies them).
[[rebuilt]]
committed = "views/ptc.lef"
built     = "build/ptc/views/ptc.lef"

[[rebuilt]]
committed = "views/ptc_ss.lib"
built     = "build/ptc/views/ptc_ss.lib"

[[rebuilt]]
committed = "views/ptc_ff.lib"
built     = "build/ptc/views/ptc_ff.lib"

[[rebuilt]]
committed = "views/ptc_shift_ss.lib"
built     = "build/ptc/views/ptc_shift_ss.lib"

[[rebuilt]]
committed = "views/ptc_shift_ff.lib"
built     = "build/ptc/views/ptc_shift_ff.lib"

[[rebuilt]]
committed = "views/ptc_func.sdc"
built     = "build/ptc/views/ptc_func.sdc"

[[rebuilt]]
committed = "views/ptc_96hz_func.sdc"
built     = "build/ptc/views/ptc_96hz_func.sdc"

[[rebuilt]]
committed = "views/ptc_shift.sdc"
built     = "build/ptc/views/ptc_shift.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built     = "build/ptc/views/pin_order.txt"

[[rebuilt]]
committed = "views/scan_chains.txt"
built     = "build/ptc/views/scan_chains.txt"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The workload runs at the grade's core clock period, which the bench takes
# from the first +period_ns; sign-off adds design.json's 0.893 ns after it,
# for the other runs.
[power]
workload = "test=workload +period_ns=$clk_period_ns"
