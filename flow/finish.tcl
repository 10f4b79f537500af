# ============================================================================
# finish.tcl   Fill cells, supply connections and final views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage [setting PTC_FINISH_FROM route]
set stage_dir $build_dir/final
file mkdir $stage_dir

set block [ord::get_db_block]

proc marker_count {name} {
  drt::check_drc -output_file $::stage_dir/drc_$name.rpt -marker_name $name
  return [[$::block findMarkerCategory $name] getMarkerCount]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled, so that the wells and implants run on
# from cell to cell, each gap in the threshold voltage of its neighbours.
# Decap cells go in first, the largest first, and the fillers close the
# gaps that are left. The narrowest filler is one site wide.
set decaps  {}
set fillers {}
foreach vt $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Decap cells carry M1 shapes of their own, which the router's M1 wires did
# not see. They stay only if the rule check finds nothing new beside them.
set routed_markers [marker_count routed]
filler_placement [concat $decaps $fillers]
set filled_markers [marker_count filled]
puts "rule check: $routed_markers markers before fill, $filled_markers with decap cells"
if {$filled_markers > $routed_markers} {
  puts "decap cells removed"
  remove_fillers
  filler_placement $fillers
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage final
