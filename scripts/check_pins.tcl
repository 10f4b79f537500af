# ============================================================================
# check_pins.tcl   Pin edges and the order of each edge
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set die   [$block getDieArea]

proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        return [list north [$box xCenter]]
      }
      if {[$box yMin] == [$die yMin]} {
        return [list south [$box xCenter]]
      }
      if {[$box xMin] == [$die xMin]} {
        return [list west [$box yCenter]]
      }
      if {[$box xMax] == [$die xMax]} {
        return [list east [$box yCenter]]
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Edges and fixed positions
# ----------------------------------------------------------------------------

# A pin at a fixed fraction of its edge may sit up to 2 um off it, on the
# nearest free track.
set tolerance [expr {2.0 * [$block getDbUnitsPerMicron]}]
set along     [dict create]
set counts    [dict create]
foreach entry [read_pin_order $block] {
  lassign $entry name edge position
  set place [pin_place [$block findBTerm $name]]
  if {$place eq ""} {
    fault "$name is not on the die edge"
    continue
  }
  lassign $place actual_edge coordinate
  dict incr counts $actual_edge
  if {$actual_edge ne $edge} {
    fault "$name is on the $actual_edge edge, listed for $edge"
    continue
  }
  if {$position eq ""} {
    dict lappend along $edge [list $name $coordinate]
    continue
  }
  if {$edge in {north south}} {
    set expected [expr {[$die xMin] + $position * [$die dx]}]
  } else {
    set expected [expr {[$die yMax] - $position * [$die dy]}]
  }
  if {abs($coordinate - $expected) > $tolerance} {
    fault [format "%s is at %.2f um, not at %.2f of the %s edge" $name [microns $coordinate] $position $edge]
  }
}

dict for {edge count} $counts {
  puts [format "%-6s %4d pins" $edge $count]
}

# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------

# North and south run west to east, west and east run north to south.
dict for {edge pins} $along {
  set previous ""
  foreach pin $pins {
    lassign $pin name coordinate
    if {$previous ne ""} {
      lassign $previous previous_name previous_coordinate
      if {$edge in {north south} && $coordinate <= $previous_coordinate || \
          $edge in {west east} && $coordinate >= $previous_coordinate} {
        fault "$name is out of order after $previous_name on the $edge edge"
      }
    }
    set previous $pin
  }
}

verdict pins
