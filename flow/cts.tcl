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
# Macro clock buffers
# ----------------------------------------------------------------------------

# Left on clk, the SRAMs would get a tree of their own from the tree
# builder, clocked well ahead of the registers. Each SRAM clock pin is
# therefore driven by a buffer of its own, placed in the channel beside the
# pin, before the tree is built, and the tree balances that buffer with the
# register clock pins. Each SRAM's clock gate drives that buffer and never
# the pin itself: the smallest gate cell alone on the 25 fF pin gives a
# rising edge of about 357 ps at SS, beyond the library's 320 ps limit.
#
# An SRAM clocked with the registers needs hold buffers on most of its 266
# inputs at FF. In a trial that way the repair at global routing added
# about 1,700 hold buffers and then missed setup at SS by 42 ps. Each SRAM
# buffer is therefore built behind spacer buffers of the same cell, which
# are taken out again once the tree stands. The SRAM then leads the
# registers by the spacers' delay, and the tree net that fed the first
# spacer keeps the same load at the same place.
set macros {}
set spacers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[clock_source $iterm] ne "clk"} {
    error "macro [$inst getName] is not clocked from clk"
  }
  lappend macros $inst
  set pin_box [$iterm getBBox]
  set outline [$inst getBBox]
  if {abs([$pin_box xCenter] - [$outline xMin]) < abs([$pin_box xCenter] - [$outline xMax])} {
    set x [expr {double([$outline xMin]) / $dbu - $macro_halo - 1.0}]
  } else {
    set x [expr {double([$outline xMax]) / $dbu + $macro_halo + 1.0}]
  }
  set location [list $x [expr {double([$pin_box yCenter]) / $dbu}]]
  set load [get_pins [$inst getName]/clk]
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $load -location $location \
    -buffer_name macro_clock -net_name macro_clock]
  for {set index 0} {$index < $macro_clock_spacers} {incr index} {
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_name $buffer]/A] \
      -location $location -buffer_name macro_clock_spacer -net_name macro_clock_spacer]
    lappend spacers [get_name $buffer]
  }
}
puts "[llength $macros] SRAM clock buffers, [llength $spacers] spacers"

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
clock_tree_synthesis -no_gate_clones -apply_ndr none -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Spacers out, each SRAM buffer on the net that fed its chain
foreach name $spacers {
  set spacer [$block findInst $name]
  set input  [[$spacer findITerm A] getNet]
  set output [[$spacer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $spacer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $spacer
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree stood, so half of
# their hops join flops of different leaves, and the skew between leaves
# then needs hold buffers on those hops at FF. Within each chain the flops
# are taken leaf by leaf, in the order in which the chain first reached
# each leaf, and in chain order within a leaf. The two ends of a chain, the
# two stages of a synchronizer and the two spare flops of an island stay as
# they are.
proc clock_leaf {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc flop_distance {first second} {
  lassign [[$::block findInst $first] getLocation] x1 y1
  lassign [[$::block findInst $second] getLocation] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [$::block getDbUnitsPerMicron]}]
}

proc chain_figures {names} {
  set crossings 0
  set length 0.0
  foreach first [lrange $names 0 end-1] second [lrange $names 1 end] {
    if {[clock_leaf $first] ne [clock_leaf $second]} {
      incr crossings
    }
    set length [expr {$length + [flop_distance $first $second]}]
  }
  return [list $crossings $length]
}

# A buffer or inverter left with no load once a scan input moves goes, with
# any that fed only it.
proc remove_unloaded_repeater {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    return
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    remove_unloaded_repeater $input_net
  }
}

proc scan_source_net {name} {
  set iterm [[$::block findInst $name] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_scan_out"]
    $iterm connect $net
  }
  return $net
}

set total_before {0 0.0}
set total_after  {0 0.0}
set released {}
dict for {chain names} $chains {
  set units {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {[regexp $sync_first_pattern $name]
        || ([regexp $spare_pattern $name -> island kind spare_index] && $kind eq "flop" && $spare_index eq "0")} {
      lappend units [lrange $names $index [expr {$index + 1}]]
      incr index
    } else {
      lappend units [list $name]
    }
  }

  set leaf_order {}
  set by_leaf [dict create]
  foreach unit [lrange $units 1 end-1] {
    set leaf [clock_leaf [lindex $unit 0]]
    if {![dict exists $by_leaf $leaf]} {
      lappend leaf_order $leaf
    }
    dict lappend by_leaf $leaf $unit
  }
  set ordered [list [lindex $units 0]]
  foreach leaf $leaf_order {
    lappend ordered {*}[dict get $by_leaf $leaf]
  }
  lappend ordered [lindex $units end]
  set new_names [concat {*}$ordered]
  if {[llength $new_names] != [llength $names] || [lsort $new_names] ne [lsort $names]} {
    error "chain $chain lost or gained flops in the leaf order"
  }

  set before [chain_figures $names]
  set after  [chain_figures $new_names]
  puts [format "chain %2d: %4d flops, leaf crossings %4d -> %4d, scan wire %.0f -> %.0f um" \
    $chain [llength $names] {*}[lrange $before 0 0] {*}[lrange $after 0 0] [lindex $before 1] [lindex $after 1]]
  set total_before [list [expr {[lindex $total_before 0] + [lindex $before 0]}] [expr {[lindex $total_before 1] + [lindex $before 1]}]]
  set total_after  [list [expr {[lindex $total_after 0] + [lindex $after 0]}] [expr {[lindex $total_after 1] + [lindex $after 1]}]]

  foreach previous [lrange $new_names 0 end-1] name [lrange $new_names 1 end] {
    set scan_input [[$block findInst $name] findITerm SI]
    set source [scan_source_net $previous]
    set old_net [$scan_input getNet]
    if {$old_net eq $source} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $source
    if {$old_net ne "NULL"} {
      lappend released [$old_net getName]
    }
  }
  dict set chains $chain $new_names
}
foreach net_name [lsort -unique $released] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    remove_unloaded_repeater $net
  }
}
puts [format "scan order by leaf: leaf crossings %d -> %d, scan wire %.0f -> %.0f um" \
  [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1]]

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# SRAM clock arrivals against the register mean, midway between early and
# late arrival
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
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

# The tree builder balances each SRAM's chain less closely than a register
# leaf, so a few SRAMs come out a spacer's delay or more ahead of the rest.
# Those get a spacer back ahead of their gate, which keeps every SRAM within
# the skew bound of the register tree. A full spacer could put its SRAM
# behind the mean, where the hold repair below would pad the SRAM's inputs
# for a lead that the ECO round then restores, so the spacer is sized on
# the estimate to bring the lead nearest the target without falling under
# the window.
set mean_arrival [register_mean_arrival]
set restored 0
foreach inst $macros {
  set pin  [get_pins [$inst getName]/clk]
  set lead [expr {$mean_arrival - [clock_arrival $pin]}]
  if {$lead > $macro_clock_lead_limit} {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_name $buffer]/A]] -filter "direction == output"]]
    set driver_box [[sta::sta_to_db_inst $driver] getBBox]
    set driver_input A
    if {[string match ICG* [get_property $driver ref_name]]} {
      set driver_input CLK
    }
    set spacer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_name $driver]/$driver_input] \
      -location [list [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMin]) / $dbu}]] \
      -buffer_name macro_clock_spacer -net_name macro_clock_spacer]
    estimate_parasitics -placement
    set best ""
    set best_cost ""
    foreach master $macro_spacer_ladder {
      replace_cell $spacer $master
      set sized_lead [expr {[register_mean_arrival] - [clock_arrival $pin]}]
      set cost [expr {abs($sized_lead - $macro_lead_target)}]
      if {$sized_lead < $macro_lead_low} {
        set cost [expr {$cost + 1000.0}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $master
        set best_cost $cost
        set best_lead $sized_lead
      }
    }
    replace_cell $spacer $best
    incr restored
    puts [format "  %-62s %.1f ps ahead, spacer %s restored, %.1f ps ahead" [$inst getName] $lead $best $best_lead]
  }
}
puts "$restored SRAM clock spacers restored"
estimate_parasitics -placement

set mean_arrival [register_mean_arrival]
foreach inst $macros {
  set lead [expr {$mean_arrival - [clock_arrival [get_pins [$inst getName]/clk]]}]
  if {$lead < 0.0} {
    puts [format "  %-62s %.1f ps behind the mean after the tree" [$inst getName] [expr {-$lead}]]
  }
}

report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Hold in both modes at both corners
# ----------------------------------------------------------------------------

# Hold is repaired in the functional and the shift mode at SS and FF, as
# sign-off times it, since the binding hold is at FF. The shift constraints
# add the paths of the reset bypass and the scan ports. The SRAM inputs
# carry a further margin for the lead that the ECO round may take from
# them. The mean arrivals above are read before the scenes are defined,
# because the timer mixes corners in a pin's arrival once there are several.
foreach library [setting PTC_FAST_LIBRARIES ""] {
  read_liberty $library
}
proc read_constraints {} {
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {[dict get $::sram_hold_uncertainty $mode] + $::sram_hold_margin_cts}] \
      [get_pins *u_sram.u_macro/clk]
  }
  set_mode func
}
read_constraints
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [liberty_files $timing_corner]
  define_scene ${mode}_fast -mode $mode -liberty [concat [setting PTC_FAST_LIBRARIES ""] $macro_libs]
}
estimate_parasitics -placement
report_worst_slack -min

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_cts
set_dont_use $hold_cells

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

set register_arrivals {}
set macro_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_arrivals [clock_arrival $pin]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clk registers: mean arrival %.1f ps, %.1f to %.1f ps" $mean_arrival \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
foreach pin $macro_pins {
  puts [format "  %-62s %+6.1f ps from the mean" [get_full_name $pin] [expr {[clock_arrival $pin] - $mean_arrival}]]
}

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
