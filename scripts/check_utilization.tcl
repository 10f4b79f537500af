# ============================================================================
# check_utilization.tcl   Cells, taps and macros over the core
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]

set core       [$block getCoreArea]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]

set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {[$master getType] in {CORE_SPACER}} {
    continue
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}

set used        [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "core         %10.1f um2" $core_area]
dict for {kind value} $area {
  puts [format "%-12s %10.1f um2" $kind $value]
}
puts [format "utilization  %10.1f %%  (target %.0f %%)" $utilization [expr {100 * $target_utilization}]]

# The floorplan is sized for the target. Repair buffers may add up to three
# points by the end of placement.
set lowest  [expr {100 * $target_utilization - 2.0}]
set highest [expr {100 * $target_utilization + 3.0}]
if {$utilization < $lowest || $utilization > $highest} {
  fault [format "utilization %.1f %% is outside %.0f to %.0f %%" $utilization $lowest $highest]
}

verdict utilization
