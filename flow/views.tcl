# ============================================================================
# views.tcl   Hand-off views of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step      [setting PTC_VIEW_STEP ""]
set corner    [setting PTC_VIEW_CORNER ""]
set libraries [setting PTC_VIEW_LIBRARIES ""]
set spef_file [setting PTC_VIEW_SPEF ""]
set views_dir [file normalize [setting PTC_VIEWS $build_dir/views]]

if {$step ni {layout model}} {
  error "PTC_VIEW_STEP is '$step', not layout or model"
}
if {$corner ni {SS FF}} {
  error "PTC_VIEW_CORNER is '$corner', not SS or FF"
}
if {$libraries eq "" || $spef_file eq ""} {
  error "PTC_VIEW_LIBRARIES and PTC_VIEW_SPEF must both be given"
}
file mkdir $views_dir

# The writer's own stamp on the first line gives way to a header that
# names this script, so that the view reads the same from any tool version.
proc restamp {file_name header} {
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  set first [string first \n $text]
  set line  [string range $text 0 $first-1]
  if {[string match #* $line] || [regexp {^/\*.*\*/$} $line]} {
    set text [string range $text $first+1 end]
  }
  set handle [open $file_name w]
  puts -nonewline $handle "$header\n$text"
  close $handle
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read. With a second corner loaded, the
# model of the fast corner takes the slow clock-to-output delays.
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final/$design_name.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$step eq "model"} {
  set model_sdc [setting PTC_VIEW_SDC ""]
  if {$model_sdc eq ""} {
    error "PTC_VIEW_SDC must be given"
  }
  read_sdc  $model_sdc
  read_spef $spef_file

  set corner_tag [string tolower $corner]
  set model_file $views_dir/${design_name}_$corner_tag.lib
  write_timing_model -library_name ${design_name}_$corner_tag -cell_name $design_name $model_file
  restamp $model_file "/* [file tail $model_file]: timing model of $design_name in func mode at $corner,\
    written by flow/views.tcl from the final layout */"

  report_clock_latency
  report_checks -path_delay min_max -to [all_outputs] -format end -group_path_count 3
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
# The extraction stops on an open or short, which a quick extraction for the
# timer alone would only warn about.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
restamp $views_dir/$design_name.lef \
  "# $design_name.lef: abstract of the final layout, written by flow/views.tcl"

# Fill, decap and tap cells have no timing view, so they are left out of the
# netlist, which would otherwise not link in a timer.
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical_only && [get_lib_cells -quiet $master] eq ""} {
    lappend physical_only $master
  }
}
puts "left out of the netlist: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views_dir/$design_name.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Pins are listed by edge, west to east on the north and south edges and
# north to south on the west and east edges, as the pin order file gives
# them.
set die     [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set placed  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {[$box xCenter] / $microns}]
  set y     [expr {[$box yCenter] / $microns}]
  if {[$box yMax] == [$die yMax]} {
    lappend placed [list 0 $x [$bterm getName] north $layer $x $y]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend placed [list 1 [expr {-$y}] [$bterm getName] west $layer $x $y]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend placed [list 2 $x [$bterm getName] south $layer $x $y]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend placed [list 3 [expr {-$y}] [$bterm getName] east $layer $x $y]
  } else {
    error "pin [$bterm getName] is not on the die edge"
  }
}

set order_file [open $views_dir/pin_order.txt w]
puts $order_file "# pin_order.txt: signal pins of $design_name in the final layout, written by flow/views.tcl"
puts $order_file "# edge   port                     layer      x (um)      y (um)"
foreach pin [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $placed]]] {
  lassign $pin rank along name edge layer x y
  puts $order_file [format "%-8s %-24s %-5s %11.3f %11.3f" $edge $name $layer $x $y]
}
close $order_file

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next scan inputs and scan output ports on a net, through buffers and
# inverters, as {kind object inverted}
proc next_on_chain {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      lappend found {*}[next_on_chain [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[next_on_chain [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

# Chains are found from the scan input ports of the database, in the order
# of their index.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
if {[llength $scan_inputs] == 0} {
  error "the final layout has no $scan_in_port port"
}

set chain_lines {}
set flop_lines  {}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry chain bterm
  set net      [$bterm getNet]
  set inverted 0
  set clocks   {}
  set count    0
  set scan_out ""
  set seen     [dict create]
  while {$net ne "NULL"} {
    set loads [next_on_chain $net $inverted]
    if {[llength $loads] != 1} {
      error "chain $chain forks or stops after $count flops: [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      error "chain $chain comes back to $name"
    }
    dict set seen $name 1
    lappend flop_lines [format "flop   %5d  %8d  %8d  %s" $chain $count $inverted \
      [string map {\\\[ \[ \\\] \]} $name]]
    set clock [clock_source [$object findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr count
    set output [$object findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      set inverted [expr {!$inverted}]
    }
    set net [$output getNet]
  }
  if {$scan_out eq ""} {
    error "chain $chain reaches no output port"
  }
  lappend chain_lines [format "chain  %5d  %-5s  %-13s  %-13s  %6d  %8d" \
    $chain [join $clocks ,] [$bterm getName] $scan_out $count $inverted]
}

set chain_file [open $views_dir/scan_chains.txt w]
puts $chain_file "# scan_chains.txt: scan chains of $design_name in the final layout, written by flow/views.tcl"
puts $chain_file "# A chain shifts on the rising edge of its clock while scan_mode and scan_en"
puts $chain_file "# are high. Its flops are listed in shift order, position 0 next to the scan"
puts $chain_file "# input. 'inverted' is 1 where a flop holds, or the scan output shows, the"
puts $chain_file "# complement of the bit that entered at the scan input."
puts $chain_file ""
puts $chain_file "#      chain  clock  scan input     scan output     flops  inverted"
puts $chain_file [join $chain_lines \n]
puts $chain_file ""
puts $chain_file "#      chain  position  inverted  flop"
puts $chain_file [join $flop_lines \n]
close $chain_file
