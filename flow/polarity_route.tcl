# ============================================================================
# polarity_route.tcl   Routing of the changed nets, every other wire held
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The session reads the DEF: the router has been seen to move neighbouring
# wires and clock trunks in an incremental route, so every net that the
# change leaves alone is made special here, its wires and vias turned into
# special shapes that the router treats as fixed.
set stage_dir $build_dir/reroute
file mkdir $stage_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/patch/$design_name.def
set block [ord::get_db_block]

set list_file [open $build_dir/patch/rerouted_nets.txt]
set rerouted [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set rerouted $name 1
}
close $list_file

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set held   0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, with $shapes shapes; nets to route: [dict size $rerouted]"

foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "changed net $name is missing or special"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

set_thread_count [setting PTC_ROUTE_THREADS 8]
detailed_route -output_drc $stage_dir/drc.rpt
set_thread_count $thread_count

write_def $stage_dir/$design_name.def
