# ============================================================================
# check_spares.tcl   Spare-cell islands, their ties, clocks and reach
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

puts [format "spare distance limit %.2f um: %.0f%% of the %g ps clk period at %.3f ps/um" \
  $spare_distance [expr {100 * $spare_wire_share}] $clock_period $spare_wire_cost]

set block [open_layout]
set dbu   [$block getDbUnitsPerMicron]

# A fault that can repeat over many cells is printed ten times at most.
set repeats [dict create]

proc limited_fault {group message} {
  dict incr ::repeats $group
  if {[dict get $::repeats $group] <= 10} {
    fault $message
  }
}

proc report_repeats {} {
  dict for {group count} $::repeats {
    if {$count > 10} {
      fault "[expr {$count - 10}] more faults of the kind '$group'"
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Port or driving pin behind a net, through buffers, delay cells and
# inverters, as {kind object inversions}. Kind is port, pin or undriven.
proc trace_back {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [lindex [$net getBTerms] 0] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list undriven $net $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list undriven NULL $inversions]
}

# Clock port behind a clock pin. Unlike clock_source, a clock gate on the
# way is reported, since a spare flop must sit on the ungated tree.
proc ungated_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gated by [$inst getName]"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "logic at [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set mix [dict create]
foreach {kind master count} $spare_cells {
  dict set mix $kind [list $master $count]
}
set gate_kinds [lsearch -all -inline -not -regexp [dict keys $mix] {^(flop|tielo|tiehi)$}]

# islands: island -> kind -> index -> instance
set islands [dict create]
set spare_insts {}
set spare_area  0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $spare_pattern $name -> island kind index]} {
    limited_fault naming "$name does not follow the spare naming pattern"
    continue
  }
  if {![dict exists $mix $kind]} {
    limited_fault naming "$name is of no spare kind"
    continue
  }
  lassign [dict get $mix $kind] master count
  if {($count == 1 && $index ne "") || ($count > 1 && ($index eq "" || $index >= $count))} {
    limited_fault naming "$name has an index that does not fit its kind of $count to an island"
    continue
  }
  if {$index eq ""} {
    set index 0
  }
  if {[dict exists $islands $island $kind $index]} {
    limited_fault naming "$name is there twice"
    continue
  }
  # Repair may size a spare flop up, to drive a long scan hop.
  set allowed [expr {$kind eq "flop" ? [regsub {x\d+_} $master {x\d+_}] : $master}]
  if {![regexp "^$allowed\$" [[$inst getMaster] getName]]} {
    limited_fault mix "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    limited_fault placement "$name is not placed"
  }
  dict set islands $island $kind $index $inst
  lappend spare_insts $inst
  set master_object [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master_object getWidth]] * [microns [$master_object getHeight]]}]
}

if {[dict size $islands] == 0} {
  fault "no island: the layout holds no spare cell"
}

dict for {island kinds} $islands {
  set missing {}
  dict for {kind entry} $mix {
    set found [expr {[dict exists $kinds $kind] ? [dict size [dict get $kinds $kind]] : 0}]
    if {$found != [lindex $entry 1]} {
      lappend missing "$kind $found of [lindex $entry 1]"
    }
  }
  if {[llength $missing] > 0} {
    set cells [tcl::mathop::+ {*}[lmap kind [dict keys $kinds] {dict size [dict get $kinds $kind]}]]
    limited_fault mix "island $island holds $cells [expr {$cells == 1 ? "cell" : "cells"}] with a wrong mix: [join $missing {, }]"
  }
}

# Island centres are the centroids of their cells.
set centres [dict create]
dict for {island kinds} $islands {
  set x 0.0
  set y 0.0
  set count 0
  dict for {kind members} $kinds {
    dict for {index inst} $members {
      lassign [cell_centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  dict set centres $island [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc island_cells {island {kinds {}}} {
  set cells {}
  dict for {kind members} [dict get $::islands $island] {
    if {[llength $kinds] == 0 || $kind in $kinds} {
      lappend cells {*}[dict values $members]
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# A metal-only change lists the spares that it rewired beside its database
# (PTC_USED_SPARES names another list). A layout without that list uses
# none. A listed spare is exempt from the
# ties and the open output, and keeps its dont_touch and its chain place.
set used_file [setting PTC_USED_SPARES $build_dir/$check_stage/used_spares.txt]
set used_spares {}
if {[file exists $used_file]} {
  set list_file [open $used_file]
  foreach line [split [string trim [read $list_file]] \n] {
    set name [lindex [split $line] 0]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL" || ![regexp $spare_pattern $name]} {
      fault "used spare $name of $used_file is no spare cell of the layout"
      continue
    }
    lappend used_spares $name
  }
  close $list_file
  puts "[llength $used_spares] spares listed as used in $used_file"
} else {
  puts "no list of used spares at $used_file: every spare is held unused"
}

proc is_used {inst} {
  return [expr {[$inst getName] in $::used_spares}]
}

# A listed spare must be rewired: some input off its island's ties.
foreach name $used_spares {
  set inst [$block findInst $name]
  set rewired 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set rewired 1
    }
  }
  if {!$rewired} {
    fault "$name is listed as used but all its inputs are still tied"
  }
}

# ----------------------------------------------------------------------------
# Ties, open outputs and dont_touch
# ----------------------------------------------------------------------------

dict for {island kinds} $islands {
  set ties {}
  foreach kind {tielo tiehi} {
    if {[dict exists $kinds $kind 0]} {
      lappend ties [dict get $kinds $kind 0]
    }
  }
  set tied_pins {}
  foreach inst [island_cells $island $gate_kinds] {
    if {[is_used $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied_pins $iterm
      }
    }
  }
  foreach inst [island_cells $island flop] {
    if {![is_used $inst]} {
      lappend tied_pins [$inst findITerm D]
    }
  }

  foreach iterm $tied_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      limited_fault ties "[pin_name $iterm] is open"
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getInst] ni $ties} {
      set by [expr {$driver eq "NULL" ? "nothing" : [pin_name $driver]}]
      limited_fault ties "[pin_name $iterm] is on [$net getName], driven by $by, not by a tie of island $island"
    }
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        limited_fault ties "[$tie getName] drives a port"
      }
      foreach load [loads_of $net] {
        if {$load ni $tied_pins} {
          limited_fault ties "[$tie getName] drives [pin_name $load], which is no spare input of island $island"
        }
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && $other ne $iterm} {
          limited_fault ties "[$net getName] of [$tie getName] has a second driver [pin_name $other]"
        }
      }
    }
  }

  foreach inst [island_cells $island $gate_kinds] {
    if {[is_used $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set count [expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}]
      if {$count > 0} {
        limited_fault open "[pin_name $iterm] is not open: [$net getName] has $count [expr {$count == 1 ? "load" : "loads"}]"
      }
    }
  }

  foreach inst [island_cells $island [concat $gate_kinds tielo tiehi]] {
    if {![$inst isDoNotTouch]} {
      limited_fault dont_touch "[$inst getName] is not dont_touch"
    }
  }
  foreach inst [island_cells $island flop] {
    if {[$inst isDoNotTouch]} {
      limited_fault dont_touch "[$inst getName] is dont_touch, which a spare flop must not be"
    }
  }
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

if {![info exists chains]} {
  fault "stage $check_stage has no chain order beside its database"
  set chains [dict create]
}
set chain_place [dict create]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    dict set chain_place $name [list $chain $position [llength $names]]
    incr position
  }
}

set island_clock [dict create]
set flops_by_clock [dict create]
dict for {island kinds} $islands {
  if {![dict exists $kinds flop 0] || ![dict exists $kinds flop 1]} {
    continue
  }
  set first  [dict get $kinds flop 0]
  set second [dict get $kinds flop 1]

  set clocks {}
  foreach flop [list $first $second] {
    set name   [$flop getName]
    set source [ungated_source [$flop findITerm CLK]]
    if {$source ni {clk pclk}} {
      limited_fault clock "$name is clocked from $source, not from the ungated tree of clk or pclk"
    }
    lappend clocks $source
    dict incr flops_by_clock $source

    lassign [trace_back [[$flop findITerm SE] getNet]] kind object inversions
    if {$kind ne "port" || [$object getName] ne $scan_enable_port || $inversions % 2 != 0} {
      limited_fault enable "the scan enable of $name does not come from $scan_enable_port"
    }

    if {![dict exists $chain_place $name]} {
      limited_fault chain "$name is on no chain"
      continue
    }
    lassign [dict get $chain_place $name] chain position length
    set chain_clock [expr {[dict exists $chain_clocks $chain] ? [dict get $chain_clocks $chain] : "none"}]
    if {$chain_clock ne $source} {
      limited_fault chain "$name, clocked from $source, is on chain $chain of $chain_clock"
    }
    if {$position == 0 || $position == $length - 1} {
      limited_fault chain "$name is at position $position of chain $chain, an end of the chain"
    }
  }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    limited_fault clock "the flops of island $island are clocked from [join $clocks { and }]"
  } else {
    dict set island_clock $island [lindex $clocks 0]
  }

  # Order and netlist agree that the second flop shifts from the first.
  set first_name  [$first getName]
  set second_name [$second getName]
  if {[dict exists $chain_place $first_name] && [dict exists $chain_place $second_name]} {
    lassign [dict get $chain_place $first_name] first_chain first_position
    lassign [dict get $chain_place $second_name] second_chain second_position
    if {$first_chain != $second_chain || $second_position != $first_position + 1} {
      limited_fault chain "the chain order does not follow $first_name (chain $first_chain position\
        $first_position) with $second_name (chain $second_chain position $second_position)"
    }
  }
  lassign [trace_back [[$second findITerm SI] getNet]] kind object inversions
  if {$kind ne "pin" || $object ne [$first findITerm QN] || $inversions % 2 != 0} {
    set from [expr {$kind eq "pin" ? [pin_name $object] : $kind}]
    limited_fault chain "the scan input of $second_name comes from $from, not from $first_name/QN"
  }
}

# The pclk islands are those nearest the registers of pclk, by Manhattan
# distance between centroids. Legalization moves the cells, so an island may
# be up to 5 um further than the nearest ones and still count.
set pclk_tolerance 5.0
set pclk_x 0.0
set pclk_y 0.0
set pclk_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [regexp $spare_pattern [$inst getName]]} {
    continue
  }
  if {[clock_source [$inst findITerm CLK]] eq "pclk"} {
    lassign [cell_centre $inst] x y
    set pclk_x [expr {$pclk_x + $x}]
    set pclk_y [expr {$pclk_y + $y}]
    incr pclk_count
  }
}

set pclk_islands [dict keys [dict filter $island_clock value pclk]]
if {[dict size $island_clock] > 0 && [llength $pclk_islands] != $spare_pclk_islands} {
  fault "[llength $pclk_islands] islands have their flops on pclk, expected $spare_pclk_islands"
}
if {[llength $pclk_islands] > 0 && $pclk_count == 0} {
  fault "no register outside the islands is clocked from pclk"
} elseif {[llength $pclk_islands] > 0} {
  set pclk_x [expr {$pclk_x / $pclk_count}]
  set pclk_y [expr {$pclk_y / $pclk_count}]
  set distances {}
  dict for {island centre} $centres {
    lassign $centre x y
    lappend distances [list $island [expr {abs($x - $pclk_x) + abs($y - $pclk_y)}]]
  }
  set distances [lsort -real -index 1 $distances]
  set bound [lindex $distances [expr {min($spare_pclk_islands, [llength $distances]) - 1}] 1]
  foreach entry $distances {
    lassign $entry island distance
    if {$island in $pclk_islands && $distance > $bound + $pclk_tolerance} {
      fault [format "island %s is on pclk %.1f um from the pclk registers, where the nearest %d lie within %.1f um" \
        $island $distance $spare_pclk_islands $bound]
    }
  }
  puts [format "pclk registers centred at (%.1f, %.1f), pclk islands %s" $pclk_x $pclk_y [join $pclk_islands { }]]
}

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------

# In func mode a chain head's scan input is a constant port, so its data
# input must be timed or the flop has no check at all: no spare, no
# synchronizer stage and no tie behind it.
# The ECO round moves a synchronizer stage off the head, so that rule is
# judged on the eco and final stages only and only reported before them.
set heads_mended [expr {$check_stage in {eco final}}]
dict for {chain names} $chains {
  set head [lindex $names 0]
  if {[regexp $spare_pattern $head]} {
    fault "chain $chain starts at the spare $head"
  }
  if {[regexp $sync_first_pattern $head] && $heads_mended} {
    fault "chain $chain starts at the synchronizer stage $head"
  } elseif {[regexp $sync_first_pattern $head]} {
    puts "chain $chain starts at the synchronizer stage $head, which the ECO round moves"
  }
  set inst [$block findInst $head]
  if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} {
    fault "chain $chain starts at $head, which is no flop of the layout"
    continue
  }
  set net [[$inst findITerm D] getNet]
  lassign [trace_back $net] kind object inversions
  if {$kind eq "undriven"} {
    fault "the data input of chain $chain head $head is undriven"
  } elseif {$kind eq "pin" && [string match TIE* [[[$object getInst] getMaster] getName]]} {
    fault "the data input of chain $chain head $head is tied by [[$object getInst] getName]"
  }
}

# ----------------------------------------------------------------------------
# Macro keepouts
# ----------------------------------------------------------------------------

# Each macro keeps its halo box and a strip in front of every edge that
# holds signal pins, as boxes in database units.
set clearance [expr {int(round($spare_pin_clearance * $dbu))}]
set keepouts {}
set halo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  } else {
    set margins [lrepeat 4 [expr {int(round($macro_halo * $dbu))}]]
  }
  lassign $margins west south east north
  set halo_box [list [expr {$x_min - $west}] [expr {$y_min - $south}] \
    [expr {$x_max + $east}] [expr {$y_max + $north}]]
  lappend keepouts [list "[$inst getName] halo" $halo_box]
  lappend halo_boxes $halo_box

  set edges [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - $x_min}] east [expr {$x_max - [$pin xMax]}] \
      south [expr {[$pin yMin] - $y_min}] north [expr {$y_max - [$pin yMax]}]]
    dict incr edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  }
  if {[dict size $edges] == 0} {
    fault "[$inst getName] has no signal pin to find its pin edge by"
  }
  dict for {edge count} $edges {
    switch $edge {
      west  {set strip [list [expr {$x_min - $clearance}] $y_min $x_min $y_max]}
      east  {set strip [list $x_max $y_min [expr {$x_max + $clearance}] $y_max]}
      south {set strip [list $x_min [expr {$y_min - $clearance}] $x_max $y_min]}
      north {set strip [list $x_min $y_max $x_max [expr {$y_max + $clearance}]]}
    }
    lappend keepouts [list "[$inst getName] $edge pin strip" $strip]
  }
  puts "[$inst getName]: signal pins on [join [dict keys $edges] { and }]"
}

foreach inst $spare_insts {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set overlapped {}
  foreach keepout $keepouts {
    lassign $keepout what area
    lassign $area x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      lappend overlapped $what
    }
  }
  if {[llength $overlapped] > 0} {
    limited_fault keepout "[$inst getName] overlaps the [join $overlapped { and the }]"
  }
}

# ----------------------------------------------------------------------------
# Reach of the islands
# ----------------------------------------------------------------------------

# Each row is sampled on its centre line at both ends and every 0.5 um.
# Along one row the Manhattan distance to an island is its height offset
# plus the offset along the row, so running minima over the islands sorted
# west to east give the nearest island at each sample in constant time.
set step     0.5
set farthest -1.0
set far_point {}
set samples  0
set sorted_centres [lsort -real -index 0 [dict values $centres]]
set island_count [llength $sorted_centres]
set row_minima [dict create]

set rows [expr {$island_count > 0 ? [$block getRows] : {}}]
foreach row $rows {
  set box   [$row getBBox]
  set y     [microns [$box yCenter]]
  set start [microns [$box xMin]]
  set end   [microns [$box xMax]]

  if {![dict exists $row_minima $y]} {
    set west_minima {}
    set least inf
    foreach centre $sorted_centres {
      lassign $centre x centre_y
      set least [expr {min($least, abs($y - $centre_y) - $x)}]
      lappend west_minima $least
    }
    set east_minima {}
    set least inf
    foreach centre [lreverse $sorted_centres] {
      lassign $centre x centre_y
      set least [expr {min($least, abs($y - $centre_y) + $x)}]
      lappend east_minima $least
    }
    dict set row_minima $y [list $west_minima [lreverse $east_minima]]
  }
  lassign [dict get $row_minima $y] west_minima east_minima

  set blocked {}
  foreach halo_box $halo_boxes {
    lassign $halo_box x_min y_min x_max y_max
    if {$y > [microns $y_min] && $y < [microns $y_max]} {
      lappend blocked [list [microns $x_min] [microns $x_max]]
    }
  }

  set count [expr {int(floor(($end - $start) / $step))}]
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend points [expr {$start + $index * $step}]
  }
  if {[lindex $points end] < $end} {
    lappend points $end
  }

  set west 0
  foreach x $points {
    set inside 0
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    while {$west < $island_count && [lindex $sorted_centres $west 0] <= $x} {
      incr west
    }
    set distance inf
    if {$west > 0} {
      set distance [expr {$x + [lindex $west_minima $west-1]}]
    }
    if {$west < $island_count} {
      set distance [expr {min($distance, [lindex $east_minima $west] - $x)}]
    }
    incr samples
    if {$distance > $farthest} {
      set farthest  $distance
      set far_point [list $x $y [$row getName]]
    }
  }
}

if {$island_count > 0} {
  lassign $far_point x y row_name
  puts [format "largest distance to an island %.2f um at (%.2f, %.2f) in %s, over %d row points" \
    $farthest $x $y $row_name $samples]
  if {$farthest > $spare_distance} {
    fault [format "the row point (%.2f, %.2f) in %s lies %.2f um from the nearest island, over %.2f um" \
      $x $y $row_name $farthest $spare_distance]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_repeats
if {$island_count > 0} {
  puts "island  centre x  centre y  cells  clock"
  dict for {island centre} $centres {
    set clock [expr {[dict exists $island_clock $island] ? [dict get $island_clock $island] : "-"}]
    puts [format "%6s  %8.2f  %8.2f  %5d  %s" $island {*}$centre [llength [island_cells $island]] $clock]
  }
  set numbers [lsort [dict keys $islands]]
  puts "islands: $island_count ([lindex $numbers 0] to [lindex $numbers end])"
  puts "spare cells: [llength $spare_insts], [format %.2f $spare_area] um2"
  puts "spares used: [llength $used_spares], unused: [expr {[llength $spare_insts] - [llength $used_spares]}]"
  puts "spare flops by clock: [join [lmap {clock count} $flops_by_clock {string cat "$clock $count"}] {, }]"
  puts [format "largest distance: %.2f um, limit %.2f um" $farthest $spare_distance]
} else {
  puts "islands: 0"
}

verdict spares
