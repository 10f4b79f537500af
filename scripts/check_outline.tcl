# ============================================================================
# check_outline.tcl   Aspect ratio and long edge of the outline
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block  [open_layout]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]

puts [format "die    %8.3f x %8.3f um" $width $height]
puts [format "core   %8.3f x %8.3f um" [microns [$core dx]] [microns [$core dy]]]
puts [format "aspect %8.3f (target %.2f, long edge north)" $aspect $target_aspect]

# About 1.5:1 is read as within a tenth of the target.
if {abs($aspect - $target_aspect) > 0.1 * $target_aspect} {
  fault [format "aspect ratio %.3f is not within 10 %% of %.2f" $aspect $target_aspect]
}
if {$width <= $height} {
  fault "the long edge is not north"
}

verdict outline
