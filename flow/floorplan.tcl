# ============================================================================
# floorplan.tcl   Outline, macro columns and tap cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $netlist_file
link_design $design_name

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------

# Flops are counted at their scan twin's size, because the swap follows the
# floorplan and the outline is sized for the scanned netlist.
set cell_area   0.0
set macro_area  0.0
set ring_macros {}
set mesh_macros {}
foreach inst [$block getInsts] {
  set master  [$inst getMaster]
  set area    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
      $ring_master {lappend ring_macros $inst} \
      $mesh_master {lappend mesh_macros $inst} \
      default      {error "unexpected macro [$inst getName] of [$master getName]"}
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

if {[llength $ring_macros] != 8 || [llength $mesh_macros] != 2} {
  error "expected 8 ring and 2 mesh macros, found [llength $ring_macros] and [llength $mesh_macros]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# The margin keeps the grid's straps off the die edge, where they would
# become supply pins on every layer.
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites       [expr {round($core_width / $site_width)}]
set rows        [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error [format "core %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
}

set ring_width  [microns [[[lindex $ring_macros 0] getMaster] getWidth]]
set ring_height [microns [[[lindex $ring_macros 0] getMaster] getHeight]]
set mesh_width  [microns [[[lindex $mesh_macros 0] getMaster] getWidth]]

set stack_gap    [expr {$stack_gap_pitches * [microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]
set least_width  [expr {4 * $ring_width + 2 * $channel_width + 2 * $mesh_width + $min_macro_gap}]
set least_height [expr {2 * $ring_height + $stack_gap + $min_north_band}]
if {$core_width < $least_width || $core_height < $least_height} {
  error [format "core %.1f x %.1f um is below the macro columns, %.1f x %.1f um" \
    $core_width $core_height $least_width $least_height]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Taps and end caps take about half a percent of the rows at a 25 um tap
# distance.
set tap_share   0.005
set core_area   [expr {$core_width * $core_height}]
set row_area    [expr {$core_area - $macro_area}]
set utilization [expr {($cell_area + $macro_area + $tap_share * $row_area) / $core_area}]
set row_fill    [expr {$cell_area / $row_area + $tap_share}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%, rows %.1f %% full" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}] [expr {100.0 * $row_fill}]]

# The global placer spreads the cells to the placement density, which it
# refuses below the rows' own fill, so a netlist beyond it no longer fits.
if {$row_fill >= $place_density} {
  error [format "the netlist fills %.1f %% of the rows, beyond the placement density of %.0f %%" \
    [expr {100.0 * $row_fill}] [expr {100.0 * $place_density}]]
}

# ----------------------------------------------------------------------------
# Ring macros
# ----------------------------------------------------------------------------

# Bank columns from west to east by row parity and word parity (E0, E1, O1,
# O0). Each pair faces its own channel, so its pins face the channel.
set west        $core_margin
set east        [expr {$core_margin + $core_width}]
set south       $core_margin
set column_x [dict create \
  {0 0}  [list $west                                              MY] \
  {0 1}  [list [expr {$west + $ring_width + $channel_width}]        R0] \
  {1 1}  [list [expr {$east - 2 * $ring_width - $channel_width}]    MY] \
  {1 0}  [list [expr {$east - $ring_width}]                         R0]]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "  %-60s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

puts "macros"
foreach inst $ring_macros {
  if {![regexp $ring_name_pattern [string map {\\ ""} [$inst getName]] -> bank upper]} {
    error "ring macro [$inst getName] does not match $ring_name_pattern"
  }
  set row_parity  [expr {$bank >> 1}]
  set word_parity [expr {$bank & 1}]
  lassign [dict get $column_x [list $row_parity $word_parity]] x orient

  place_fixed $inst $x [expr {$south + $upper * ($ring_height + $stack_gap)}] $orient
}

# ----------------------------------------------------------------------------
# Mesh macros
# ----------------------------------------------------------------------------

# Both stay unturned so that their M4 supply stripes cross the M5 straps.
# The first abuts E1 and the second O1, each with its pins towards the centre.
set mesh_by_name {}
foreach inst $mesh_macros {
  dict set mesh_by_name [$inst getName] $inst
}
lassign [lsort -dictionary [dict keys $mesh_by_name]] west_name east_name
place_fixed [dict get $mesh_by_name $west_name] [expr {$west + 2 * $ring_width + $channel_width}] $south MY
place_fixed [dict get $mesh_by_name $east_name] [expr {$east - 2 * $ring_width - $channel_width - $mesh_width}] $south R0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

save_stage floorplan
