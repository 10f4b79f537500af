# ==========================================================================
# ptc.toml   Sign-off configuration of the ptc block
# ==========================================================================

include = "signoff/ptc.limits.toml"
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
