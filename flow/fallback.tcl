# ============================================================================
# fallback.tcl   FALLBACK colour ECO on the released layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The released layout is read as it stands, and the patched one is saved
# in this build's own folders.
set base_dir  [file normalize [setting PTC_ECO_BASE $project_dir/build/ptc/final]]
set stage_dir $build_dir/patch
file mkdir $stage_dir

foreach lib [liberty_files $timing_corner] {
  read_liberty $lib
}
read_db $base_dir/$design_name.odb
set chains [read_chains $base_dir/chains.txt]
set block  [ord::get_db_block]
set db     [ord::get_db]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

set fast_libraries [setting PTC_FAST_LIBRARIES ""]
if {$fast_libraries eq ""} {
  error "PTC_FAST_LIBRARIES names no libraries"
}
foreach library $fast_libraries {
  read_liberty $library
}
set corner_libraries [dict create \
  slow [liberty_files $timing_corner] \
  fast [concat $fast_libraries $macro_libs]]

set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
}

read_constraints
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend scenes ${mode}_$corner
  }
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

proc report_scenes {title} {
  puts "timing $title"
  puts [format "  %-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name $::scenes {
    set scene  [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "  %-12s %10.2f %12.2f %10.2f %12.2f" $name {*}$values]
  }
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cell_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

remove_fillers

set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
  dict set status $name [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Existing registers and ports
# ----------------------------------------------------------------------------

# Registers are found by their RTL name, which the layout keeps ahead of
# the synthesis suffix. Copies made by the clone step are left out.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_clone* $name]} {
    continue
  }
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
    dict set registers [string map {\\ ""} $rtl_name] $inst
  }
}

proc register {rtl_name} {
  if {![dict exists $::registers $rtl_name]} {
    error "no register $rtl_name in the released layout"
  }
  return [dict get $::registers $rtl_name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The registers' QN carries the inverted value, as synthesis stored it.
proc inverted {rtl_name} {
  return [pin_net [register $rtl_name] QN]
}

proc next_state {rtl_name} {
  return [pin_net [register $rtl_name] D]
}

# An input port is taken behind its input buffer.
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set added_cells {}
set added_flops {}
set cell_count 0

proc new_net {} {
  incr ::cell_count
  return [odb::dbNet_create $::block "eco_fallback_net_$::cell_count"]
}

# Creates a gate on a new output net, which it returns.
proc gate {master inputs} {
  set master_object [$::db findMaster ${master}_ASAP7_75t_R]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  set output [new_net]
  set inst [odb::dbInst_create $::block $master_object "eco_fallback_$::cell_count"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend ::added_cells $inst
  return $output
}

# Creates a register by its RTL name with the name that synthesis gives it,
# and returns its QN net. The D pin is connected by connect_next.
proc flop {rtl_name clock_reference} {
  set master [$::db findMaster DFFHQNx1_ASAP7_75t_R]
  regsub -all {\[} $rtl_name {\\[} name
  regsub -all {\]} $name {\\]} name
  set inst [odb::dbInst_create $::block $master "$name\$_DFF_P_"]
  set output [odb::dbNet_create $::block "eco_fallback_q_[llength $::added_flops]"]
  [$inst findITerm QN] connect $output
  lappend ::added_cells $inst
  lappend ::added_flops [list $inst [register $clock_reference]]
  dict set ::registers $rtl_name $inst
  return $output
}

proc connect_next {rtl_name net} {
  [[register $rtl_name] findITerm D] connect $net
}

# A changed register takes its new term at its D pin, beside the old next
# state, so that its fan-in cone and the copies made from it stay.
proc patch_input {rtl_name master term} {
  set iterm [[register $rtl_name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set patched [gate $master [list A $old B $term]]
  $iterm connect $patched
  lappend ::patched_registers $rtl_name
}
set patched_registers {}

# ----------------------------------------------------------------------------
# APB domain
# ----------------------------------------------------------------------------

set fallback_bits 30
set staged_base   692
set leaf_bits     11

set psel    [port_signal apb_psel]
set penable [port_signal apb_penable]
set pwrite  [port_signal apb_pwrite]
for {set bit 0} {$bit < 12} {incr bit} {
  set paddr($bit) [port_signal "apb_paddr\[$bit\]"]
}

# Address 0x02C
set low_any  [gate OR5x1 [list A $paddr(0) B $paddr(1) C $paddr(4) D $paddr(6) E $paddr(7)]]
set high_any [gate OR4x1 [list A $paddr(8) B $paddr(9) C $paddr(10) D $paddr(11)]]
set none     [gate NOR2x1 [list A $low_any B $high_any]]
set selected [gate AND4x1 [list A $paddr(2) B $paddr(3) C $paddr(5) D $none]]

# Setup phase and write strobe
set pready_n  [inverted u_apb_regs.pready_register]
set allowed_n [inverted u_apb_regs.write_allowed]
set reset_now [next_state {u_apb_regs.u_reset_branch.reset_out[0]}]
set penable_n [gate INVx1 [list A $penable]]
set capture   [gate OA21x2 [list A1 $penable_n A2 $pready_n B $psel]]
set open      [gate NOR3x1 [list A $pready_n B $allowed_n C $reset_now]]
set strobe    [gate AND5x1 [list A $psel B $penable C $pwrite D $selected E $open]]
set strobe_n  [gate INVx1 [list A $strobe]]

# Reset branch and leaves of their own
set apb_clock {u_apb_regs.u_reset_branch.reset_out[0]}
set branch_n  [flop u_apb_regs.u_fallback_branch.reset_out $apb_clock]
connect_next u_apb_regs.u_fallback_branch.reset_out $reset_now
set branch    [gate INVx1 [list A $branch_n]]
for {set leaf 0} {$leaf < 3} {incr leaf} {
  set name "u_apb_regs.u_fallback_fanout.reset_out\[$leaf\]"
  set leaf_n [flop $name $apb_clock]
  connect_next $name $branch
  set staged_leaf($leaf) [gate INVx1 [list A $leaf_n]]
}

# Staged bits, loaded by a write and cleared by their leaf
for {set bit 0} {$bit < $fallback_bits} {incr bit} {
  set name      "u_apb_regs.staged_flat\[[expr {$staged_base + $bit}]\]"
  set staged_n  [flop $name "u_apb_regs.staged_flat\[[expr {$staged_base - 1}]\]"]
  set data_n    [gate INVx1 [list A [port_signal "apb_pwdata\[$bit\]"]]]
  set leaf      $staged_leaf([expr {$bit / $leaf_bits}])
  connect_next $name [gate AOI221x1 [list A1 $strobe A2 $data_n B1 $strobe_n B2 $staged_n C $leaf]]
  set staged($bit) [gate INVx1 [list A $staged_n]]
}

# Read data at 0x02C, masked by the read leaves
set pwrite_n [gate INVx1 [list A $pwrite]]
for {set leaf 0} {$leaf < 3} {incr leaf} {
  set read_leaf_n [inverted "u_apb_regs.g_branch\[2\].u_reset_fanout.reset_out\[[expr {17 + $leaf}]\]"]
  set reading($leaf) [gate AND4x1 [list A $capture B $pwrite_n C $selected D $read_leaf_n]]
}
for {set bit 0} {$bit < $fallback_bits} {incr bit} {
  set term [gate AND2x2 [list A $reading([expr {$bit / $leaf_bits}]) B $staged($bit)]]
  patch_input "u_apb_regs.apb_prdata\[$bit\]" OR2x2 $term
}

# Response: a read is accepted, and a write unless a commit is pending
set request_n  [inverted u_apb_regs.commit_request]
set acknowledge_n [inverted {u_apb_regs.u_core_sync.sync_out[0]}]
set control_n  [inverted {u_apb_regs.g_branch[2].u_reset_fanout.reset_out[20]}]
set pending    [gate NAND2x1 [list A $request_n B $acknowledge_n]]
set idle       [gate AND2x2 [list A $request_n B $acknowledge_n]]
set refused    [gate NAND2x1 [list A $pwrite B $pending]]
set accepted_n [gate NAND3x1 [list A $capture B $selected C $refused]]
patch_input u_apb_regs.apb_pslverr AND2x2 $accepted_n
set writable   [gate AND5x1 [list A $capture B $pwrite C $selected D $idle E $control_n]]
patch_input u_apb_regs.write_allowed OR2x2 $writable

# ----------------------------------------------------------------------------
# Core domain
# ----------------------------------------------------------------------------

# Active bits behind the active set's clock gate, cleared by two leaves of
# their own on the shadow's second level-two register
set active_base 692
set active_leaf_bits 23
set shadow_reset [next_state {u_shadow.u_reset_fanout_high.reset_out[0]}]
for {set leaf 0} {$leaf < 2} {incr leaf} {
  set name "u_shadow.u_reset_fanout_fallback.reset_out\[$leaf\]"
  set active_leaf_n($leaf) [flop $name {u_shadow.u_reset_fanout_high.reset_out[0]}]
  connect_next $name $shadow_reset
}
for {set bit 0} {$bit < $fallback_bits} {incr bit} {
  set name "u_shadow.active_flat\[[expr {$active_base + $bit}]\]"
  set active_n($bit) [flop $name "u_shadow.active_flat\[[expr {$active_base - 1}]\]"]
  connect_next $name [gate AND2x2 [list A $staged($bit) B $active_leaf_n([expr {$bit / $active_leaf_bits}])]]
}

# Empty-band bit, carried from stage G+1 to the filter beside the valid bit
set ring_leaf [gate INVx1 [list A [inverted {u_ring.u_reset_fanout.reset_out[3]}]]]
set empty_n(0) [flop {u_ring.empty_q[0]} u_ring.band_empty]
connect_next {u_ring.empty_q[0]} [gate NOR2x1 [list A [inverted u_ring.band_empty] B $ring_leaf]]
set empty_n(1) [flop {u_ring.empty_q[1]} u_ring.band_empty]
connect_next {u_ring.empty_q[1]} [gate NOR2x1 [list A $empty_n(0) B $ring_leaf]]

set filter_leaf [gate INVx1 [list A [inverted u_filter.u_reset_fanout.reset_out]]]
set filter_empty [gate NOR2x1 [list A $empty_n(1) B $filter_leaf]]
set half_n(0) [flop u_filter.empty_low_q u_filter.valid_q]
set half_n(1) [flop u_filter.empty_high_q u_filter.valid_q]
connect_next u_filter.empty_low_q  $filter_empty
connect_next u_filter.empty_high_q $filter_empty

# Camera register: the fallback colour for an empty band
for {set bit 0} {$bit < $fallback_bits} {incr bit} {
  set term [gate NOR2x1 [list A $half_n([expr {$bit / 15}]) B $active_n($bit)]]
  patch_input "u_filter.camera\[$bit\]" OR2x2 $term
}

# The OR gate adds a gate delay to the vertical pass, which ends at the
# camera register with about 76 ps of setup slack at SS. The gate and the
# two gate levels of the old cone before it take SLVT, which keeps their
# footprints and places.
proc threshold_swap {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    return 0
  }
  set master [$::db findMaster $faster]
  if {$master eq "NULL"} {
    error "no cell $faster"
  }
  $inst swapMaster $master
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        return $inst
      }
    }
  }
  return "NULL"
}

set swapped_cells [dict create]
set level {}
for {set bit 0} {$bit < $fallback_bits} {incr bit} {
  lappend level [driver_of [[[register "u_filter.camera\[$bit\]"] findITerm D] getNet]]
}
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach inst $level {
    if {$inst eq "NULL" || [dict exists $swapped_cells [$inst getName]]} {
      continue
    }
    if {[threshold_swap $inst]} {
      dict set swapped_cells [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [driver_of [$iterm getNet]]
      }
    }
  }
  set level $next
}
puts "camera register cones: [dict size $swapped_cells] cells to SLVT"

puts "ECO logic: [llength $added_cells] cells, [llength $added_flops] of them registers, [llength $patched_registers] registers patched at D"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Only gates that drove a load at the start and drive none now are removed.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || ![drives_nothing $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set driven_before 0
    foreach net_name [lindex [dict get $before $name] 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set driven_before 1
      }
    }
    if {!$driven_before} {
      continue
    }
    lappend swept $name
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
puts "swept [llength $swept] gates that drive nothing"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The new registers become scan flops before they are placed, because the
# scan twin is wider than the plain flop. The twin takes the flop's name
# and connections.
set swapped_flops {}
foreach entry $added_flops {
  lassign $entry inst reference
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    error "[$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set position [lsearch -exact $added_cells $inst]
  set added_cells [lreplace $added_cells $position $position $scan_flop]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  lappend swapped_flops [list $scan_flop $reference]
}
set added_flops $swapped_flops

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean of the cells that it connects to, found
# over a few passes for cells that connect only to new ones. Every start
# cell is locked while the new ones are legalized.
proc connected_places {inst known} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_name [$other_inst getName]
      if {[dict exists $known $other_name]} {
        lassign [dict get $known $other_name] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set known [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set known [$inst getName] [$inst getLocation]
  }
}
set waiting $added_cells
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set place [connected_places $inst $known]
    if {$place eq ""} {
      lappend still $inst
    } else {
      dict set known [$inst getName] $place
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells connect to no placed cell"
}
foreach inst $added_cells {
  $inst setLocation {*}[dict get $known [$inst getName]]
  $inst setPlacementStatus PLACED
}

proc report_moved {step} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
      puts "moved at $step: $name [[$inst getMaster] getName] [dict get $::status $name] [$inst getPlacementStatus] [lindex [dict get $::before $name] 1] -> [$inst getLocation]"
    }
  }
}

proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status $name]} {
      $inst setPlacementStatus [dict get $::status $name]
    }
  }
}

report_moved "logic"
lock_start_cells
detailed_placement
unlock_start_cells
report_moved "first placement"

# ----------------------------------------------------------------------------
# Clock and scan connections
# ----------------------------------------------------------------------------

# The clock branch of a register: the clock gate or port that its clock pin
# reaches through buffers and inverters.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each new register joins the leaf net of the nearest register on its
# reference register's branch, and takes that register's scan enable.
set flops_by_branch [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![dict exists $before [$inst getName]]} {
    continue
  }
  if {![is_scan_flop $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  dict lappend flops_by_branch [clock_branch $inst] $inst
}
foreach entry $added_flops {
  lassign $entry inst reference
  set branch_name [clock_branch $reference]
  set nearest "NULL"
  foreach candidate [dict get $flops_by_branch $branch_name] {
    set gap [distance $inst $candidate]
    if {$nearest eq "NULL" || $gap < $nearest_gap} {
      set nearest $candidate
      set nearest_gap $gap
    }
  }
  [$inst findITerm CLK] connect [pin_net $nearest CLK]
  [$inst findITerm SE] connect [pin_net $nearest SE]
  puts [format "%-55s clock %-28s beside %s" [$inst getName] [[pin_net $nearest CLK] getName] [$nearest getName]]
}

# Each new register goes into the shortest chain of its clock, between the
# two neighbours that add the least wire. A synchronizer's stages stay
# together.
proc chain_clock_of {inst} {
  return [clock_source [$inst findITerm CLK]]
}

foreach entry $added_flops {
  set inst  [lindex $entry 0]
  set clock [chain_clock_of $inst]
  set shortest ""
  dict for {chain chain_clock} $chain_clocks {
    if {$chain_clock ne $clock} {
      continue
    }
    set length [llength [dict get $chains $chain]]
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $chain
      set shortest_length $length
    }
  }
  if {$shortest eq ""} {
    error "no chain for clock $clock of [$inst getName]"
  }
  set names [dict get $chains $shortest]
  set best ""
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set previous [$block findInst [lindex $names $position]]
    set next     [$block findInst [lindex $names [expr {$position + 1}]]]
    if {[regexp $sync_first_pattern [$previous getName]]} {
      continue
    }
    set cost [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  set next [$block findInst [lindex $names [expr {$best + 1}]]]
  set scan_net [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [pin_net $inst QN]
  dict set chains $shortest [linsert $names [expr {$best + 1}] [$inst getName]]
}
dict for {chain names} $chains {
  puts [format "chain %2d  %-5s %4d registers" $chain [dict get $chain_clocks $chain] [llength $names]]
}

# ----------------------------------------------------------------------------
# Repair of the changed cones
# ----------------------------------------------------------------------------

# Every start cell, and every start net whose pins are unchanged, is held,
# so that the repair sizes and buffers only the new cells and the nets that
# reach them.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_nets $name]} {
    continue
  }
  if {[dict get $start_nets $name] ne [net_pins $net]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}

lock_start_cells
estimate_parasitics -placement
read_constraints
report_scenes "after the ECO logic, placement estimates"

# The scan controls are freed for the design repair, as in the flow.
set scan_control_ports {scan_en scan_mode}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_control_ports]
}
repair_design -slew_margin 20 -cap_margin 10
read_constraints
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_last_gasp}
repair_timing -setup {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
report_moved "repair"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
unlock_start_cells
report_moved "second placement"
check_placement -verbose

# ----------------------------------------------------------------------------
# Counts and incremental routing
# ----------------------------------------------------------------------------

set added     0
set resized   0
set moved     0
set touched   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location nets
    if {$master ne [lindex $now 0]} {
      incr resized
    }
    if {$location ne [lindex $now 1]} {
      incr moved
      puts "moved: $name from $location to [lindex $now 1]"
    }
  }
  # A cell that only took another threshold voltage keeps its pins.
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]
      && [regsub {_(R|L|SL)$} [lindex [dict get $before $name] 0] ""] eq [regsub {_(R|L|SL)$} [lindex $now 0] ""]} {
    continue
  }
  set nets [lindex $now 2]
  if {[dict exists $before $name]} {
    lappend nets {*}[lindex [dict get $before $name] 2]
  }
  foreach net_name $nets {
    dict set touched $net_name 1
  }
}
foreach name $swept {
  foreach net_name [lindex [dict get $before $name] 2] {
    dict set touched $net_name 1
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
  }
  incr rerouted
}

puts "ECO counts: $added cells added ([llength $added_flops] registers), [llength $swept] removed, $resized resized, $moved moved, $rerouted nets rerouted"
if {$moved > 0} {
  error "$moved start cells moved"
}

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set_thread_count [setting PTC_ROUTE_THREADS 8]
detailed_route -output_drc $stage_dir/drc.rpt
set_thread_count $thread_count

save_stage patch

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design_name.spef
read_spef  $stage_dir/$design_name.spef
read_constraints
report_design_area
report_scenes "after the ECO, extracted"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
foreach name $scenes {
  report_checks -path_delay min -scenes $name -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
