# ============================================================================
# readback_lef.tcl   Abstract placed in a small top, R0 and MY
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set views_dir [file normalize [setting PTC_READBACK_VIEWS $build_dir/views]]
set faults 0

proc fault {message} {
  incr ::faults
  puts "  fault: $message"
}

read_lef $tech_lef
read_lef $views_dir/$design_name.lef

set db     [ord::get_db]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  error "$views_dir/$design_name.lef has no macro $design_name"
}
set microns [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set width   [$master getWidth]
set height  [$master getHeight]
puts [format "macro %s: %s, %.3f x %.3f um" $design_name [$master getType] \
  [expr {$width / $microns}] [expr {$height / $microns}]]

# ----------------------------------------------------------------------------
# Top with two instances
# ----------------------------------------------------------------------------

set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip readback]
set gap   [expr {int(20 * $microns)}]
$block setDieArea [odb::Rect 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]]

set instances {}
foreach orient {R0 MY} x [list $gap [expr {2 * $gap + $width}]] {
  set inst [odb::dbInst_create $block $master u_[string tolower $orient]]
  $inst setOrient $orient
  $inst setLocation $x $gap
  $inst setPlacementStatus FIRM
  lappend instances $orient $inst
}

# ----------------------------------------------------------------------------
# Pin order of the views
# ----------------------------------------------------------------------------

# {edge {port ...}} in file order, and each port's layer and position
set expected [dict create north {} west {} south {} east {}]
set listed   [dict create]
set handle [open $views_dir/pin_order.txt]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge port layer x y
  dict lappend expected $edge $port
  dict set listed $port [list $layer $x $y]
}
close $handle

# ----------------------------------------------------------------------------
# Pins of each instance
# ----------------------------------------------------------------------------

proc edge_of {box inst_box} {
  if {[$box yMax] == [$inst_box yMax]} {
    return north
  } elseif {[$box xMin] == [$inst_box xMin]} {
    return west
  } elseif {[$box yMin] == [$inst_box yMin]} {
    return south
  } elseif {[$box xMax] == [$inst_box xMax]} {
    return east
  }
  return inside
}

# R0 keeps every edge and order. MY swaps west and east and reverses the
# order along the north and south edges.
set supplies [dict create]
dict for {orient inst} $instances {
  set inst_box [$inst getBBox]
  set found [dict create north {} west {} south {} east {}]
  set seen 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name  [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supplies [list $orient $name [[$box getTechLayer] getName]] 1
        }
      }
      continue
    }
    incr seen
    set box  [$iterm getBBox]
    set edge [edge_of $box $inst_box]
    if {$edge eq "inside"} {
      fault "$orient: $name is on no edge"
      continue
    }
    set along [expr {$edge in {north south} ? [$box xCenter] : -[$box yCenter]}]
    dict lappend found $edge [list $along $name]

    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $listed $name]} {
      fault "$orient: $name is not in the pin order"
    } elseif {[lindex [dict get $listed $name] 0] ne $layer} {
      fault "$orient: $name is not on [lindex [dict get $listed $name] 0]"
    } elseif {$orient eq "R0"} {
      lassign [dict get $listed $name] layer x y
      set dx [expr {([$box xCenter] - [$inst_box xMin]) / $microns - $x}]
      set dy [expr {([$box yCenter] - [$inst_box yMin]) / $microns - $y}]
      if {abs($dx) > 0.001 || abs($dy) > 0.001} {
        fault "R0: $name lies [format %.3f $dx], [format %.3f $dy] um from its place in the pin order"
      }
    }
  }

  set mapped [dict create]
  dict for {edge ports} $expected {
    if {$orient eq "MY" && $edge in {north south}} {
      dict set mapped $edge [lreverse $ports]
    } elseif {$orient eq "MY" && $edge eq "west"} {
      dict set mapped east $ports
    } elseif {$orient eq "MY" && $edge eq "east"} {
      dict set mapped west $ports
    } else {
      dict set mapped $edge $ports
    }
  }

  puts "$orient: $seen signal pins"
  foreach edge {north west south east} {
    set order [lmap entry [lsort -real -index 0 [dict get $found $edge]] {lindex $entry 1}]
    set want  [dict get $mapped $edge]
    puts [format "  %-6s %4d pins, first %-16s last %s" $edge [llength $order] \
      [lindex $order 0] [lindex $order end]]
    if {$order ne $want} {
      for {set index 0} {$index < max([llength $order], [llength $want])} {incr index} {
        if {[lindex $order $index] ne [lindex $want $index]} {
          break
        }
      }
      fault "$orient: the $edge edge holds [lindex $order $index] at place $index, where the pin order has [lindex $want $index]"
    }
  }
}

puts "supply pins:"
dict for {key shapes} $supplies {
  lassign $key orient net layer
  if {$orient eq "R0"} {
    puts "  $net: [llength $shapes] shapes on $layer"
  }
}

if {$faults > 0} {
  puts "FAIL readback_lef: $faults faults"
  exit 1
}
puts "PASS readback_lef"
exit 0
