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
# Those get their spacer back, which keeps every SRAM within the skew bound
# of the register tree. Where the SRAM buffer hangs on its clock gate, the
# spacer goes ahead of the gate's clock pin, so that the gate keeps to
# driving the one buffer.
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
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_name $driver]/$driver_input] \
      -location [list [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMin]) / $dbu}]] \
      -buffer_name macro_clock_spacer -net_name macro_clock_spacer
    incr restored
    puts [format "  %-62s %.1f ps ahead, spacer restored" [$inst getName] $lead]
  }
}
puts "$restored SRAM clock spacers restored"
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
