# ============================================================================
# clock_skew.tcl   Insertion delay and skew of the clock trees
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set check_stage [setting PTC_CHECK_STAGE cts]
set corner      [setting PTC_SKEW_CORNER SS]

# Three small buffers put ahead of the port register branch
proc damage_clock_skew {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_clock* [$inst getName]]} {
      set pin [get_pins [$inst getName]/A]
    }
  }
  for {set index 0} {$index < 3} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name damage_clock -net_name damage_clock
  }
  estimate_parasitics -placement
}

# Four small buffers put ahead of one SRAM clock buffer. The new nets get
# no wires, so the damage holds on extracted parasitics too.
proc damage_sram_clock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock* [$inst getName]]} {
      set pin [get_pins [$inst getName]/A]
      break
    }
  }
  if {![info exists pin]} {
    error "no SRAM clock buffer to damage"
  }
  for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name damage_clock -net_name damage_clock
  }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# A routed stage is extracted here, unless sign-off's parasitics are given
# (a folder with SS.spef and FF.spef). Earlier stages are timed on
# placement estimates, as the clock tree stage times them.
set parasitics_dir [setting PTC_SKEW_PARASITICS ""]
set routed [expr {$check_stage in {route eco final}}]

if {$corner ni {SS FF}} {
  error "PTC_SKEW_CORNER must be SS or FF, not $corner"
}

set block [open_layout {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  if {$corner eq "FF"} {
    set fast_libraries [setting PTC_FAST_LIBRARIES ""]
    if {$fast_libraries eq ""} {
      error "PTC_FAST_LIBRARIES names no libraries"
    }
    foreach library $fast_libraries {
      read_liberty $library
    }
    define_scene fast -liberty [concat $fast_libraries $macro_libs]
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  if {$parasitics_dir ne ""} {
    set spef_file [file join $parasitics_dir $corner.spef]
    if {![file exists $spef_file]} {
      error "no parasitics $spef_file"
    }
    read_spef $spef_file
  } elseif {$routed} {
    file mkdir $build_dir/checks
    set spef_file $build_dir/checks/clock_skew_$check_stage.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
  } else {
    estimate_parasitics -placement
  }
  read_sdc $sdc_file
}]

puts "clock skew of stage $check_stage at $corner"

# Port registers sit within this much of the mean register arrival.
set port_skew_limit 30.0

# Every register and SRAM clock pin of clk lies within this share of the
# period of each other, at SS and at FF. PTC_CLOCK_SKEW_BOUND gives another
# bound in ps.
set clock_skew_share 0.05
set judged_period    [get_property [get_clocks clk] period]
set clock_skew_bound [setting PTC_CLOCK_SKEW_BOUND [expr {$clock_skew_share * $judged_period}]]
puts [format "clk tree skew bound %.2f ps at a clk period of %g ps" $clock_skew_bound $judged_period]

# A clock port that drives more register and macro clock pins than this
# has no tree.
set most_port_sinks 16

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of a rising clock edge at a pin is taken midway between its
# early and late arrival, as the port budgets take it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set port_cells [dict create]
foreach cell [port_registers] {
  dict set port_cells [get_full_name $cell] 1
}

puts [format "%-6s  %-10s  %6s  %8s  %8s  %8s  %8s" clock sinks count min mean max skew]
foreach clock {clk pclk} {
  set sinks 0
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[$iterm isInputSignal] && ([is_scan_flop [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock])} {
      incr sinks
    }
  }
  if {$sinks > $most_port_sinks || ![get_property [get_clocks $clock] is_propagated]} {
    fault "$clock has no clock tree: its port drives $sinks register and macro clock pins"
    continue
  }
  set arrivals [dict create registers {} macros {} ports {}]
  set pin_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      fault "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend pin_arrivals [list [get_full_name $pin] $time]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict lappend arrivals macros $time
      lappend macro_pins [list [get_full_name $pin] $time]
    } else {
      dict lappend arrivals registers $time
      if {[dict exists $port_cells [get_full_name $cell]]} {
        dict lappend arrivals ports $time
      }
    }
  }
  if {[llength [dict get $arrivals registers]] == 0} {
    fault "$clock reaches no register"
    continue
  }
  dict set arrivals all [concat [dict get $arrivals registers] [dict get $arrivals macros]]

  foreach kind {registers macros all ports} {
    set values [dict get $arrivals $kind]
    if {[llength $values] == 0} {
      continue
    }
    lassign [summary $values] low mean high
    puts [format "%-6s  %-10s  %6d  %8.1f  %8.1f  %8.1f  %8.1f" $clock $kind [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }

  lassign [summary [dict get $arrivals registers]] low mean high
  if {[info exists macro_pins]} {
    puts "$clock arrival at each macro, and its offset from the mean register arrival"
    foreach entry $macro_pins {
      lassign $entry name time
      puts [format "  %-58s %8.1f  %+6.1f" $name $time [expr {$time - $mean}]]
      # The SRAMs' input hold margins count on the pin's lead.
      if {$time >= $mean} {
        fault [format "%s trails the mean register arrival by %.1f ps at %s" $name [expr {$time - $mean}] $corner]
      }
    }
    unset macro_pins
  }

  # Port registers against the mean of all registers
  set values [dict get $arrivals ports]
  if {$clock eq "clk" && [llength $values] > 0} {
    lassign [summary $values] port_low port_mean port_high
    set offset [expr {max($port_high - $mean, $mean - $port_low)}]
    puts [format "port registers lie within %.1f ps of the mean register arrival (limit %.1f ps)" \
      $offset $port_skew_limit]
    if {$offset > $port_skew_limit} {
      fault [format "port registers lie up to %.1f ps from the mean arrival" $offset]
    }
  }

  # Whole tree of clk, registers and SRAM clock pins together
  if {$clock eq "clk"} {
    set ordered [lsort -real -index 1 $pin_arrivals]
    lassign [lindex $ordered 0] first_pin first_time
    lassign [lindex $ordered end] last_pin last_time
    set spread [expr {$last_time - $first_time}]
    puts [format "clk tree skew %.1f ps (bound %.2f ps), from %s at %.1f ps to %s at %.1f ps" \
      $spread $clock_skew_bound $first_pin $first_time $last_pin $last_time]
    if {$spread > $clock_skew_bound} {
      fault [format "clk tree skew %.1f ps at %s is over the bound of %.2f ps" $spread $corner $clock_skew_bound]
    }
  }
}

verdict clock_skew
