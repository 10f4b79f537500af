# ============================================================================
# census_timing.tcl   Hold slack by endpoint and SRAM leads of one stage
# ============================================================================

# One mode and one corner a session. The stage's database is timed on the
# wires that the stage itself saw (placement or global routing estimates,
# or an extraction given as SPEF), and every endpoint's worst hold slack is
# written with its group: SRAM inputs, scan hops (SI pins), output ports and
# register to register. The SRAM clock leads against the register mean go
# to a second file.

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage       [setting PTC_CENSUS_STAGE cts]
set wires       [setting PTC_CENSUS_WIRES placement]
set corner      [setting PTC_CENSUS_CORNER SS]
set mode        [setting PTC_CENSUS_MODE func]
set output      [setting PTC_CENSUS_OUT $build_dir/census/${stage}_${wires}_${mode}_$corner]
set window      [setting PTC_CENSUS_WINDOW 150]

file mkdir [file dirname $output]

if {$corner eq "SS"} {
  set libraries [liberty_files SS]
} else {
  set libraries [concat [setting PTC_FAST_LIBRARIES ""] $macro_libs]
  if {[llength $libraries] == [llength $macro_libs]} {
    error "PTC_FAST_LIBRARIES names no libraries"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/$stage/$design_name.odb

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built [expr {$stage ni {floorplan scan stitch place clone}}]
set mode_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
read_sdc $mode_sdc

# Parasitics
switch -glob -- $wires {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $wires
  }
  default {
    error "unknown wires $wires"
  }
}
read_sdc $mode_sdc

# Hold slack of every endpoint within the window
proc endpoint_group {pin_name} {
  if {[string first / $pin_name] < 0} {
    return ports
  }
  set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [[ord::get_db_block] findInst $cell_name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return sram_inputs
  }
  if {[string match */SI $pin_name]} {
    return scan_hops
  }
  return register_to_register
}

set report_file $output.paths
report_checks -path_delay min -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $window -format end > $report_file

set endpoints 0
set slack_file [open $output.hold w]
set report [open $report_file]
while {[gets $report line] >= 0} {
  set fields [lsearch -all -inline -not -regexp [regexp -all -inline {\S+} $line] {^\(}]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    continue
  }
  set pin [lindex $fields 0]
  puts $slack_file "[endpoint_group $pin] $pin [lindex $fields 3]"
  incr endpoints
}
close $report
close $slack_file
puts "$endpoints endpoints within $window ps of hold written to $output.hold"

# Worst slews and loads against their limits
report_check_types -max_slew -max_capacitance -max_count 300 > $output.electrical

# SRAM clock leads against the mean register arrival
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

if {$mode eq "func"} {
  set arrivals {}
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead_file [open $output.leads w]
  foreach pin $macro_pins {
    puts $lead_file [format "%s %.2f" [get_full_name $pin] [expr {$mean - [clock_arrival $pin]}]]
  }
  close $lead_file
}

# Hold slack through each hold buffer of the layout and the buffer's own
# early delay. A buffer whose slack exceeds its delay could leave the path
# alone without a hold miss, as far as this reading goes.
set buffer_file [open $output.buffers w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set output_pin [get_pins $name/Y]
  set input_pin  [get_pins $name/A]
  set slack [get_property $output_pin slack_min]
  if {[catch {expr {min([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise],
                        [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}} delay]
      || ![string is double -strict $slack] || abs($slack) > 1e6} {
    # No early path of this mode passes the buffer
    puts $buffer_file "$name [[$inst getMaster] getName] untimed untimed"
    continue
  }
  puts $buffer_file [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] $slack $delay]
}
close $buffer_file
