# ==========================================================================
# ptc.toml   Sign-off configuration of the ptc block, 90 Hz grade, the specification's
# ==========================================================================

# The limits are this grade's; every other entry but the goals comes from
# signoff/ptc_common.toml, which both grades include.
include = ["signoff/ptc.limits.toml", "signoff/ptc_common.toml"]

# Core clock period of the grade, in ps for the constraints and in ns for
# the power workload's run
[vars]
clk_period_ps = "893"
clk_period_ns = "0.893"
