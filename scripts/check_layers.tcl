# ============================================================================
# check_layers.tcl   Signals on M2 to M7, supply pins on M9
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set tech  [ord::get_db_tech]
set top_signal_layer M7
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set bottom_signal_layer [lindex [split $signal_layers -] 0]

proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] end]
  puts "$kind layers $range"
  if {[level $highest] > $top_level} {
    fault "$kind layers $range reach above $top_signal_layer"
  }
}
set database_top [$block getMaxRoutingLayer]
if {$database_top > $top_level} {
  fault "the database routes signals up to level $database_top"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set supply_layers [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
        if {$layer ne $supply_pin_layer} {
          fault "supply pin [$bterm getName] has a shape on $layer"
        }
      } elseif {[level $layer] > $top_level} {
        fault "pin [$bterm getName] is on $layer"
      }
    }
  }
}
puts "supply pins on [dict keys $supply_layers]"
if {![dict exists $supply_layers $supply_pin_layer]} {
  fault "no supply pin on $supply_pin_layer"
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

# Routes are read from the stage's DEF, which holds each segment's layer.
# A segment is a wire (two points), a patch (RECT) or a via from its layer.
set def_file $build_dir/$check_stage/$design_name.def
set file_handle [open $def_file]
set in_nets 0
set wire_layers  [dict create]
set metal_layers [dict create]
set point {\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)}
while {[gets $file_handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer next} [regexp -all -inline "(?:ROUTED|NEW|FIXED|COVER)\\s+(\\w+)\\s+$point\\s*(\\(|RECT|\\w+)?" $line] {
      dict incr wire_layers $layer
      if {$next in {( RECT}} {
        dict incr metal_layers $layer
      }
    }
  }
}
close $file_handle
dict for {layer count} $wire_layers {
  puts [format "signal wires on %-4s %8d" $layer $count]
  if {[level $layer] > $top_level} {
    fault "$count signal wire segments on $layer"
  }
}

# A signal wire on M1 can widen a cell pin's M1 around its V0, which the
# kit's rules forbid, so signals reach M1 pins only by vias.
dict for {layer count} $metal_layers {
  if {[level $layer] < [level $bottom_signal_layer]} {
    fault "$count signal wires or patches on $layer, below $bottom_signal_layer"
  }
}
if {[dict size $wire_layers] == 0} {
  puts "no signal wires yet"
}

verdict layers
