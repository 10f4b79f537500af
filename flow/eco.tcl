# ============================================================================
# eco.tcl   Timing repair round on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage [setting PTC_ECO_FROM route]
set stage_dir $build_dir/eco
file mkdir $stage_dir

set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Routing layers and capacity as at global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The nets of every cell that this round adds, resizes or moves lose their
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
# SRAM clock leads
# ----------------------------------------------------------------------------

# Each SRAM clock pin should lead the mean register arrival by the window
# below at SS, and by at least lead_fast_low at FF. The clock tree stage
# restored spacers on placement estimates, and routing moves a lead by up to
# 5 ps, so the spacer ahead of each gate and the buffers behind it are
# decided here on extracted wires. The timer mixes corners in a pin's
# arrival once several scenes are defined, so this step runs in the one
# default scene and switches its delays between the corners by reading
# their libraries again, the last read giving the delays. The window at SS
# is the specification's 3 to 20 ps, less 1 ps at each end: the round's hold
# repair and rerouting after this step moved the leads by up to 1.0 ps, and
# one SRAM decided at 19.7 ps ended at 20.1 ps.
set lead_low       4.0
set lead_high      19.0
set lead_target    11.5
set lead_fast_low  3.0
set lead_fast_goal 5.0
set spacer_ladder {
  BUFx2_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx4_ASAP7_75t_R  BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R  BUFx10_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L  BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L  BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

set fast_libraries [setting PTC_FAST_LIBRARIES ""]
if {$fast_libraries eq ""} {
  error "PTC_FAST_LIBRARIES names no libraries"
}
set lead_libraries [dict create SS [liberty_files $timing_corner] FF [concat $fast_libraries $macro_libs]]

# Each library read again warns that it was read before.
suppress_message STA 1140
suppress_message STA 9719

proc use_corner {corner} {
  foreach library [dict get $::lead_libraries $corner] {
    read_liberty $library
  }
  set ::lead_corner $corner
}

set ::clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/leads.spef
read_spef  $stage_dir/leads.spef
read_sdc $sdc_file

proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc register_mean_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

use_corner FF
set mean_arrival [dict create FF [register_mean_arrival]]
use_corner SS
dict set mean_arrival SS [register_mean_arrival]

proc sram_lead {pin} {
  return [expr {[dict get $::mean_arrival $::lead_corner] - [clock_arrival $pin]}]
}

proc both_leads {pin} {
  set slow [sram_lead $pin]
  use_corner FF
  set fast [sram_lead $pin]
  use_corner SS
  return [list $slow $fast]
}

# Leads outside the window cost heavily, a fast lead under its goal a
# little, and so does a slow lead away from its target.
proc lead_cost {slow fast} {
  set cost [expr {abs($slow - $::lead_target) + 3.0 * max(0.0, $::lead_fast_goal - $fast)}]
  if {$slow < $::lead_low || $slow > $::lead_high} {
    set cost [expr {$cost + 100.0}]
  }
  if {$fast < $::lead_fast_low} {
    set cost [expr {$cost + 100.0 + 10.0 * ($::lead_fast_low - $fast)}]
  }
  return $cost
}

proc leads_met {leads} {
  lassign $leads slow fast
  return [expr {$slow >= $::lead_low && $slow <= $::lead_high && $fast >= $::lead_fast_low}]
}

# A cell takes the ladder's buffer of least cost, each buffer being timed at
# SS and then at FF.
proc fit_cell {pin cell} {
  set original [get_property [get_lib_cells -of_objects $cell] name]
  set slow [dict create]
  foreach master $::spacer_ladder {
    replace_cell $cell $master
    dict set slow $master [sram_lead $pin]
  }
  use_corner FF
  set best $original
  set best_cost ""
  foreach master $::spacer_ladder {
    replace_cell $cell $master
    set cost [lead_cost [dict get $slow $master] [sram_lead $pin]]
    if {$best_cost eq "" || $cost < $best_cost - 0.05} {
      set best $master
      set best_cost $cost
    }
  }
  use_corner SS
  replace_cell $cell $best
}

# A buffer leaves the clock path: its loads go to its input net.
proc remove_clock_buffer {cell} {
  set inst   [sta::sta_to_db_inst $cell]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc insert_spacer {gate master} {
  set box [[sta::sta_to_db_inst $gate] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [insert_buffer -buffer_cell $master -load_pins [get_pins [get_name $gate]/CLK] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name macro_clock_spacer -net_name macro_clock_spacer]
}

proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    lappend names "[get_name $cell] [get_property [get_lib_cells -of_objects $cell] name]"
  }
  return [join $names ", "]
}

# An SRAM outside the window first gets a spacer ahead of its gate if it
# leads too far, or loses its spacer if it trails and that helps. The
# spacer and the buffers between gate and pin are then resized. One that
# still trails loses the tree's buffer between its gate and its own buffer.
puts [format "SRAM clock leads on extracted wires, mean register arrival %.1f ps at SS, %.1f ps at FF" \
  [dict get $mean_arrival SS] [dict get $mean_arrival FF]]
set lead_changes 0
# The macros are listed first, since the step below destroys clock buffers
# that a walk over every instance would still reach.
set macro_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macro_insts {
  set pin    [get_pins [$inst getName]/clk]
  set chain  {}
  set gate   [driver_cell $pin]
  while {![string match ICG* [get_property $gate ref_name]]} {
    lappend chain $gate
    set gate [driver_cell [get_pins [get_name $gate]/A]]
  }
  set ahead  [driver_cell [get_pins [get_name $gate]/CLK]]
  set spacer [expr {[string match macro_clock_spacer* [get_name $ahead]] ? $ahead : ""}]
  set first_cells [cell_names [concat $spacer $chain]]
  set first [both_leads $pin]
  if {[leads_met $first]} {
    puts [format "  %-58s %6.1f %6.1f ps  kept" [$inst getName] {*}$first]
    continue
  }

  set leads $first
  if {[lindex $leads 0] > $lead_high && $spacer eq ""} {
    set spacer [insert_spacer $gate [lindex $spacer_ladder 0]]
  } elseif {([lindex $leads 0] < $lead_low || [lindex $leads 1] < $lead_fast_low) && $spacer ne ""} {
    set master [get_property [get_lib_cells -of_objects $spacer] name]
    remove_clock_buffer $spacer
    set without [both_leads $pin]
    if {[lead_cost {*}$without] < [lead_cost {*}$leads]} {
      set spacer ""
    } else {
      set spacer [insert_spacer $gate $master]
    }
  }
  foreach cell [concat $spacer $chain] {
    fit_cell $pin $cell
  }
  set leads [both_leads $pin]
  if {![leads_met $leads] && [lindex $leads 0] < $lead_high && [llength $chain] > 1} {
    remove_clock_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    foreach cell [concat $spacer $chain] {
      fit_cell $pin $cell
    }
    set leads [both_leads $pin]
  }
  incr lead_changes
  puts [format "  %-58s %6.1f %6.1f -> %6.1f %6.1f ps  %s -> %s" [$inst getName] {*}$first {*}$leads \
    $first_cells [cell_names [concat $spacer $chain]]]
  if {![leads_met $leads]} {
    puts "    leads outside the window"
  }
}
unsuppress_message STA 1140
unsuppress_message STA 9719
puts "$lead_changes SRAM clock paths changed"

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
# extraction of the lead step stands. It was made before the SRAM clock
# paths changed, since their nets have no wires that reach the new pins
# until they are routed again.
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
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $stage_dir/leads.spef
    }
  }
  read_constraints
}
report_scenes "before the ECO round"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------

# A chain that starts on a synchronizer's first stage leaves that flop with
# no hold check in func mode, since its data input crosses clocks and its
# scan input is held constant. The first flop of the chain that belongs to
# no synchronizer and is no spare moves to the head, and the repair below
# times the three scan hops that change. The order is mended here and not
# at stitching, because a few changed scan nets ahead of the placement
# repair move the rest of the layout.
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
  while {$index < [llength $names] && ([regexp $sync_first_pattern [lindex $names $index]]
         || [regexp $spare_pattern [lindex $names $index] -> island kind] && $kind eq "flop")} {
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
# and the margins cover how much heavier sign-off's extraction reads slews
# and loads than the round's own.
set scan_control_ports {scan_en scan_mode}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_control_ports]
}
repair_design -slew_margin $slew_margin_eco -cap_margin $cap_margin_eco
read_constraints
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_eco
set_dont_use $hold_cells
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
