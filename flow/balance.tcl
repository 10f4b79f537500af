# ============================================================================
# balance.tcl   Clock tree evened out on routed wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage route
set stage_dir $build_dir/balance
file mkdir $stage_dir

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Routing layers and capacity as at global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree was balanced on placement estimates, which price every clock wire
# at M5. Routed and extracted, its register arrivals spread to 49 ps at SS,
# over the skew bound, where the estimate gave 17 ps. The router evens out
# the routed tree in rounds, each routed and extracted again and kept only
# where setup, hold and the design rules allow. The hook holds the command.
set extraction_rules $platform_dir/rcx_patterns.rules
set balance_hook [setting PTC_CLOCK_BALANCE_HOOK ""]
if {$balance_hook eq ""} {
  error "PTC_CLOCK_BALANCE_HOOK names no script that evens out a routed tree"
}
source $balance_hook

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
report_clock_skew
report_wns
report_tns

save_stage balance
