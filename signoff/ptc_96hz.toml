# ==========================================================================
# ptc_96hz.toml   Sign-off configuration of the ptc block, 96 Hz grade
# ==========================================================================

# The limits are this grade's; every other entry but the goals comes from
# signoff/ptc_common.toml, which both grades include.
include = ["signoff/ptc_96hz.limits.toml", "signoff/ptc_common.toml"]

# Core clock period of the grade, in ps for the constraints and in ns for
# the power workload's run
[vars]
clk_period_ps = "837"
clk_period_ns = "0.837"
