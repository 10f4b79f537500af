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
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1800 {*}$options $output
puts "picture of $stage in $output"
