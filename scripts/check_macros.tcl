# ============================================================================
# check_macros.tcl   Macro columns, stacking gap and orientation
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set ring  [dict create]
set mesh  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ring_master} {
    if {![regexp $ring_name_pattern [string map {\\ ""} [$inst getName]] -> bank upper]} {
      fault "ring macro [$inst getName] does not match $ring_name_pattern"
      continue
    }
    dict set ring "$bank $upper" $inst
  } elseif {$master eq $mesh_master} {
    lappend mesh $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fault "unexpected macro [$inst getName] of $master"
  }
}
if {[dict size $ring] != 8 || [llength $mesh] != 2} {
  fault "found [dict size $ring] ring and [llength $mesh] mesh macros, expected 8 and 2"
  verdict macros
}

# ----------------------------------------------------------------------------
# Ring columns
# ----------------------------------------------------------------------------

# Bank index, name, orientation and the edge that the column starts from.
# Each pair's pins face the channel between its two columns.
set banks {
  0  E0  MY  west
  1  E1  R0  channel
  3  O1  MY  channel
  2  O0  R0  east
}
set ring_height [[[dict get $ring "0 0"] getMaster] getHeight]
set m4          [[ord::get_db_tech] findLayer M4]
set stack_gap   [expr {$stack_gap_pitches * [$m4 getPitch]}]

foreach {bank label orient side} $banks {
  foreach upper {0 1} {
    set inst [dict get $ring "$bank $upper"]
    set box  [$inst getBBox]
    set name "$label\[$upper\]"
    if {[$inst getOrient] ne $orient} {
      fault "$name is [$inst getOrient], not $orient"
    }
    if {[$box yMin] != [$core yMin] + $upper * ($ring_height + $stack_gap)} {
      fault [format "%s starts at y = %.3f um, not stacked from the south edge %.3f um apart" \
        $name [microns [$box yMin]] [microns $stack_gap]]
    }
    if {$side eq "west" && [$box xMin] != [$core xMin]} {
      fault "$name is not flush with the west core edge"
    }
    if {$side eq "east" && [$box xMax] != [$core xMax]} {
      fault "$name is not flush with the east core edge"
    }
  }
  dict set column $label [[dict get $ring "$bank 0"] getBBox]
}

# ----------------------------------------------------------------------------
# Pins on tracks
# ----------------------------------------------------------------------------

# Every M4 pin of a ring macro lies on an M4 track, or the router finds no
# access point for it.
set track_grid [$block findTrackGrid $m4]
set track_y    [dict create]
foreach y [$track_grid getGridY] {
  dict set track_y $y 1
}
set off_track 0
dict for {key inst} $ring {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {![dict exists $track_y [$pin_box yCenter]]} {
      incr off_track
      if {$off_track <= 5} {
        fault [format "%s/%s at y = %.3f um is off the M4 tracks" \
          [$inst getName] [[$iterm getMTerm] getName] [microns [$pin_box yCenter]]]
      }
    }
  }
}
if {$off_track > 5} {
  fault "[expr {$off_track - 5}] more ring macro pins are off the M4 tracks"
}
puts "ring macro pins checked against [dict size $track_y] M4 tracks"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# About 24 um between the columns of a pair
set west_channel [microns [expr {[[dict get $column E1] xMin] - [[dict get $column E0] xMax]}]]
set east_channel [microns [expr {[[dict get $column O0] xMin] - [[dict get $column O1] xMax]}]]
puts [format "channels %.3f and %.3f um" $west_channel $east_channel]
foreach width [list $west_channel $east_channel] {
  if {abs($width - $channel_width) > 4.0} {
    fault [format "channel of %.3f um is not about %.0f um" $width $channel_width]
  }
}

# ----------------------------------------------------------------------------
# Mesh macros
# ----------------------------------------------------------------------------

# Turned by 90 degrees, a mesh macro's M4 supply stripes would run beside
# the M5 straps and never meet them.
set abutted [dict create]
foreach inst $mesh {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fault "[$inst getName] is $orient, not R0 or MY"
    continue
  }
  if {[$box yMin] != [$core yMin]} {
    fault "[$inst getName] is not at the south core edge"
  }
  if {$orient eq "MY" && [$box xMin] == [[dict get $column E1] xMax]} {
    dict set abutted E1 [$inst getName]
  }
  if {$orient eq "R0" && [$box xMax] == [[dict get $column O1] xMin]} {
    dict set abutted O1 [$inst getName]
  }
}
foreach {label orient} {E1 MY O1 R0} {
  if {![dict exists $abutted $label]} {
    fault "no mesh macro in $orient abuts $label"
  } else {
    puts "[dict get $abutted $label] abuts $label in $orient"
  }
}

verdict macros
