# ============================================================================
# clone.tcl   Copies of registers with more than 24 loads
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage place
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Loads are counted through buffers and inverters, as the fanout check
# counts them. A load is {object x y inverted}, and the buffers and
# inverters on the way are gathered in ::tree_cells.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]]
}

# A buffer that drives a scan output port and nothing else counts as one
# load, and it is kept.
proc drives_scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc gather_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend loads [list $bterm $x $y $inverted]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst] || [drives_scan_output $inst]} {
      set box [$inst getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter] $inverted]
      continue
    }
    lappend ::tree_cells $inst
    set flip [expr {[string match *INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[gather_loads [$output getNet] $flip]
      }
    }
  }
  return $loads
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_slack {inst} {
  set pin [get_pins -quiet [$inst getName]/[[[register_output $inst] getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Scan inputs of scan flops, scan output ports and their buffers carry the
# chains, which the copies must not take over.
proc is_scan_path_load {object} {
  if {[string match *dbBTerm* $object]} {
    return [string match "$::scan_out_port\\\[*" [$object getName]]
  }
  set inst [$object getInst]
  if {[is_scan_flop $inst] && [[$object getMTerm] getName] eq "SI"} {
    return 1
  }
  return [expr {[is_repeater $inst] && [drives_scan_output $inst]}]
}

# ----------------------------------------------------------------------------
# Registers to clone
# ----------------------------------------------------------------------------

# Registers over the limit as {rank order name loads slack}, the named
# groups first and the worst slack first within a group, and those that are
# never cloned as {name loads}
proc heavy_registers {} {
  global block most_register_loads clone_first never_cloned
  set heavy {}
  set left  {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [register_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    set ::tree_cells {}
    set count [llength [gather_loads [$output getNet] 0]]
    if {$count <= $most_register_loads} {
      continue
    }
    set name [$inst getName]
    set rank [llength $clone_first]
    foreach pattern $never_cloned {
      if {[regexp $pattern $name]} {
        set rank -1
      }
    }
    if {$rank < 0} {
      lappend left [list $name $count]
      continue
    }
    for {set index 0} {$index < [llength $clone_first]} {incr index} {
      if {[regexp [lindex $clone_first $index] $name]} {
        set rank $index
        break
      }
    }
    set slack [output_slack $inst]
    lappend heavy [list $rank [expr {$slack eq "" ? 1e9 : $slack}] $name $count $slack]
  }
  return [list [lsort -integer -index 0 [lsort -real -index 1 $heavy]] $left]
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Loads are cut by location into groups of equal count, across the wider
# spread each time.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set first  [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $loads]) * $first / $count))}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {int($x / [llength $loads])}] [expr {int($y / [llength $loads])}]]
}

proc connect_load {load net} {
  set object [lindex $load 0]
  $object disconnect
  $object connect $net
}

# Inverted loads of a group hang on an inverter of their own behind the copy.
proc drive_group {net loads name} {
  set inverted {}
  foreach load $loads {
    if {[lindex $load 3]} {
      lappend inverted $load
    } else {
      connect_load $load $net
    }
  }
  if {[llength $inverted] == 0} {
    return
  }
  set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "${name}_inverter"]
  lassign [centre $inverted] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $net
  set inverted_net [odb::dbNet_create $::block "${name}_inverted"]
  [$inverter findITerm Y] connect $inverted_net
  foreach load $inverted {
    connect_load $load $inverted_net
  }
}

# The buffers and inverters of the register's net go, the register keeps the
# group nearest to it and every scan path load, and each other group gets a
# copy at its centre. Each copy is returned as {register copy}.
proc clone_register {name} {
  global block most_register_loads
  set inst   [$block findInst $name]
  set output [register_output $inst]
  set net    [$output getNet]

  set ::tree_cells {}
  set loads {}
  set scan_loads {}
  foreach load [gather_loads $net 0] {
    if {[is_scan_path_load [lindex $load 0]]} {
      lappend scan_loads $load
    } else {
      lappend loads $load
    }
  }

  set group_limit  [expr {$most_register_loads - max(1, [llength $scan_loads])}]
  set groups_count [expr {int(ceil(double([llength $loads]) / $group_limit))}]
  while {1} {
    set groups [split_loads $loads $groups_count]
    if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] <= $group_limit} {
      break
    }
    incr groups_count
  }

  foreach cell [lsort -unique $::tree_cells] {
    set cell_nets {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend cell_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach cell_net $cell_nets {
      if {[llength [$cell_net getITerms]] + [llength [$cell_net getBTerms]] == 0} {
        odb::dbNet_destroy $cell_net
      }
    }
  }

  set box [$inst getBBox]
  set nearest 0
  set best -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centre [lindex $groups $index]] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  set made {}
  set copy_index 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == $nearest} {
      drive_group $net [concat $group $scan_loads] $name
      continue
    }
    incr copy_index
    set copy_name "${name}_clone$copy_index"
    while {[$block findInst $copy_name] ne "NULL"} {
      incr copy_index
      set copy_name "${name}_clone$copy_index"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "SI" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    lassign [centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${copy_name}_out"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    drive_group $copy_net $group $copy_name
    lappend made [list $name $copy_name]
  }
  return $made
}

# A copy adds loads to the driver of its data input, so registers are
# cloned in rounds until none is over the limit.
set copies {}
set slack_before [dict create]
set loads_before [dict create]
set cloned 0
for {set round 1} {1} {incr round} {
  lassign [heavy_registers] heavy left
  if {[llength $heavy] == 0} {
    break
  }
  if {$round > 3} {
    error "[llength $heavy] registers are still over the limit after three rounds"
  }
  puts "round $round: [llength $heavy] registers to clone, [llength $left] left to the RTL"
  foreach entry $heavy {
    lassign $entry rank order name count slack
    dict set slack_before $name $slack
    dict set loads_before $name $count
    set made [clone_register $name]
    lappend copies {*}$made
    incr cloned
    puts [format "  %-60s %5d loads, %2d copies" $name $count [llength $made]]
  }
}
foreach entry $left {
  puts [format "  left %-60s %5d loads" {*}$entry]
}

# ----------------------------------------------------------------------------
# Copies in the scan chains
# ----------------------------------------------------------------------------

# A copy is stitched in behind the nearest chain element of its clock, but
# never between the two stages of a synchronizer or the two spare flops of
# an island, nor at a chain's end. Only
# chains below the even share of their clock take copies, so that the
# chains stay balanced.
set elements {}
set clock_length [dict create]
set clock_chains [dict create]
dict for {chain names} $chains {
  set clock [dict get $chain_clocks $chain]
  dict incr clock_length $clock [llength $names]
  dict incr clock_chains $clock
  foreach name [lrange $names 0 end-1] {
    if {[regexp $sync_first_pattern $name]
        || [regexp $spare_pattern $name -> island kind index] && $kind eq "flop" && $index eq "0"} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    lappend elements [list $name $x $y $chain]
  }
}
foreach entry $copies {
  set clock [clock_source [[$block findInst [lindex $entry 1]] findITerm CLK]]
  dict incr clock_length $clock
}

foreach entry $copies {
  lassign $entry name copy_name
  set copy  [$block findInst $copy_name]
  set clock [clock_source [$copy findITerm CLK]]
  set share [expr {int(ceil(double([dict get $clock_length $clock]) / [dict get $clock_chains $clock]))}]
  lassign [$copy getLocation] x y
  set best -1
  foreach element $elements {
    lassign $element element_name element_x element_y element_chain
    if {[dict get $chain_clocks $element_chain] ne $clock
        || [llength [dict get $chains $element_chain]] >= $share} {
      continue
    }
    set distance [expr {abs($element_x - $x) + abs($element_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set after $element_name
      set after_chain $element_chain
    }
  }

  set names    [dict get $chains $after_chain]
  set position [lsearch -exact $names $after]
  set next_inst [$block findInst [lindex $names $position+1]]
  set scan_input [$next_inst findITerm SI]
  set old_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[register_output $copy] getNet]
  [$copy findITerm SI] connect $old_net
  dict set chains $after_chain [linsert $names $position+1 $copy_name]
  lappend elements [list $copy_name $x $y $after_chain]
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Each copy takes its register's scan enable, which left one net of the
# enable tree with 84 pins, so the design repair bounds the fanout as
# placement does.
set scan_enable [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement
unset_case_analysis $scan_enable
set_max_fanout 64 [current_design]
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_tns

puts "chain  clock  length"
dict for {chain names} $chains {
  puts [format "%5d  %-5s  %6d" $chain [dict get $chain_clocks $chain] [llength $names]]
}

proc slack_text {value} {
  if {$value eq ""} {
    return "untimed"
  }
  return [format "%.1f" $value]
}

proc load_count {name} {
  set ::tree_cells {}
  return [llength [gather_loads [[register_output [$::block findInst $name]] getNet] 0]]
}

set rows {}
foreach entry $copies {
  lassign $entry name copy_name
  lappend rows [list [string map {\\ ""} $name] [string map {\\ ""} $copy_name] [dict get $loads_before $name] \
    [load_count $copy_name] [slack_text [dict get $slack_before $name]] \
    [slack_text [output_slack [$block findInst $name]]] \
    [slack_text [output_slack [$block findInst $copy_name]]]]
}
set header {Register Copy {Loads before} {Loads of copy} {Slack before} {Register after} {Copy after}}
set widths {}
foreach column $header index {0 1 2 3 4 5 6} {
  set width [string length $column]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $index]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set record [file join $build_dir clone clones.rst]
file mkdir [file dirname $record]
set file_handle [open $record w]
puts $file_handle ".. Written by flow/clone.tcl at the clone stage of the layout flow."
puts $file_handle ""
puts $file_handle "======================"
puts $file_handle "Register Copies of ptc"
puts $file_handle "======================"
puts $file_handle ""
puts $file_handle "1 Copies"
puts $file_handle "========"
puts $file_handle ""
puts $file_handle [join [list \
  "Registers of the ptc block that drive more than $most_register_loads loads, counted" \
  "through buffers and inverters, are copied after placement. The loads are split" \
  "by location, and each copy takes the same data input, clock and scan enable as" \
  "its register. Slack is the worst setup slack in ps at the output of the" \
  "register before it is copied, and at the outputs of the register and the copy" \
  "after the repair that follows, at the slow corner with placement estimates of" \
  "the wires and ideal clocks. The loads of a copy include the scan input that it" \
  "drives. [llength $copies] copies of $cloned registers are listed below."] "\n"]
puts $file_handle ""
puts $file_handle $rule
puts $file_handle [join [lmap column $header width $widths {format "%-*s" $width $column}] "  "]
puts $file_handle $rule
foreach row $rows {
  puts $file_handle [string trimright [join [lmap value $row width $widths {format "%-*s" $width $value}] "  "]]
}
puts $file_handle $rule
if {[llength $left] > 0} {
  puts $file_handle ""
  puts $file_handle "2 Registers Not Copied"
  puts $file_handle "======================"
  puts $file_handle ""
  puts $file_handle [join [list \
    "Reset synchronizer stages and the registers of the reset trees are never" \
    "copied, because the reset trees are held to the load limit in the RTL. The" \
    "registers below are over the limit and are left as they are."] "\n"]
  puts $file_handle ""
  set width [tcl::mathfunc::max 8 {*}[lmap entry $left {string length [string map {\\ ""} [lindex $entry 0]]}]]
  puts $file_handle "[string repeat = $width]  ====="
  puts $file_handle "[format "%-*s" $width Register]  Loads"
  puts $file_handle "[string repeat = $width]  ====="
  foreach entry $left {
    puts $file_handle "[format "%-*s" $width [string map {\\ ""} [lindex $entry 0]]]  [lindex $entry 1]"
  }
  puts $file_handle "[string repeat = $width]  ====="
}
close $file_handle
puts "clone record in $record"

save_stage clone
