# ============================================================================
# cts.tcl   Clock trees, timing repair and legalization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage clone
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock for the build and
# are fed from the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[clock_source $iterm] ne "clk"} {
      error "macro [$inst getName] is not clocked from clk"
    }
    lappend macros $inst
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Port register branch
# ----------------------------------------------------------------------------

# Each port register is clocked straight from the clock port, and one
# buffer takes them all, so that the tree builds them a branch of their own.
set port_clock_pins {}
foreach cell [port_registers] {
  set pin [get_pins -of_objects $cell -filter "is_clock == true"]
  if {[get_full_name [get_nets -of_objects $pin]] ne "clk"} {
    error "port register [get_full_name $cell] is not clocked straight from clk"
  }
  lappend port_clock_pins $pin
}
puts "[llength $port_clock_pins] port registers"
insert_buffer -buffer_cell $clock_buffer -load_pins $port_clock_pins \
  -buffer_name port_clock -net_name port_clock

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Copies of clock gates and of the port buffer would split the gated groups
# and the port branch.
clock_tree_synthesis -no_gate_clones -apply_ndr none -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Macro clock leaves
# ----------------------------------------------------------------------------

# Nets reached from the clock port through buffers alone, the port branch
# left out
set ungated [dict create]
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set ungated [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match port_clock* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
        lappend pending $output
      }
    }
  }
}

# Leaf buffers of the ungated tree, which drive register clock pins
set leaves {}
dict for {name net} $ungated {
  set registers 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "NULL"} {
    lappend leaves $driver
  }
}

# Each macro gets a buffer of its own beside the nearest leaf buffer, fed
# from the same net, because its 25 fF clock pin would slow a shared leaf.
# The buffer stands beside the leaf, so that the wire to the macro loads
# only the macro's own buffer.
foreach inst $macros {
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  set best  "NULL"
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the clk tree for [$inst getName]"
  }
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double([lindex [$best getLocation] 0]) / $dbu}] \
                    [expr {double([lindex [$best getLocation] 1]) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
  puts [format "  %-62s from %s, %.1f um" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# A macro clocked after the registers' mean needs hold buffers on most of
# its 266 inputs. Its buffer moves up the tree a level at a time, at most
# twice, while the macro's clock still comes after that mean.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_arrivals [clock_arrival $pin]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "mean register arrival %.1f ps" $mean_arrival]

foreach inst $macros {
  set pin [get_pins [$inst getName]/clk]
  set buffer [net_driver [[$inst findITerm clk] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set late   [expr {[clock_arrival $pin] - $mean_arrival}]
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$late <= 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
        || ![dict exists $ungated [[[$driver findITerm A] getNet] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts [format "  %-62s %+6.1f ps from the mean" [$inst getName] [expr {[clock_arrival $pin] - $mean_arrival}]]
}

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------------

# The shift constraints replace the functional ones for one more hold
# repair, which adds the paths of the reset bypass and the scan ports. The
# functional mode is then set up again with a scene of its own.
set_mode shift
read_sdc $shift_sdc_file
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin

set_mode func
read_sdc $sdc_file
define_scene func -mode func -liberty [liberty_files $timing_corner]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Nets of the tree that reach no register or macro are the trunk. The
# rule is given after the repairs, because the wire estimates of a session
# that reads the saved database leave it out. The repairs and reports then
# see the trunk as the later stages do, which is the slower reading.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [is_scan_flop $inst] \
        || [string match DFF* [[$inst getMaster] getName]])} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "$trunk trunk nets take the rule clock_trunk"

save_stage cts
