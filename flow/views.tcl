# ============================================================================
# views.tcl   Hand-off views of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    [setting PTC_VIEW_CORNER ""]
set libraries [setting PTC_VIEW_LIBRARIES ""]
set model_sdc [setting PTC_VIEW_SDC ""]
set spef_file [setting PTC_VIEW_SPEF ""]
set views_dir [file normalize [setting PTC_VIEWS $build_dir/views]]

if {$corner ni {SS FF}} {
  error "PTC_VIEW_CORNER is '$corner', not SS or FF"
}
if {$libraries eq "" || $model_sdc eq "" || $spef_file eq ""} {
  error "PTC_VIEW_LIBRARIES, PTC_VIEW_SDC and PTC_VIEW_SPEF must all be given"
}
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read. With a second corner loaded, the
# model of the fast corner takes the slow clock-to-output delays.
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final/$design_name.odb

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both sessions extract the
# same parasitics, and the slow session's SPEF is the one handed off. The
# extraction stops on an open or short, which a quick extraction for the
# timer alone would only warn about.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef  $spef_file

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set corner_tag [string tolower $corner]
write_timing_model -library_name ${design_name}_$corner_tag -cell_name $design_name \
  $views_dir/${design_name}_$corner_tag.lib

report_clock_latency
report_checks -path_delay min_max -to [all_outputs] -format end -group_path_count 3

# The abstract, the netlist and the pin order do not depend on the corner,
# so only the slow session writes them.
if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# Fill, decap and tap cells have no timing view, so they are left out of the
# netlist, which would otherwise not link in a timer.
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical_only && [get_lib_cells -quiet $master] eq ""} {
    lappend physical_only $master
  }
}
puts "left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $views_dir/$design_name.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Pins are listed by edge, west to east on the north and south edges and
# north to south on the west and east edges, as the pin order file gives
# them.
set die     [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set placed  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {[$box xCenter] / $microns}]
  set y     [expr {[$box yCenter] / $microns}]
  if {[$box yMax] == [$die yMax]} {
    lappend placed [list 0 $x [$bterm getName] north $layer $x $y]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend placed [list 1 [expr {-$y}] [$bterm getName] west $layer $x $y]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend placed [list 2 $x [$bterm getName] south $layer $x $y]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend placed [list 3 [expr {-$y}] [$bterm getName] east $layer $x $y]
  } else {
    error "pin [$bterm getName] is not on the die edge"
  }
}

set order_file [open $views_dir/pin_order.txt w]
puts $order_file "# Signal pins of $design_name in the final layout, written by flow/views.tcl"
puts $order_file "# edge   port                     layer      x (um)      y (um)"
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $placed]] {
  lassign $pin rank along name edge layer x y
  puts $order_file [format "%-8s %-24s %-5s %11.3f %11.3f" $edge $name $layer $x $y]
}
close $order_file
