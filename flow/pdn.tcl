# ============================================================================
# pdn.tcl   Power grid from M1 rails to the M9 mesh
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# The geometry pipeline's multipliers draw most of the current in a small
# region, so the straps are dense. Halving all five pitches from 2.7, 5.4,
# 10.8, 10.8 and 21.6 um took the drop there from 4.9 % to about 2 % (slow
# corner, default activity).
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  1.350 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  2.700 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544                 -pitch  5.400 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600                 -pitch  5.400 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600                 -pitch 10.800 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so narrow M7 straps join them. Stacked
# vias from M6 to M9 would take all M7 tracks under each M9 strap instead.
add_pdn_connect -grid core -layers {M7 M8}

# The kit's rules want wider cut spacing on V6 and V8 than the technology
# LEF states, so these two joins get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross the macros' M4 supply stripes, which run east to west in
# R0 and MY, so a macro turned by 90 degrees would get no connection. Without
# a halo the core straps reach the first rail beside each macro, and stacked
# macros keep the vias on the stripes at their shared edge.
define_pdn_grid -name macros -macro -cells [list $ring_master $mesh_master] \
  -orient {R0 MY} -halo 0 -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
