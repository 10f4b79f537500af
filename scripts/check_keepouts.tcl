# ============================================================================
# check_keepouts.tcl   Macro halos, gaps between macros and core bounds
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {int(round($macro_halo * $dbu))}]
set least_gap [expr {int(round($min_macro_gap * $dbu))}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Core bounds
# ----------------------------------------------------------------------------

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] reaches outside the core"
  }
}

# ----------------------------------------------------------------------------
# Gaps between macros
# ----------------------------------------------------------------------------

# Facing macros abut, leave room for rows that get taps, or stand closer
# than one row height, with no row between them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_boxes  [lmap row [$block getRows] {$row getBBox}]

proc row_between {one other} {
  set x_min [expr {max([$one xMin], [$other xMin])}]
  set x_max [expr {min([$one xMax], [$other xMax])}]
  set y_min [expr {min([$one yMax], [$other yMax])}]
  set y_max [expr {max([$one yMin], [$other yMin])}]
  foreach box $::row_boxes {
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      return 1
    }
  }
  return 0
}

set count [llength $macros]
set narrow 0
for {set first 0} {$first < $count} {incr first} {
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set one   [[lindex $macros $first] getBBox]
    set other [[lindex $macros $second] getBBox]
    set gap_x [expr {max([$one xMin], [$other xMin]) - min([$one xMax], [$other xMax])}]
    set gap_y [expr {max([$one yMin], [$other yMin]) - min([$one yMax], [$other yMax])}]
    set pair  "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    if {$gap_x < 0 && $gap_y < 0} {
      fault "$pair overlap"
    } elseif {$gap_y < 0 && $gap_x > 0 && $gap_x < $least_gap} {
      fault [format "%s face each other %.3f um apart" $pair [microns $gap_x]]
    } elseif {$gap_x < 0 && $gap_y > 0 && $gap_y < $row_height && ![row_between $one $other]} {
      incr narrow
    } elseif {$gap_x < 0 && $gap_y > 0 && $gap_y < $least_gap} {
      fault [format "%s face each other %.3f um apart" $pair [microns $gap_y]]
    }
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo && \
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 10} {
        fault "[$inst getName] lies within the halo of [$macro getName]"
      }
      break
    }
  }
}
if {$intruders > 10} {
  fault "[expr {$intruders - 10}] more cells lie within macro halos"
}
puts "[llength $macros] macros, halo $macro_halo um, [expr {$count * ($count - 1) / 2}] pairs checked"
puts "$narrow pairs stand less than a row height apart with no row between them"

verdict keepouts
