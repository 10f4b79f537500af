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

# Goals of release 1.6, derived from the timing census at 837 ps
# (specification, section 14.3) before the first build with the changed
# flow. The cell and area goals are the same at both grades.
[[goal]]
figure = "cells_added"
value  = "placed_cells - synth_cells"
max    = 9850

[[goal]]
figure = "cell_area_um2"
max    = 8000

[[goal]]
figure = "power_mw"
max    = 32.80
