# ============================================================================
# check_outline.tcl   Fixed outline and its long edge
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block  [open_layout]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

puts [format "die    %8.3f x %8.3f um (fixed %.3f x %.3f um)" $width $height $die_width $die_height]
puts [format "core   %8.3f x %8.3f um" [microns [$core dx]] [microns [$core dy]]]
puts [format "aspect %8.3f, long edge %s" [expr {$width / $height}] [expr {$width > $height ? "north" : "west"}]]

# The SoC has allotted the outline, so it must match to the database unit.
if {[$die xMin] != 0 || [$die yMin] != 0
    || [$die dx] != round($die_width * $dbu) || [$die dy] != round($die_height * $dbu)} {
  fault [format "die %.3f x %.3f um is not the fixed outline %.3f x %.3f um" $width $height $die_width $die_height]
}
if {$width <= $height} {
  fault "the long edge is not north"
}

verdict outline
