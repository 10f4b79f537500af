# ============================================================================
# stage_timing.tcl   Slack of every pipeline stage at one mode and corner
# ============================================================================

# One mode and one corner a session, on the final layout with sign-off's
# extraction, at the core clock period that PTC_CLK_PERIOD gives. Every
# setup endpoint is written with its stage group and its setup and hold
# slack, and the worst paths of each group go to a JSON report with the
# fanout of every driver on them.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner     [setting PTC_STAGE_CORNER SS]
set mode       [setting PTC_STAGE_MODE func]
set parasitics [setting PTC_STAGE_PARASITICS $project_dir/build/signoff/ptc/parasitics]
set output     [setting PTC_STAGE_OUT $build_dir/stage_timing/${mode}_$corner]
set path_count [setting PTC_STAGE_PATHS 5]

if {![info exists ::env(PTC_CLK_PERIOD)]} {
  error "PTC_CLK_PERIOD gives no core clock period"
}
file mkdir [file dirname $output]

# Libraries and layout
if {$corner eq "SS"} {
  set libraries [liberty_files SS]
} else {
  set libraries [concat [setting PTC_FAST_LIBRARIES ""] $macro_libs]
  if {[llength $libraries] == [llength $macro_libs]} {
    error "PTC_FAST_LIBRARIES names no libraries"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final/$design_name.odb

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
set spef_file $parasitics/$corner.spef
if {![file exists $spef_file]} {
  error "no extraction at $spef_file"
}
read_spef $spef_file

# ----------------------------------------------------------------------------
# Stage groups
# ----------------------------------------------------------------------------

# Groups by endpoint name, in the order of the pipeline table. The first
# pattern that matches a register decides. The geometry's stage k ends in
# registers named *_sk, stage 1 also in the tile and weight counters, the
# reciprocal's table in its output register, and the last stage in u and v.
set package_file $project_dir/rtl/ptc_pkg.sv
set file_handle  [open $package_file]
set package      [read $file_handle]
close $file_handle
if {![regexp {GEOMETRY_STAGES\s*=\s*(\d+)} $package -> geometry_stages]} {
  error "no GEOMETRY_STAGES in $package_file"
}

set groups {}
for {set stage 1} {$stage < $geometry_stages} {incr stage} {
  lappend groups "stage $stage geometry" "^u_geometry\\.(u_reciprocal\\.)?\\w+_s$stage\\M"
}
lappend groups "stage 1 geometry"  {^u_geometry\.(half|tile|tile_right|weight|part)\M}
set reciprocal_last 0
foreach cell [get_cells -filter "is_sequential == true"] {
  if {[regexp {^u_geometry\.u_reciprocal\.\w+_s(\d+)\M} [get_full_name $cell] -> stage]} {
    set reciprocal_last [expr {max($reciprocal_last, $stage)}]
  }
}
lappend groups "stage [expr {$reciprocal_last + 1}] geometry" {^u_geometry\.u_reciprocal\.reciprocal\M}
lappend groups "stage $geometry_stages geometry" {^u_geometry\.[uv]\M}
lappend groups "stage [expr {$geometry_stages + 1}] bank"     {^u_ring\.g_bank\[\d\]\.u_bank\.(address_q|enable_q|read_q|write_q|read_macro_q|held_tag|held_valid|fresh|fresh_macro)\M}
lappend groups "stage [expr {$geometry_stages + 3}] read"     {^u_ring\.(tap_left|tap_right|g_bank\[\d\]\.u_bank\.held_word)\M}
lappend groups "stage [expr {$geometry_stages + 4}] filter"   {^u_filter\.(horizontal_q|upper_pair_q|lower_pair_q|fv_q|valid_q|empty_high_q|empty_low_q)\M}
lappend groups "stage [expr {$geometry_stages + 5}] filter"   {^u_filter\.camera\M}
lappend groups "stages [expr {$geometry_stages + 6}]-[expr {$geometry_stages + 8}] blend" {^u_blend\.(product_high|product_low|weighted|blended)\M}
lappend groups "output registers"  {^u_blend\.px_out_}
lappend groups "ring other"        {^u_ring\.}
lappend groups "row setup"         {^u_row_setup\.}
lappend groups "geometry delays"   {^u_geometry\.}
lappend groups "blend delays"      {^u_blend\.}
lappend groups "apb and shadow"    {^u_(apb_regs|shadow|apb_reset_sync)\.}

proc register_group {name} {
  foreach {group pattern} $::groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return "other"
}

# Endpoints: register data pins, SRAM inputs, clock gate enables and
# output ports
set endpoints {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name   [get_full_name $cell]
  if {[string match fakeram* $master]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend endpoints [list "stage [expr {$geometry_stages + 2}] SRAM inputs" $pin]
      }
    }
  } elseif {[string match ICG* $master]} {
    lappend endpoints [list "SRAM clock gate enables" [get_pins $name/ENA]]
  } elseif {[get_property $cell is_sequential]} {
    set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {$data_pin ne ""} {
      lappend endpoints [list [register_group $name] $data_pin]
    }
    set scan_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
    if {$scan_pin ne ""} {
      lappend endpoints [list "scan hops" $scan_pin]
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  lappend endpoints [list "output ports" $port]
}

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e29} {
    return [format %.2f $value]
  }
  return "-"
}

set file_handle [open $output.endpoints.tsv w]
puts $file_handle "group\tendpoint\tsetup_ps\thold_ps"
set group_pins [dict create]
foreach entry $endpoints {
  lassign $entry group pin
  puts $file_handle [join [list $group [get_full_name $pin] \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]] "\t"]
  dict lappend group_pins $group $pin
}
close $file_handle

# Paths from the input ports, by their startpoint
set file_handle [open $output.inputs.tsv w]
puts $file_handle "port\tsetup_ps\thold_ps"
foreach port [get_ports -filter "direction == input"] {
  set worst_setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
  set worst_hold  [find_timing_paths -from $port -path_delay min -group_path_count 1]
  puts $file_handle [join [list [get_full_name $port] \
    [slack_text [expr {$worst_setup eq "" ? "" : [get_property [lindex $worst_setup 0] slack]}]] \
    [slack_text [expr {$worst_hold eq "" ? "" : [get_property [lindex $worst_hold 0] slack]}]]] "\t"]
}
close $file_handle

# ----------------------------------------------------------------------------
# Worst paths of each group
# ----------------------------------------------------------------------------

set fanout_handle [open $output.fanout.tsv w]
puts $fanout_handle "pin\tfanout"
set seen [dict create]
set json_parts {}
dict for {group pins} $group_pins {
  # The JSON report goes only to a file.
  set part_file $output.part.json
  report_checks -to $pins -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json > $part_file
  set part_handle [open $part_file]
  set text [string trim [read $part_handle]]
  close $part_handle
  file delete $part_file
  if {$text eq ""} {
    error "no path report for $group"
  }
  lappend json_parts [format {{"group": "%s", "report": %s}} $group $text]
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count $path_count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name] || [get_property $pin direction] ne "output"} {
        continue
      }
      dict set seen $pin_name 1
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      puts $fanout_handle "$pin_name\t$loads"
    }
  }
}
close $fanout_handle

set file_handle [open $output.paths.json w]
puts $file_handle "\[[join $json_parts ",\n"]\]"
close $file_handle

puts "stage timing: $mode $corner at clk [get_property [get_clocks clk] period] ps, [llength $endpoints] endpoints"
