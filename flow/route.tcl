# ============================================================================
# route.tcl   Global routing, timing repair and detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The global step starts from the clock tree and saves grt, the detailed
# step starts from grt and saves route.
set route_step   [setting PTC_ROUTE_STEP global]
set input_stage  [setting PTC_ROUTE_FROM [dict get {global cts detail grt} $route_step]]
set output_stage [dict get {global grt detail route} $route_step]
set stage_dir    $build_dir/$output_stage
file mkdir $stage_dir

load_stage $input_stage

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Setup and hold are timed at the slow and the fast corner, in the
# functional mode and in scan shift, as sign-off times them. The SRAMs have
# one view, which serves both corners.
set fast_libraries [setting PTC_FAST_LIBRARIES ""]
if {$fast_libraries eq ""} {
  error "PTC_FAST_LIBRARIES names no libraries"
}
foreach library $fast_libraries {
  read_liberty $library
}
set corner_libraries [dict create \
  slow [liberty_files $timing_corner] \
  fast [concat $fast_libraries $macro_libs]]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up as they are read. They are read again
# whenever the parasitics change, because a register chosen on other wires
# moved the input budgets by up to 36 ps.
set shift_sdc_file [file normalize [setting PTC_SHIFT_SDC $project_dir/constraints/shift.sdc]]
set ::clock_tree_built 1
# Until the ECO round the SRAM inputs carry a further hold margin for the
# lead that the round may take from them.
proc read_constraints {} {
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {[dict get $::sram_hold_uncertainty $mode] + $::sram_hold_margin_grt}] \
      [get_pins *u_sram.u_macro/clk]
  }
}

read_constraints
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend scenes ${mode}_$corner
  }
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc report_scenes {title} {
  puts "timing $title"
  puts [format "  %-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name $::scenes {
    set scene  [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "  %-12s %10.2f %12.2f %10.2f %12.2f" $name {*}$values]
  }
}

proc report_paths {} {
  report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
  foreach name $::scenes {
    report_checks -path_delay min -scenes $name -group_path_count 5 -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The clock trunk keeps to M5 to M7, where the tree put it. Leaf nets, which
# reach register pins, route on the signal layers.
# Signals start on M2 and reach the cells' M1 pins by vias. M1 wires that
# crossed the short arm of a pin (B of OR2x2) widened the M1 over the
# cell's V0 on every side, which breaks the kit's rule V0.M1.AUX.3.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every layer keeps a quarter of its tracks free. Without this cut 1.7 % of
# the die, at the macro pin edges, needed more tracks than the detailed
# router can fill. With it no gcell does.
set_global_routing_layer_adjustment $signal_layers 0.25

if {$route_step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

  estimate_parasitics -global_routing
  read_constraints
  report_scenes "after global route"

  # --------------------------------------------------------------------------
  # Repair on global routes
  # --------------------------------------------------------------------------

  # The scan controls are constants in both modes, and the repair passes by
  # nets under case analysis, though sign-off holds them to the slew limit.
  # They are freed for the design repair and held again with the
  # constraints. The margins cover how much heavier sign-off's extraction
  # reads slews and loads than this estimate.
  set scan_control_ports {scan_en scan_mode}
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $scan_control_ports]
  }
  repair_design -slew_margin $slew_margin_grt -cap_margin $cap_margin_grt
  read_constraints
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

  # Hold is repaired past the constraints' own uncertainty by the margin
  # that covers the global routes' error against sign-off's extraction.
  estimate_parasitics -global_routing
  read_constraints
  repair_timing -setup -skip_pin_swap
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_grt
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt

  check_placement -verbose

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------

  # The kit's LEF states no antenna rules and has no diode cell, so the
  # check is expected to find nothing. Any finding stops the flow.
  set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$antenna_count > 0} {
    error "$antenna_count antenna violations on the global routes"
  }

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  estimate_parasitics -global_routing
  read_constraints
  report_design_area
  report_scenes "after repair on global routes"
  report_paths

  # Detailed routing starts only on a layout that nearly meets timing:
  # setup within 2 % of the build grade's period at the slow corner, and
  # hold met in every scene.
  set setup_floor [expr {-0.02 * $clock_period * 1e-12}]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < $setup_floor} {
      error "setup misses by more than [expr {-1e12 * $setup_floor}] ps in $name"
    }
    if {[sta::worst_slack_scene $scene min] < 0.0} {
      error "hold misses in $name"
    }
  }

  save_stage $output_stage

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  # The detailed router runs alone, so it gets more threads than the other
  # steps.
  set_thread_count [setting PTC_ROUTE_THREADS 8]
  detailed_route -output_drc $stage_dir/drc.rpt
  set_thread_count $thread_count

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  save_stage $output_stage

  # --------------------------------------------------------------------------
  # Extraction and reports
  # --------------------------------------------------------------------------

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$design_name.spef
  read_spef  $stage_dir/$design_name.spef
  read_constraints

  report_design_area
  report_scenes "after detailed route, extracted"
  report_paths
}
