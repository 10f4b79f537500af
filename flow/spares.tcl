# ============================================================================
# spares.tcl   Islands of spare cells on a grid over the rows
# ============================================================================

# Sourced by the stitching stage after the first global placement, so that
# the spare flops join the chains when these are stitched by location.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Rows, macros and pin edges
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Each macro keeps out its outline and halo, and the strip in front of the
# edge that its signal pins lie on.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set halo $macro_halo
  if {[$inst getHalo] ne "NULL"} {
    set halo [um [[$inst getHalo] xMin]]
  }
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

  set edges [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [um [$pin xCenter]]
    set y [um [$pin yCenter]]
    set nearest [lindex [lsort -real -index 1 [list \
      [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
      [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
    dict incr edges $nearest
  }
  set pin_edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $edges] 0]
  set clear $spare_pin_clearance
  switch $pin_edge {
    west  { lappend keepouts [list [expr {$x0 - $clear}] $y0 $x0 $y1] }
    east  { lappend keepouts [list $x1 $y0 [expr {$x1 + $clear}] $y1] }
    south { lappend keepouts [list $x0 [expr {$y0 - $clear}] $x1 $y0] }
    north { lappend keepouts [list $x0 $y1 $x1 [expr {$y1 + $clear}]] }
  }
  puts [format "  %-58s pins on the %s edge" [$inst getName] $pin_edge]
}

# Row segments by row line, for quick lookup
set row_base [lindex [lsort -real -index 1 $rows] 0 1]
set row_lines [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  dict lappend row_lines [expr {int(round(($y0 - $row_base) / $row_height))}] [list $x0 $x1]
}

proc on_rows {x y} {
  set line [expr {int(floor(($y - $::row_base) / $::row_height))}]
  if {![dict exists $::row_lines $line]} {
    return 0
  }
  foreach span [dict get $::row_lines $line] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc kept_out {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Island footprint
# ----------------------------------------------------------------------------

# An island stands on two rows, with the flops, NAND and NOR gates and the
# low tie on the lower one.
set lower_kinds {flop nand2 nor2 tielo}
set island_cells {}
set island_width 0.0
set row_widths [dict create lower 0.0 upper 0.0]
foreach {kind master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for spare $kind"
  }
  set side [expr {$kind in $lower_kinds ? "lower" : "upper"}]
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count == 1 ? $kind : "${kind}_$index"}]
    lappend island_cells [list $name $kind $master $side]
    dict set row_widths $side [expr {[dict get $row_widths $side] + [um [$master getWidth]]}]
  }
}
set island_width [tcl::mathfunc::max {*}[dict values $row_widths]]

proc island_fits {x y} {
  set half [expr {$::island_width / 2 + 0.5}]
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set y0 [expr {$y - $::row_height}]
  set y1 [expr {$y + $::row_height}]
  foreach point [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1] [list $x $y]] {
    if {![on_rows {*}$point]} {
      return 0
    }
  }
  return [expr {![kept_out $x0 $y0 $x1 $y1]}]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch_x))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch_y))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
puts [format "spare grid: %d x %d points, pitch %.2f x %.2f um" $columns $lines $pitch_x $pitch_y]

# Row points on which the distance to the nearest island is judged: every
# row at its ends and every 2 um along it, each with its grid cell and its
# distance to the nearest island so far. The own check samples finer.
proc cell_of {x y} {
  set column [expr {min($::columns - 1, int(($x - $::core_x0) / $::pitch_x))}]
  set line   [expr {min($::lines - 1, int(($y - $::core_y0) / $::pitch_y))}]
  return "$column,$line"
}

set row_points {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x < $x1} {set x [expr {$x + 2.0}]} {
    lappend row_points [list $x $y [cell_of $x $y] 1e9]
  }
  lappend row_points [list $x1 $y [cell_of $x1 $y] 1e9]
}

proc add_island {x y origin} {
  lappend ::islands [list $x $y $origin]
  set updated {}
  foreach point $::row_points {
    lassign $point point_x point_y cell distance
    set distance [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
    lappend updated [list $point_x $point_y $cell $distance]
  }
  set ::row_points $updated
}

# Grid points on free rows keep their island. The others are dropped.
set islands {}
set dropped {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
    if {[island_fits $x $y]} {
      add_island $x $y grid
    } else {
      lappend dropped [list $column $line $x $y]
    }
  }
}
puts "[llength $islands] grid points on free rows, [llength $dropped] on macros, halos or pin strips"

# A dropped point whose grid cell still holds row points beyond the distance
# moves to the free place in its cell, on a 1 um lattice, that brings the
# farthest of them nearest, and the nearest to the grid point among equals.
set moved 0
foreach entry $dropped {
  lassign $entry column line grid_x grid_y
  set far {}
  foreach point $row_points {
    if {[lindex $point 2] eq "$column,$line" && [lindex $point 3] > $spare_distance} {
      lappend far $point
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set best {}
  set x0 [expr {$core_x0 + $column * $pitch_x}]
  set y0 [expr {$core_y0 + $line * $pitch_y}]
  for {set x [expr {$x0 + 0.5}]} {$x < $x0 + $pitch_x} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$y0 + 0.5}]} {$y < $y0 + $pitch_y} {set y [expr {$y + 1.0}]} {
      if {![island_fits $x $y]} {
        continue
      }
      set worst 0
      foreach point $far {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance > $worst} {
          set worst $distance
        }
      }
      set offset [expr {abs($x - $grid_x) + abs($y - $grid_y)}]
      if {$best eq "" || $worst < [lindex $best 2] - 1e-6
          || (abs($worst - [lindex $best 2]) < 1e-6 && $offset < [lindex $best 3])} {
        set best [list $x $y $worst $offset]
      }
    }
  }
  if {$best eq ""} {
    error "grid cell $column,$line has row points beyond $spare_distance um and no free place for an island"
  }
  add_island [lindex $best 0] [lindex $best 1] moved
  incr moved
  puts [format "  island moved from %.1f, %.1f to %.1f, %.1f for %d row points" \
    $grid_x $grid_y [lindex $best 0] [lindex $best 1] [llength $far]]
}
puts "$moved islands moved off macros, halos and pin strips"

set worst_point [lindex [lsort -real -decreasing -index 3 $row_points] 0]
puts [format "largest distance from a row point to an island: %.2f um at %.1f, %.1f" \
  [lindex $worst_point 3] [lindex $worst_point 0] [lindex $worst_point 1]]
if {[lindex $worst_point 3] > $spare_distance} {
  error "a row point lies [lindex $worst_point 3] um from the nearest island"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The islands nearest the APB registers take their flops on pclk.
set pclk_x 0.0
set pclk_y 0.0
set pclk_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq "pclk"} {
    lassign [$inst getLocation] x y
    set pclk_x [expr {$pclk_x + [um $x]}]
    set pclk_y [expr {$pclk_y + [um $y]}]
    incr pclk_count
  }
}
if {$pclk_count == 0} {
  error "no scan flop is clocked from pclk"
}
set pclk_x [expr {$pclk_x / $pclk_count}]
set pclk_y [expr {$pclk_y / $pclk_count}]

set islands [lsort -real -index 0 $islands]
set islands [lsort -real -index 1 $islands]
set by_distance {}
foreach island $islands {
  lappend by_distance [expr {abs([lindex $island 0] - $pclk_x) + abs([lindex $island 1] - $pclk_y)}]
}
set pclk_islands [lrange [lsort -real -indices $by_distance] 0 [expr {$spare_pclk_islands - 1}]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Inputs of NAND and OAI gates go high and the rest low, so that each tie
# drives some of its island.
set high_kinds {nand2 oai21}
set clock_nets [dict create \
  clk  [[$block findBTerm clk] getNet] \
  pclk [[$block findBTerm pclk] getNet]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y < [um [$box yMax]]} {
      return $row
    }
  }
  error "no row at $x, $y"
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set flops [dict create clk 0 pclk 0]
set cell_count 0
set cell_area 0.0
set number 0
foreach island $islands {
  lassign $island x y
  set prefix [format "spare_%02d" $number]
  set clock [expr {$number in $pclk_islands ? "pclk" : "clk"}]

  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  set lower_row [row_at $x [expr {$y - $row_height / 2}]]
  set upper_row [row_at $x [expr {$y + $row_height / 2}]]
  set next [dict create \
    lower [expr {round(($x - $island_width / 2) * $dbu / $site_width) * $site_width}] \
    upper [expr {round(($x - $island_width / 2) * $dbu / $site_width) * $site_width}]]

  foreach cell $island_cells {
    lassign $cell name kind master side
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set row  [expr {$side eq "lower" ? $lower_row : $upper_row}]
    $inst setOrient    [$row getOrient]
    $inst setLocation  [dict get $next $side] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    dict incr next $side [$master getWidth]
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]

    switch $kind {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      flop {
        [$inst findITerm D]   connect $low
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE]  connect $scan_enable
        dict incr flops $clock
      }
      default {
        set tie [expr {$kind in $high_kinds ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low  setDoNotTouch 1
  $high setDoNotTouch 1
  incr number
}

puts [format "spares: %d islands (%d on grid points, %d moved), %d cells, %.1f um2" \
  $number [expr {$number - $moved}] $moved $cell_count $cell_area]
puts "spare flops: [dict get $flops clk] on clk, [dict get $flops pclk] on pclk"
