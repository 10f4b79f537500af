# ============================================================================
# check_stages.tcl   Setup slack of each internal pipeline stage
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout {
  read_sdc $sdc_file
  set judged_period [get_property [get_clocks clk] period]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}]

# A stage ends in registers that have more slack than a quarter of the
# period when its logic does not fill the period. The period is the
# grade's, as read before any damage.
set most_slack_share 0.25
set most_slack [expr {$most_slack_share * $judged_period}]
puts [format "stage balance bound %.2f ps, a quarter of the %g ps clk period" $most_slack $judged_period]

# ----------------------------------------------------------------------------
# Stage membership
# ----------------------------------------------------------------------------

set package_file $project_dir/rtl/ptc_pkg.sv
set file_handle  [open $package_file]
set package      [read $file_handle]
close $file_handle
if {![regexp {GEOMETRY_STAGES\s*=\s*(\d+)} $package -> geometry_stages]} {
  error "no GEOMETRY_STAGES in $package_file"
}

# Registers ending each stage, as regular expressions on instance names. The
# geometry's stage k ends in registers named *_sk, its first stage also in
# the tile counters, the reciprocal's last stage in its output register and
# the geometry's last stage in u and v. The delays of Q that run beside the
# reciprocal hold no logic and are left out. The ring's first stage ends in
# the bank registers and the filter's two in its pass registers. The SRAM
# stages G+2 and G+3 and the port stages are excepted.
set reciprocal_last 0
foreach cell [get_cells -filter "is_sequential == true"] {
  if {[regexp {^u_geometry\.u_reciprocal\.\w+_s(\d+)\M} [get_full_name $cell] -> stage]} {
    set reciprocal_last [expr {max($reciprocal_last, $stage)}]
  }
}

set stages [dict create]
for {set stage 1} {$stage < $geometry_stages} {incr stage} {
  dict set stages $stage [list "^u_geometry\\.(u_reciprocal\\.)?\\w+_s$stage\\M"]
}
dict lappend stages 1 {^u_geometry\.(half|tile|tile_right|weight|part)\M}
dict lappend stages [expr {$reciprocal_last + 1}] {^u_geometry\.u_reciprocal\.reciprocal\M}
dict set stages $geometry_stages [list {^u_geometry\.[uv]\M}]
dict set stages [expr {$geometry_stages + 1}] [list \
  {^u_ring\.g_bank\[\d\]\.u_bank\.(address_q|enable_q|read_q|write_q|read_macro_q|held_tag|held_valid)\M}]
dict set stages [expr {$geometry_stages + 4}] [list \
  {^u_filter\.(horizontal_q|upper_pair_q|lower_pair_q|fv_q|valid_q)\M}]
dict set stages [expr {$geometry_stages + 5}] [list {^u_filter\.camera\M}]

# ----------------------------------------------------------------------------
# Worst slack of each stage
# ----------------------------------------------------------------------------

set worst   [dict create]
set members [dict create]
set ending  [dict create]
foreach cell [get_cells -filter "is_sequential == true"] {
  set name [get_full_name $cell]
  set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {$data_pin eq ""} {
    continue
  }
  dict for {stage patterns} $stages {
    foreach pattern $patterns {
      if {![regexp $pattern $name]} {
        continue
      }
      dict incr members $stage
      set slack [get_property $data_pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e29} {
        if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
          dict set worst  $stage $slack
          dict set ending $stage $name
        }
      }
      break
    }
  }
}

puts [format "%-6s %9s %10s  %s" stage registers "slack ps" "worst register"]
foreach stage [lsort -integer [dict keys $stages]] {
  if {![dict exists $members $stage]} {
    fault "stage $stage matches no register"
    continue
  }
  if {![dict exists $worst $stage]} {
    fault "stage $stage has no timed register"
    continue
  }
  set slack [dict get $worst $stage]
  puts [format "%-6d %9d %10.1f  %s" $stage [dict get $members $stage] $slack [dict get $ending $stage]]
  if {$slack > $most_slack} {
    fault [format "stage %d ends with %.1f ps of slack, more than %.2f ps" $stage $slack $most_slack]
  }
}

verdict stages
