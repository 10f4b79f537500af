# ==========================================================================
# ptc_polarity_locked.toml   Locked bench on release 1.4's netlist
# ==========================================================================

include = "signoff/ptc.limits.toml"
name    = "ptc-polarity-locked"
design  = "design.json"

# Release 1.3's locked bench and cases, run by gatesim on the netlists of
# release 1.4: the synthesized patched RTL and the change's final layout.
# Only gatesim is run from this configuration (make polarity-locked-bench).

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
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
from   = ["u_apb_regs.staged_flat"]
to     = ["u_shadow.active_flat"]
reason = "staged set, refused to writes while a commit is pending and copied only when the synchronized request opens the active clock gate"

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
to     = ["u_apb_regs.commit_request", "u_apb_regs.clear_request", "u_apb_regs.clear_mask", "u_apb_regs.staged_flat"]
modes  = ["func"]
reason = "requests reset and a write in flight blocked by the assertion, with the staged set and the mask reset by the tree two edges later"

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
# Scan insertion
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains after synthesis"
