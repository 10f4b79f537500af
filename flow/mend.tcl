# ============================================================================
# mend.tcl   Release 1.7's logic change on release 1.6's routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Release 1.6's routed database after its ECO round, before fill
set base_dir [file normalize [setting PTC_MEND_BASE ""]]
if {![file exists $base_dir/$design_name.odb]} {
  error "PTC_MEND_BASE names no routed database"
}
foreach lib [liberty_files $timing_corner] {
  read_liberty $lib
}
read_db $base_dir/$design_name.odb
set chains [read_chains $base_dir/chains.txt]

set stage_dir $build_dir/mend
file mkdir $stage_dir
set block [ord::get_db_block]

source $platform_dir/setRC.tcl

# Routing layers and capacity as at global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Netlist access
# ----------------------------------------------------------------------------

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc register {name} {
  return [instance "$name\$_DFF_P_"]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "the base layout differs from release 1.6: $message"
  }
}

# The net that carries a port's value ahead of its buffers and inverter
# pairs, and the cell that drives it
proc port_source {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  set inversions 0
  while 1 {
    set cell [driver $net]
    set master [master_of $cell]
    if {[string match BUF* $master]} {
      set net [input_net $cell A]
    } elseif {[string match INV* $master]} {
      set net [input_net $cell A]
      incr inversions
    } else {
      break
    }
  }
  expect {$inversions % 2 == 0} "$port_name is driven through an odd number of inverters"
  return [list $net $cell]
}

# The cell at the head of a chain of hold cells and buffers that ends at pin
proc chain_head {inst pin} {
  set head [list $inst $pin]
  set cell [driver [input_net $inst $pin]]
  while {[regexp {^(HB|BUF)} [master_of $cell]]} {
    set head [list $cell A]
    set cell [driver [input_net $cell A]]
  }
  return [list {*}$head $cell]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set added   {}
set touched [dict create]

proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# A new cell beside the cell given, its pins connected as listed
proc add_cell {name master near connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Every load of a net but a scan input moves to another net.
proc move_loads {from to} {
  touch $from
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    error "[$from getName] reaches port [$bterm getName] directly"
  }
}

# A cell whose output nobody reads goes, and so do the cells that fed only it.
proc remove_if_dead {inst} {
  if {[regexp {(DFF|SDF|ICG|fakeram|TAP)} [master_of $inst]]} {
    return
  }
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "removed [$inst getName] ([master_of $inst])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_dead [$iterm getInst]
      }
    }
  }
}

set db [ord::get_db]
global_route -start_incremental

# Existing cells keep their places while the new ones are legalized.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# ---- Ready ports closed by the unit's reset branch -------------------------

# cam_ready and mesh_ready were the ready register gated by the reset
# synchronizer's output alone. Each now also takes its unit's branch
# register, whose QN is low while the branch is asserted.
foreach {port branch} {cam_ready 3 mesh_ready 1} {
  lassign [port_source $port] value gate
  expect {[string match NOR2* [master_of $gate]]} "$port comes from [master_of $gate]"
  set branch_low [output_net [register "u_core_reset_branch.reset_out\[$branch\]"]]
  set gated [new_net mend_${port}]
  move_loads $value $gated
  add_cell mend_${port}_hold AND2x2_ASAP7_75t_R $gate [list A $value B $branch_low Y $gated]
  set ready_net($port) $gated
}

# The ring counts a camera beat from the port as driven. ready_seen took the
# ready register, cleared by the ring's first leaf, and now takes the port.
set seen [register u_ring.u_camera.ready_seen]
lassign [chain_head $seen D] head_inst head_pin old_logic
expect {[string match NOR2* [master_of $old_logic]]} "ready_seen comes from [master_of $old_logic]"
expect {[driver [input_net $old_logic A]] eq [register u_ring.u_camera.cam_ready]} \
  "ready_seen does not take the camera ready register"
set head_iterm [$head_inst findITerm $head_pin]
touch [$head_iterm getNet]
$head_iterm disconnect
$head_iterm connect $ready_net(cam_ready)
touch $ready_net(cam_ready)
remove_if_dead $old_logic

# apb_pready and the APB access took pready_register gated by the reset
# synchronizer's output alone. Both now also take the control leaf's
# branch register.
lassign [port_source apb_pready] value gate
expect {[string match AND2* [master_of $gate]]} "apb_pready comes from [master_of $gate]"
set branch_low [output_net [register "u_apb_regs.u_reset_branch.reset_out\[2\]"]]
set gated [new_net mend_pready]
move_loads $value $gated
add_cell mend_pready_hold AND2x2_ASAP7_75t_R $gate [list A $value B $branch_low Y $gated]

# ---- No setup for a row that starts at the vsync edge ----------------------

# The setup's load term is row_start & pending & (age == 96), which feeds
# both the late flag and the row register's clock gate. Its pending input
# now also takes ~vsync_rise.
set late [register u_row_setup.setup_late]
lassign [chain_head $late D] - - late_logic
expect {[string match NOR2* [master_of $late_logic]]} "setup_late comes from [master_of $late_logic]"
set load_term [driver [input_net $late_logic B]]
expect {[string match AO32* [master_of $load_term]]} "the load term is [master_of $load_term]"
set pending_inverter [driver [input_net $load_term A3]]
set pending_low [output_net [instance "u_row_setup.pending\$_DFFE_PP_"]]
expect {[string match INV* [master_of $pending_inverter]] && [input_net $pending_inverter A] eq $pending_low} \
  "the load term does not take pending at A3"
set vsync_low [output_net [register px_vsync_q]]
set previous_low [output_net [register u_raster.vsync_previous]]
set vsync_rise ""
foreach iterm [$previous_low getITerms] {
  set cell [$iterm getInst]
  if {[string match AND2* [master_of $cell]]} {
    set other [input_net $cell [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    set inverter [driver $other]
    if {[string match INV* [master_of $inverter]] && [input_net $inverter A] eq $vsync_low} {
      set vsync_rise [output_net $cell]
    }
  }
}
expect {$vsync_rise ne ""} "no vsync_rise gate found"
set pending_now [new_net mend_load_pending]
set pending_iterm [$load_term findITerm A3]
touch [$pending_iterm getNet]
$pending_iterm disconnect
$pending_iterm connect $pending_now
add_cell mend_load_vsync NOR2x1_ASAP7_75t_R $load_term [list A $pending_low B $vsync_rise Y $pending_now]

# ---- Row and mesh status only while enabled --------------------------------

# SETUP_LATE and MESH_KEPT reach the sticky status through their registers'
# QN, so each load but the scan input takes QN | ~ENABLE, which is low only
# while the event is set and the block is enabled.
set enable_low [output_net [register "u_shadow.active_flat\[0\]"]]
foreach {name reg} [list late $late kept [register u_row_setup.u_mesh_store.mesh_kept]] {
  set event_low [output_net $reg]
  set gated [new_net mend_status_$name]
  move_loads $event_low $gated
  add_cell mend_${name}_enable OR2x2_ASAP7_75t_R $reg [list A $event_low B $enable_low Y $gated]
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {$inst ni $added} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
foreach inst $added {
  puts [format "added %-24s %-20s at %s" [$inst getName] [master_of $inst] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "mend: [llength $added] cells added, [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

set_thread_count [setting PTC_ROUTE_THREADS 8]
detailed_route -output_drc $stage_dir/drc.rpt
set_thread_count $thread_count

save_stage mend
