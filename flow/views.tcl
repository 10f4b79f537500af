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

# Derates of the model constraints, as {early late}. The port arcs run
# through cells and nets alike, so their derates must be equal; a derate
# that names objects (the SRAMs' larger one) does not reach a port arc.
proc model_derates {sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_timing_derate\s} $line]} {
      continue
    }
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} \
          $line -> side factor kind]} {
      if {[regexp {\[get_lib_cells } $line]} {
        continue
      }
      error "$sdc_file: derate line not understood: $line"
    }
    dict set found $side $kind $factor
  }
  set derates {}
  foreach side {early late} {
    if {![dict exists $found $side cell_delay] || ![dict exists $found $side net_delay]} {
      error "$sdc_file: no $side derate on both cells and nets"
    }
    set cell [dict get $found $side cell_delay]
    set net  [dict get $found $side net_delay]
    if {$cell != $net} {
      error "$sdc_file: $side derates of cells ($cell) and nets ($net) differ"
    }
    lappend derates $cell
  }
  return $derates
}

# Every number of the values() attributes in a piece of Liberty multiplied
# by a factor
proc scale_values {text factor} {
  set out ""
  set at 0
  foreach range [regexp -all -indices -inline {values\s*\([^)]*\)} $text] {
    lassign $range from to
    set body [string range $text $from $to]
    set scaled ""
    set inner 0
    foreach number [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $body] {
      lassign $number number_from number_to
      append scaled [string range $body $inner $number_from-1] \
        [scale_number [string range $body $number_from $number_to] $factor]
      set inner [expr {$number_to + 1}]
    }
    append scaled [string range $body $inner end]
    append out [string range $text $at $from-1] $scaled
    set at [expr {$to + 1}]
  }
  append out [string range $text $at end]
  return $out
}

proc scale_number {number factor} {
  set value [expr {$number * $factor}]
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# The model writer derates the setup and hold checks of the ports, but not
# the delay arcs (clock-to-output, the reset arcs to the ready outputs) nor
# the insertion delay of the clock tree path arcs, which it writes as the
# underated delays of the layout. Flat timing with the block's constraints
# derates every cell and net delay on these paths by the same factor, and
# output slews are not derated, so the derate is applied here to the delay
# tables alone: the late factor to the late groups and to
# max_clock_tree_path, the early factor to the early groups, which the
# writer marks with an sdf_cond, and to min_clock_tree_path. A delay arc
# without its early twin stops the build, since one table cannot hold both.
proc derate_model {file_name early late} {
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  if {[string first "Early times stand in the groups with an sdf_cond." $text] < 0} {
    error "$file_name: the writer no longer marks its early groups with an sdf_cond"
  }
  set delay_types {combinational combinational_rise combinational_fall rising_edge falling_edge
                   three_state_enable three_state_disable preset clear}
  set check_types {setup_rising setup_falling hold_rising hold_falling recovery_rising
                   recovery_falling removal_rising removal_falling minimum_period min_pulse_width
                   skew_rising skew_falling non_seq_setup_rising non_seq_hold_rising}
  set out ""
  set at 0
  set counts [dict create early 0 late 0 check 0]
  set pairs [dict create]
  set pin ""
  foreach {range} [regexp -all -indices -inline {(?:pin\("?[^")]*"?\)\s*\{)|(?:timing\s*\(\s*\)\s*\{)} $text] {
    lassign $range from to
    set head [string range $text $from $to]
    if {[string match pin* $head]} {
      regexp {pin\("?([^")]*)"?\)} $head -> pin
      continue
    }
    # The group ends at its matching brace.
    set depth 0
    for {set end $to} {$end < [string length $text]} {incr end} {
      set char [string index $text $end]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set group [string range $text $from $end]
    set type combinational
    set related ""
    regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type
    regexp {related_pin\s*:\s*"?([^";]*)"?\s*;} $group -> related
    set early_group [regexp {sdf_cond\s*:} $group]
    if {$type in $check_types} {
      dict incr counts check
      continue
    } elseif {$type eq "max_clock_tree_path"} {
      set side late
    } elseif {$type eq "min_clock_tree_path"} {
      set side early
    } elseif {$type in $delay_types} {
      set side [expr {$early_group ? "early" : "late"}]
      dict lappend pairs [list $pin $related $type] $side
    } else {
      error "$file_name: timing group of unknown type $type on pin $pin"
    }
    set factor [expr {$side eq "early" ? $early : $late}]
    set scaled ""
    set inner 0
    foreach {table} [regexp -all -indices -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*\}} $group] {
      lassign $table table_from table_to
      append scaled [string range $group $inner $table_from-1] \
        [scale_values [string range $group $table_from $table_to] $factor]
      set inner [expr {$table_to + 1}]
    }
    if {$inner == 0} {
      error "$file_name: $type group of pin $pin has no delay table"
    }
    append scaled [string range $group $inner end]
    append out [string range $text $at $from-1] $scaled
    set at [expr {$end + 1}]
    dict incr counts $side
  }
  append out [string range $text $at end]
  dict for {arc sides} $pairs {
    if {[lsort $sides] ne {early late}} {
      error "$file_name: arc [join $arc { }] has groups '$sides', not one early and one late"
    }
  }
  set handle [open $file_name w]
  puts -nonewline $handle $out
  close $handle
  puts "derated [dict get $counts late] late and [dict get $counts early] early groups by $late and $early,\
    left [dict get $counts check] check groups"
}

if {$step eq "model"} {
  set model_sdc  [setting PTC_VIEW_SDC ""]
  set model_mode [setting PTC_VIEW_MODE ""]
  if {$model_sdc eq ""} {
    error "PTC_VIEW_SDC must be given"
  }
  if {$model_mode ni {func shift}} {
    error "PTC_VIEW_MODE is '$model_mode', not func or shift"
  }
  lassign [model_derates $model_sdc] early late

  # Timer settings that the tools keep apart, so that the models are timed
  # as the sign-off timer times the block
  set timing_hook [setting PTC_VIEW_TIMING_HOOK ""]
  if {$timing_hook ne ""} {
    source $timing_hook
  }
  read_sdc  $model_sdc
  read_spef $spef_file

  # The models of func mode keep the names of release 1.0.
  set corner_tag [string tolower $corner]
  set model_name [expr {$model_mode eq "func" ? "${design_name}_$corner_tag" \
                                              : "${design_name}_${model_mode}_$corner_tag"}]
  set model_file $views_dir/$model_name.lib
  write_timing_model -library_name $model_name -cell_name $design_name $model_file
  derate_model $model_file $early $late
  restamp $model_file "/* [file tail $model_file]: timing model of $design_name in $model_mode mode at $corner,\
    written by flow/views.tcl from the final layout. Its delay arcs and clock tree path arcs\
    carry the block's derates ($late late, $early early), as its checks do. */"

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
