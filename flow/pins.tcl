# ============================================================================
# pins.tcl   Signal pins in the project's edge order
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]

# Pin layer, the axis and coordinate of the edge, and the direction in
# which the listed order runs along it
set edges [dict create \
  north  [list M5 y [$die yMax]  1] \
  south  [list M5 y [$die yMin]  1] \
  west   [list M4 x [$die xMin] -1] \
  east   [list M4 x [$die xMax] -1]]
set corner_keepout  [expr {int(2.0 * $dbu)}]
set strap_clearance [expr {int(0.1 * $dbu)}]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set order  [dict create]
set fixed  [dict create]
set listed [dict create]
foreach entry [read_pin_order $block] {
  lassign $entry name edge position
  dict set listed $name $edge
  if {$position ne ""} {
    dict set fixed $name $position
  } else {
    dict lappend order $edge $name
  }
}

# ----------------------------------------------------------------------------
# Free tracks of each edge
# ----------------------------------------------------------------------------

# An edge's pins take the longest stretch that no macro touches, and no
# track under a supply strap of the pin layer.
proc free_tracks {edge} {
  lassign [dict get $::edges $edge] layer_name axis edge_coordinate
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {$axis eq "y"} {
    set tracks [$grid getGridX]
    set low    [$::die xMin]
    set high   [$::die xMax]
  } else {
    set tracks [$grid getGridY]
    set low    [$::die yMin]
    set high   [$::die yMax]
  }
  set near [expr {int(($::core_margin + $::macro_halo) * $::dbu)}]

  set blocked {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "y" && abs([$box yMin] - $edge_coordinate) <= $near || \
        $axis eq "y" && abs([$box yMax] - $edge_coordinate) <= $near} {
      lappend blocked [list [expr {[$box xMin] - $near}] [expr {[$box xMax] + $near}]]
    }
    if {$axis eq "x" && abs([$box xMin] - $edge_coordinate) <= $near || \
        $axis eq "x" && abs([$box xMax] - $edge_coordinate) <= $near} {
      lappend blocked [list [expr {[$box yMin] - $near}] [expr {[$box yMax] + $near}]]
    }
  }

  set stretches {}
  set start [expr {$low + $::corner_keepout}]
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval begin end
    if {$begin > $start} {
      lappend stretches [list $start $begin]
    }
    set start [expr {max($start, $end)}]
  }
  if {$high - $::corner_keepout > $start} {
    lappend stretches [list $start [expr {$high - $::corner_keepout}]]
  }
  set longest {0 0}
  foreach stretch $stretches {
    if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $longest 1] - [lindex $longest 0]} {
      set longest $stretch
    }
  }

  set straps {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "y"} {
          lappend straps [list [expr {[$box xMin] - $::strap_clearance}] [expr {[$box xMax] + $::strap_clearance}]]
        } else {
          lappend straps [list [expr {[$box yMin] - $::strap_clearance}] [expr {[$box yMax] + $::strap_clearance}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < [lindex $longest 0] || $track > [lindex $longest 1]} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return [list $longest $free]
}

proc nearest_free {free_name target} {
  upvar $free_name free
  set best  -1
  set index 0
  foreach track $free {
    if {$track ne "used" && ($best < 0 || abs($track - $target) < abs([lindex $free $best] - $target))} {
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    error "no free track left near $target"
  }
  set track [lindex $free $best]
  lset free $best used
  return $track
}

proc place_one {name edge along} {
  lassign [dict get $::edges $edge] layer_name axis edge_coordinate
  if {$axis eq "y"} {
    set location [list [expr {double($along) / $::dbu}] [expr {double($edge_coordinate) / $::dbu}]]
  } else {
    set location [list [expr {double($edge_coordinate) / $::dbu}] [expr {double($along) / $::dbu}]]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach edge [dict keys $edges] {
  set names {}
  if {[dict exists $order $edge]} {
    set names [dict get $order $edge]
  }
  set pinned {}
  dict for {name position} $fixed {
    if {[dict get $listed $name] eq $edge} {
      lappend pinned $name
    }
  }
  if {[llength $names] + [llength $pinned] == 0} {
    continue
  }
  lassign [free_tracks $edge] stretch free
  lassign [dict get $edges $edge] layer_name axis edge_coordinate direction
  if {[llength $free] < [llength $names] + [llength $pinned]} {
    error "$edge edge has [llength $free] free tracks for [expr {[llength $names] + [llength $pinned]}] pins"
  }

  if {$axis eq "y"} {
    set edge_low [$die xMin]
    set edge_high [$die xMax]
  } else {
    set edge_low [$die yMin]
    set edge_high [$die yMax]
  }
  foreach name $pinned {
    set position [dict get $fixed $name]
    if {$direction < 0} {
      set position [expr {1.0 - $position}]
    }
    place_one $name $edge [nearest_free free [expr {$edge_low + $position * ($edge_high - $edge_low)}]]
  }

  lassign $stretch low high
  set count [llength $names]
  set step  [expr {double($high - $low) / max($count, 1)}]
  for {set index 0} {$index < $count} {incr index} {
    if {$direction > 0} {
      set target [expr {$low + ($index + 0.5) * $step}]
    } else {
      set target [expr {$high - ($index + 0.5) * $step}]
    }
    place_one [lindex $names $index] $edge [nearest_free free $target]
  }
  puts [format "%-6s %3d pins on %s from %.2f to %.2f um" $edge [expr {$count + [llength $pinned]}] \
    $layer_name [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

save_stage pins
