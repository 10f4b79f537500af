# ============================================================================
# check_faults.tcl   Damaged layouts on which each check must fail
# ============================================================================

# Buffers that fill another tenth of the core
proc damage_utilization {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core   [$block getCoreArea]
  set count  [expr {int(0.1 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "damage_$index"
  }
}

# Outline one row taller
proc damage_outline {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set row   [[[lindex [$block getRows] 0] getSite] getHeight]
  $block setDieArea [odb::new_Rect 0 0 [$die dx] [expr {[$die dy] + $row}]]
}

# Two north pins exchanged and one moved to the south edge
proc damage_pins {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set first_x  [microns [[lindex [[lindex [[$block findBTerm px_in_de] getBPins] 0] getBoxes] 0] xCenter]]
  set second_x [microns [[lindex [[lindex [[$block findBTerm mesh_ready] getBPins] 0] getBoxes] 0] xCenter]]
  set top      [microns [$die yMax]]
  place_pin -pin_name px_in_de   -layer M5 -location [list $second_x $top] -force_to_die_boundary
  place_pin -pin_name mesh_ready -layer M5 -location [list $first_x $top] -force_to_die_boundary
  place_pin -pin_name px_out_de  -layer M5 -location [list [microns [$die xCenter]] [microns [$die yMin]]] -force_to_die_boundary
}

# A mesh macro turned by 90 degrees, a ring macro mirrored the wrong way and
# an upper ring macro moved north by half an M4 pitch
proc damage_macros {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $::mesh_master && ![info exists turned]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      set turned 1
    }
    if {$master eq $::ring_master && [regexp $::ring_name_pattern $name -> bank upper] && $bank == 1} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
    }
    if {$master eq $::ring_master && [regexp $::ring_name_pattern $name -> bank upper] && $bank == 2 && $upper} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + [[[ord::get_db_tech] findLayer M4] getPitch] / 2}]
    }
  }
}

# A cell moved against a macro, a mesh macro moved 5 um west and an upper
# ring macro moved north by one row height
proc damage_keepouts {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $::mesh_master} {
      set mesh $inst
    }
    if {![$master isBlock] && [$master getType] eq "CORE" && ![info exists cell]} {
      set cell $inst
    }
  }
  set box [$mesh getBBox]
  $cell setLocation [$box xMax] [$box yMin]
  $mesh setPlacementStatus PLACED
  $mesh setLocation [expr {[$box xMin] - 5000}] [$box yMin]

  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $::ring_master && [regexp $::ring_name_pattern $name -> bank upper]
        && $bank == 3 && $upper} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    }
  }
}

# A signal pin lifted to M8 and the router allowed up to M8
proc damage_layers {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  place_pin -pin_name cam_sof -layer M8 -location [list [microns [$die xMax]] [microns [$die yCenter]]] -force_to_die_boundary
  set_routing_layers -signal M2-M8
}

# A third of the cells swapped to their SLVT twins
proc damage_vt {} {
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] && [incr index] % 3 == 0} {
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}

# Thirty more gates on the output of one register
proc damage_fanout {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm QN] getNet]
      break
    }
  }
  for {set index 0} {$index < 30} {incr index} {
    set load [odb::dbInst_create $block $master "damage_load_$index"]
    [$load findITerm A] connect $net
  }
}

# The core clock's period doubled, so that every stage has slack to spare
proc damage_stages {} {
  set period [get_property [get_clocks clk] period]
  create_clock -name clk -period [expr {2 * $period}] [get_ports clk]
}

# One macro's clock pin moved onto its gate's output, and another macro's
# gate enabled by the chip enable of a third
proc damage_sram_clocks {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  lassign $macros first second third
  set pin [$first findITerm clk]
  set net [$pin getNet]
  while {![info exists gate]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  $pin disconnect
  $pin connect [[$gate findITerm GCLK] getNet]
  foreach iterm [[[$second findITerm ce_in] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect [[$third findITerm ce_in] getNet]
    }
  }
}

# Changes to a spare cell or its tie net lift dont_touch for the moment.
proc with_touch {objects script} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects was $held {
    $object setDoNotTouch $was
  }
}

# Five islands damaged at once: a NAND2 input moved onto a register output,
# an XOR2 removed, the two flops swapped in the chain, dont_touch cleared on
# a NOR2 and the whole island moved into the pin strip of a macro
proc damage_spares {} {
  set block [ord::get_db_block]
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::spare_pattern [$inst getName] -> island]} {
      dict lappend islands $island $inst
    }
  }
  if {[dict size $islands] < 5} {
    error "the layout has [dict size $islands] spare islands, five are needed"
  }
  lassign [lsort [dict keys $islands]] first second third fourth fifth

  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![regexp $::spare_pattern [$inst getName]]} {
      set logic_net [[$inst findITerm QN] getNet]
      break
    }
  }
  set nand [$block findInst spare_${first}_nand2_0]
  set pin  [$nand findITerm A]
  with_touch [list $nand [$pin getNet]] {
    $pin disconnect
    $pin connect $logic_net
  }
  puts "[$nand getName]/A moved onto [$logic_net getName]"

  set xor  [$block findInst spare_${second}_xor2]
  set nets {}
  foreach iterm [$xor getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  $xor setDoNotTouch 0
  with_touch [lsort -unique $nets] {
    odb::dbInst_destroy $xor
  }
  puts "spare_${second}_xor2 removed"

  set names [list spare_${third}_flop_0 spare_${third}_flop_1]
  set chain ""
  dict for {number order} $::chains {
    set position [lsearch -exact $order [lindex $names 0]]
    if {$position >= 0} {
      set chain $number
      break
    }
  }
  if {$chain eq "" || [lindex $order $position+1] ne [lindex $names 1] || $position + 2 >= [llength $order]} {
    error "the flops of island $third are not in sequence inside a chain"
  }
  set next   [lindex $order $position+2]
  set inputs [lmap name [concat $names $next] {[$block findInst $name] findITerm SI}]
  set old    [lmap input $inputs {$input getNet}]
  foreach input $inputs {
    $input disconnect
  }
  [lindex $inputs 0] connect [lindex $old 2]
  [lindex $inputs 1] connect [lindex $old 0]
  [lindex $inputs 2] connect [lindex $old 1]
  dict set ::chains $chain [lreplace $order $position $position+1 [lindex $names 1] [lindex $names 0]]
  puts "flops of island $third swapped in chain $chain"

  [$block findInst spare_${fourth}_nor2_0] setDoNotTouch 0
  puts "spare_${fourth}_nor2_0 no longer dont_touch"

  # The island is stacked one cell a row inside the strip, 3 um off the pin
  # edge and so clear of the halo.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
      break
    }
  }
  set box   [$macro getBBox]
  set edges [dict create]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    dict incr edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  }
  set edge  [lindex [lsort -integer -decreasing -stride 2 -index 1 $edges] 0]
  set dbu   [$block getDbUnitsPerMicron]
  set row   [[[lindex [$block getRows] 0] getSite] getHeight]
  set offset 0
  foreach inst [dict get $islands $fifth] {
    set width [[$inst getMaster] getWidth]
    switch $edge {
      east  {set location [list [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMin] + $offset}]]}
      west  {set location [list [expr {[$box xMin] - 3 * $dbu - $width}] [expr {[$box yMin] + $offset}]]}
      north {set location [list [expr {[$box xMin] + $offset}] [expr {[$box yMax] + 3 * $dbu}]]}
      south {set location [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] - 3 * $dbu - $row}]]}
    }
    $inst setLocation {*}$location
    incr offset [expr {$edge in {east west} ? $row : $width}]
  }
  puts "island $fifth moved to the $edge pin edge of [$macro getName]"
}
