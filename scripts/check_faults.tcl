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
