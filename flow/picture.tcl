# ============================================================================
# picture.tcl   Layout picture of a saved stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The layout database of the router does not load here, so the stage is
# read from its DEF.
set stage  [expr {[info exists ::env(PTC_PICTURE_STAGE)] ? $::env(PTC_PICTURE_STAGE) : "place"}]
set output [expr {[info exists ::env(PTC_PICTURE)] ? $::env(PTC_PICTURE) : "$build_dir/$stage/$design_name.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage/$design_name.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# In the placed picture the supply nets and the grid would hide the cells,
# so only signal layers M1 and M4 and the instances are drawn. The final
# picture shows the routing and the grid up to M7, since the M8 and M9 mesh
# would cover the whole block.
if {$stage eq "final"} {
  set hidden {"Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8"}
} else {
  set hidden {"Nets/Power" "Nets/Ground" "Layers/M5" "Layers/M6" "Layers/M7" "Layers/M8" "Layers/M9"
              "Layers/V4" "Layers/V5" "Layers/V6" "Layers/V7" "Layers/V8"}
}
# A metal-only change is drawn over its placement, with the routing and the
# grid hidden. The picture covers the die exactly, and a circle round each
# used spare is written in pixels beside it, as drawing primitives.
set marked_cells [expr {[info exists ::env(PTC_PICTURE_CELLS)] ? $::env(PTC_PICTURE_CELLS) : ""}]
set width 1800
set area {}
if {$marked_cells ne ""} {
  set hidden {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8"}
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set area  [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
  set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
  set list_file [open $marked_cells]
  set marks [open [file rootname $output].mvg w]
  foreach line [split [string trim [read $list_file]] \n] {
    set inst [$block findInst [lindex [split $line] 0]]
    set box  [$inst getBBox]
    set x [expr {((([$box xMin] + [$box xMax]) / 2.0) - [$die xMin]) * $scale}]
    set y [expr {([$die yMax] - (([$box yMin] + [$box yMax]) / 2.0)) * $scale}]
    puts $marks [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 14}] $y]
  }
  close $marks
  close $list_file
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$area {*}$options $output
puts "picture of $stage in $output"
