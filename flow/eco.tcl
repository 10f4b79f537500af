# ============================================================================
# eco.tcl   Timing repair round on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage [setting PTC_ECO_FROM route]
set stage_dir $build_dir/eco
file mkdir $stage_dir

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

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

# The constraints are read again once the parasitics are in, because the
# port budgets count from the register nearest the mean clock arrival on
# the wires at hand.
set shift_sdc_file [file normalize [setting PTC_SHIFT_SDC $project_dir/constraints/shift.sdc]]
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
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

# Routing layers and capacity as at global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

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

proc extract_and_read {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef  $spef_file
  read_constraints
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction is taken where its folder is given (SS.spef and
# FF.spef), so that the round repairs what sign-off saw. Otherwise the
# routed database is extracted here.
set parasitics_dir [setting PTC_ECO_PARASITICS ""]
if {$parasitics_dir ne ""} {
  foreach corner {slow fast} file_name {SS.spef FF.spef} {
    set spef_file [file join $parasitics_dir $file_name]
    if {![file exists $spef_file]} {
      error "no parasitics $spef_file"
    }
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef_file
    }
  }
  read_constraints
} else {
  extract_and_read $stage_dir/before.spef
}
report_scenes "before the ECO round"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The nets of every cell that the repair adds, resizes or moves lose their
# wires and are routed again. The rest of the routing stays.
proc cell_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [cell_nets $inst]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------

# A chain that starts on a synchronizer's first stage leaves that flop with
# no hold check in func mode, since its data input crosses clocks and its
# scan input is held constant. The first flop of the chain that belongs to
# no synchronizer moves to the head, and the repair below times the three
# scan hops that change. The order is mended here and not at stitching,
# because a few changed scan nets ahead of the placement repair move the
# rest of the layout.
proc scan_input_net {inst} {
  return [[$inst findITerm SI] getNet]
}

proc move_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

set moved_heads 0
dict for {chain names} $chains {
  set index 0
  while {$index < [llength $names] && [regexp $sync_first_pattern [lindex $names $index]]} {
    incr index 2
  }
  if {$index == 0} {
    continue
  }
  if {$index >= [llength $names] - 1} {
    error "chain $chain holds no flop outside a synchronizer before its last"
  }
  set head      [$block findInst [lindex $names 0]]
  set leader    [$block findInst [lindex $names $index]]
  set follower  [$block findInst [lindex $names [expr {$index + 1}]]]
  set scan_in   [scan_input_net $head]
  set behind    [scan_input_net $leader]
  set leader_out [[$leader findITerm QN] getNet]
  move_scan_input $leader   $scan_in
  move_scan_input $head     $leader_out
  move_scan_input $follower $behind
  dict set chains $chain [linsert [lreplace $names $index $index] 0 [lindex $names $index]]
  puts "chain $chain: [lindex $names $index] moved ahead of [lindex $names 0]"
  incr moved_heads
}
puts "$moved_heads chain heads moved off synchronizers"

# As at global routing, the scan controls are freed for the design repair,
# and the margins cover sign-off's slow corner.
set scan_control_ports {scan_en scan_mode}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_control_ports]
}
repair_design -slew_margin 20 -cap_margin 10
read_constraints
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement

# Cells that are left in the old list at the end were removed by the repair.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getMaster] [$inst getLocation] [cell_nets $inst]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach net_name [lindex $now 2] {
      dict set touched $net_name 1
    }
  }
  dict unset before $name
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 2] {
    dict set touched $net_name 1
  }
}

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO round: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count [setting PTC_ROUTE_THREADS 8]
detailed_route -output_drc $stage_dir/drc.rpt
set_thread_count $thread_count

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_and_read $stage_dir/$design_name.spef
report_design_area
report_scenes "after the ECO round, extracted"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
foreach name $scenes {
  report_checks -path_delay min -scenes $name -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
