# ============================================================================
# polarity.tcl   Output sync polarity on spare cells, metal only
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# PTC_POLARITY_STEP plan prints the mapping and its timing without saving;
# edit saves the rewired database for the routing session.
set step      [setting PTC_POLARITY_STEP edit]
set base_dir  [file normalize [setting PTC_ECO_BASE $project_dir/build/ptc/final]]
set stage_dir $build_dir/patch

# Final DEF of release 1.3, run 13
set base_checksum b1bd370414b46a149d7a9bdf1a288b77

set checksum [lindex [exec md5sum $base_dir/$design_name.def] 0]
if {$checksum ne $base_checksum} {
  error "the rebuilt base DEF has checksum $checksum, not release 1.3's $base_checksum"
}
puts "base DEF checksum $checksum equals release 1.3's"

foreach lib [liberty_files $timing_corner] {
  read_liberty $lib
}
read_db $base_dir/$design_name.odb
set chains [read_chains $base_dir/chains.txt]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries on the base netlist
# ----------------------------------------------------------------------------

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
    dict set registers [string map {\\ ""} $rtl_name] $inst
  }
}

proc register {rtl_name} {
  if {![dict exists $::registers $rtl_name]} {
    error "no register $rtl_name in the base layout"
  }
  return [dict get $::registers $rtl_name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_cell {net {pattern *}} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc cell_place {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

# The write of CTRL loads ENABLE through an AO33 whose hold term takes the
# inverted load and whose load term takes the load, an inverter apart.
set enable_gate [driver_cell [pin_net [register {u_apb_regs.staged_flat[0]}] D] AO33*]
set ctrl_load   ""
foreach iterm [input_pins $enable_gate] {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inverted [pin_net [$driver getInst] A]
  if {$inverted in [lmap pin [input_pins $enable_gate] {$pin getNet}]} {
    set ctrl_load   [$iterm getNet]
    set ctrl_hold   $inverted
  }
}
if {$ctrl_load eq ""} {
  error "no CTRL load term at [$enable_gate getName]"
}

# The read of ENABLE is gated by two nets whose OR is the inverted read
# decode of offset 0x000 in the setup phase.
set enable_n [pin_net [register {u_apb_regs.staged_flat[0]}] QN]
set read_gate ""
foreach iterm [$enable_n getITerms] {
  if {[$iterm isInputSignal] && [string match OA332* [[[$iterm getInst] getMaster] getName]]} {
    set read_gate [$iterm getInst]
    set group [string index [[$iterm getMTerm] getName] 0]
  }
}
if {$read_gate eq ""} {
  error "no OA332 reads ENABLE"
}
set ctrl_read_n {}
foreach iterm [input_pins $read_gate] {
  if {[string index [[$iterm getMTerm] getName] 0] eq $group && [$iterm getNet] ne $enable_n} {
    lappend ctrl_read_n [$iterm getNet]
  }
}
if {[llength $ctrl_read_n] != 2} {
  error "the read term of ENABLE has [llength $ctrl_read_n] decode nets, not 2"
}

# Read data registers of CTRL[3:2] and the read leaf behind their mask
foreach bit {2 3} {
  set read_register($bit) [register "u_apb_regs.apb_prdata\[$bit\]"]
  set read_next($bit)     [pin_net $read_register($bit) D]
}
set read_leaf_n [pin_net [register {u_apb_regs.g_branch[2].u_reset_fanout.reset_out[17]}] QN]

# Staged leaf: the last FALLBACK leaf of the APB tree
set staged_leaf_n [pin_net [register {u_apb_regs.u_fallback_fanout.reset_out[2]}] QN]

# Write data, taken where the input tree carries it uninverted nearest the
# staged CTRL register
proc port_tree {port} {
  set net   [[$::block findBTerm $port] getNet]
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [pin_net $inst Y]
      set next   [list $output [expr {$inversions + [string match INV* $master]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

proc write_data {bit near} {
  set best ""
  foreach entry [port_tree "apb_pwdata\[$bit\]"] {
    lassign $entry net inversions
    set driver [driver_of $net]
    if {$inversions % 2 != 0 || $driver eq "NULL"} {
      continue
    }
    set distance [manhattan [cell_place [$driver getInst]] $near]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "apb_pwdata\[$bit\] has no uninverted net behind a cell"
  }
  return [lindex $best 0]
}

proc manhattan {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

set ctrl_place [cell_place [register {u_apb_regs.staged_flat[0]}]]
set write_data(2) [write_data 2 $ctrl_place]
set write_data(3) [write_data 3 $ctrl_place]

# The active set's clock gate opens on the copy or the control leaf. Its
# enable gate takes the control leaf, uninverted, at B1.
set copy_enable  [pin_net [$block findInst u_shadow.u_active_gate.u_cell] ENA]
set enable_logic [driver_cell $copy_enable AO32*]
set control_leaf [pin_net $enable_logic B1]
set leaf_inverter [driver_cell $control_leaf INV*]
if {[pin_net $leaf_inverter A] ne [pin_net [register {u_shadow.u_reset_fanout_high.reset_out[15]}] QN]} {
  error "the active gate's enable does not take the core control leaf"
}

# Output registers: each takes its delayed sync, inverted, on a NOR2 with
# the reset leaf.
foreach {sync index} {hsync 1 vsync 2} {
  set sync_n($sync)    [pin_net [register "u_blend.sync_delay\[30\]\[$index\]"] QN]
  set output_gate($sync) [driver_cell [pin_net [register "u_blend.px_out_$sync"] D] NOR2*]
  set output_pin($sync) ""
  foreach iterm [input_pins $output_gate($sync)] {
    if {[$iterm getNet] eq $sync_n($sync)} {
      set output_pin($sync) $iterm
    }
  }
  if {$output_pin($sync) eq ""} {
    error "px_out_$sync does not take sync_delay\[30\]\[$index\] at its reset gate"
  }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# spares: island -> kind -> list of free instances, lowest index first
set spares [dict create]
set island_place [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp $spare_pattern [$inst getName] -> island kind index]} {
    continue
  }
  set members [expr {[dict exists $spares $island $kind] ? [dict get $spares $island $kind] : {}}]
  dict set spares $island $kind [concat $members [list $inst]]
  dict lappend island_place $island [cell_place $inst]
}
dict for {island places} $island_place {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  dict set island_place $island [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc flop_clock {inst} {
  return [[lindex [[pin_net $inst CLK] getBTerms] 0] getName]
}

# Nearest island with a free cell of the kind, and of the clock for flops
proc take_spare {kind place {clock ""}} {
  set best ""
  dict for {island kinds} $::spares {
    if {![dict exists $kinds $kind]} {
      continue
    }
    foreach inst [dict get $kinds $kind] {
      if {$clock ne "" && [clock_source [$inst findITerm CLK]] ne $clock} {
        continue
      }
      set distance [manhattan [dict get $::island_place $island] $place]
      if {$best eq "" || $distance < [lindex $best 1] - 1e-6} {
        set best [list $inst $distance $island]
      }
      break
    }
  }
  if {$best eq ""} {
    error "no free spare $kind $clock"
  }
  lassign $best inst distance island
  set free [dict get $::spares $island $kind]
  dict set ::spares $island $kind [lsearch -all -inline -not -exact $free $inst]
  return $inst
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Signals of the change, by name: existing nets first, then the outputs of
# the spares as they are taken.
set signals [dict create \
  ctrl_load     $ctrl_load \
  ctrl_hold     $ctrl_hold \
  read_select_a [lindex $ctrl_read_n 0] \
  read_select_b [lindex $ctrl_read_n 1] \
  read_leaf_n   $read_leaf_n \
  read_next_2   $read_next(2) \
  read_next_3   $read_next(3) \
  staged_leaf_n $staged_leaf_n \
  write_data_2  $write_data(2) \
  write_data_3  $write_data(3) \
  copy_enable   $copy_enable \
  control_leaf  $control_leaf \
  hsync_n       $sync_n(hsync) \
  vsync_n       $sync_n(vsync)]

# Fixed places that the spares are taken near
set anchors [dict create \
  staged     [cell_place [register {u_apb_regs.staged_flat[0]}]] \
  read_2     [cell_place $read_register(2)] \
  read_3     [cell_place $read_register(3)] \
  gate       [cell_place $enable_logic] \
  hsync_out  [cell_place $output_gate(hsync)] \
  vsync_out  [cell_place $output_gate(vsync)]]

# Each entry: name, kind, clock (flops), anchors, then pin and signal pairs.
# A flop's output is its QN, named NAME_n. The active bits and the outputs
# are taken first, since they are timed on clk.
set mapping {
  active_h      flop  clk  {gate}              {}
  active_v      flop  clk  {gate}              {}
  staged_h      flop  pclk {staged}            {}
  staged_v      flop  pclk {staged}            {}
  copy_n        inv   {}   {gate active_h}     {A copy_enable}
  load_h        nor2  {}   {gate active_h}     {A staged_h_n B control_leaf}
  load_v        nor2  {}   {gate active_v}     {A staged_v_n B control_leaf}
  active_h_q    inv   {}   {active_h}          {A active_h_n}
  active_v_q    inv   {}   {active_v}          {A active_v_n}
  active_h_d    ao22  {}   {active_h}          {A1 copy_enable A2 load_h B1 copy_n B2 active_h_q}
  active_v_d    ao22  {}   {active_v}          {A1 copy_enable A2 load_v B1 copy_n B2 active_v_q}
  hsync_out     xor2  {}   {hsync_out}         {A hsync_n B active_h_q}
  vsync_out     xor2  {}   {vsync_out}         {A vsync_n B active_v_q}
  staged_leaf   inv   {}   {staged staged_h}   {A staged_leaf_n}
  write_load    nor2  {}   {staged staged_h}   {A ctrl_hold B staged_leaf}
  write_hold    nor2  {}   {staged staged_h}   {A ctrl_load B staged_leaf}
  staged_h_q    inv   {}   {staged_h}          {A staged_h_n}
  staged_v_q    inv   {}   {staged_v}          {A staged_v_n}
  staged_h_d    ao22  {}   {staged_h}          {A1 write_load A2 write_data_2 B1 write_hold B2 staged_h_q}
  staged_v_d    ao22  {}   {staged_v}          {A1 write_load A2 write_data_3 B1 write_hold B2 staged_v_q}
  read_select   nor2  {}   {read_2 read_3}     {A read_select_a B read_select_b}
  read_open_n   nand2 {}   {read_2 read_3}     {A read_select B read_leaf_n}
  read_next_2_n inv   {}   {read_2}            {A read_next_2}
  read_next_3_n inv   {}   {read_3}            {A read_next_3}
  read_2        oai21 {}   {read_2}            {A1 read_open_n A2 staged_h_n B read_next_2_n}
  read_3        oai21 {}   {read_3}            {A1 read_open_n A2 staged_v_n B read_next_3_n}
}

# Data inputs of the spare flops, and the existing pins that move onto
# outputs of the change: the output registers' reset gates and the read
# data registers
set flop_data [dict create \
  active_h active_h_d active_v active_v_d staged_h staged_h_d staged_v staged_v_d]
set sinks [dict create \
  hsync_out [list $output_pin(hsync)] \
  vsync_out [list $output_pin(vsync)] \
  read_2    [list [$read_register(2) findITerm D]] \
  read_3    [list [$read_register(3) findITerm D]]]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_nets  [dict create]
set start_cells [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Spare gates and tie nets are dont_touch, which stops every edit of their
# pins. It is lifted for the edit and set again before the database is
# written.
set lifted {}

proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}

proc move_pin {iterm net} {
  lift [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift $old
    $iterm disconnect
  }
  lift $net
  $iterm connect $net
}

proc signal {name} {
  if {![dict exists $::signals $name]} {
    error "signal $name is not made yet"
  }
  return [dict get $::signals $name]
}

set used {}
foreach {name kind clock places pins} $mapping {
  set points {}
  foreach place $places {
    if {[dict exists $anchors $place]} {
      lappend points [dict get $anchors $place]
    } else {
      lappend points [cell_place [dict get $used $place]]
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set inst [take_spare $kind [list $x $y] $clock]
  dict set used $name $inst

  if {$kind eq "flop"} {
    dict set signals ${name}_n [pin_net $inst QN]
    continue
  }
  foreach {pin source} $pins {
    move_pin [$inst findITerm $pin] [signal $source]
  }
  set output [odb::dbNet_create $block polarity_$name]
  move_pin [$inst findITerm Y] $output
  dict set signals $name $output
}

dict for {flop data} $flop_data {
  move_pin [[dict get $used $flop] findITerm D] [signal $data]
}
dict for {name iterms} $sinks {
  foreach iterm $iterms {
    move_pin $iterm [signal $name]
  }
}

foreach object $lifted {
  $object setDoNotTouch 1
}

# Every output of the change drives a load.
dict for {name inst} $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set loads [llength [lsearch -all [lmap member [[$iterm getNet] getITerms] {$member isInputSignal}] 1]]
    if {$loads == 0} {
      error "$name ([$inst getName]) drives nothing"
    }
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set added   0
set removed 0
set moved   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  lassign [cell_state $inst] now_master now_location now_orient now_status
  if {$master ne $now_master} {
    incr resized
  }
  if {$location ne $now_location || $orient ne $now_orient || $status ne $now_status} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend rerouted $name
  }
}
set rerouted [lsort $rerouted]

puts "ECO counts: $added cells added, $removed removed, $moved moved, $resized resized, [dict size $used] spares used, [llength $rerouted] nets rerouted"
if {$added + $removed + $moved + $resized > 0} {
  error "the change is not metal only"
}

# ----------------------------------------------------------------------------
# Mapping report
# ----------------------------------------------------------------------------

# Wire model of the specification, section 11.2: the driver's load slope
# times 0.173 fF/um. Drivers of x1 strength are taken at NAND2x1's slope.
set wire_cap 0.173
set slopes [dict create NAND2x2 2.80 NOR2x2 2.88 INVx2 2.96 XOR2x2 3.05 AO22x2 3.07 BUFx4 1.78]

proc slope_of {master} {
  regsub {_ASAP7.*$} $master "" cell
  if {[dict exists $::slopes $cell]} {
    return [dict get $::slopes $cell]
  }
  return 5.40
}

# Loads of a register's output, through buffers and inverters, as the own
# fanout check counts them
proc tree_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [tree_loads [$output getNet]]
      }
    }
  }
  return $count
}

# Register behind a net through buffers and inverters, or none
proc root_register {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB[0-9])} $master]} {
      return ""
    }
    set net [pin_net $inst A]
  }
}

set ::clock_tree_built 1
read_sdc [setting PTC_POLARITY_SDC $sdc_file]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc pin_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return "-"
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    return "-"
  }
  return [format "%.1f" $slack]
}

set report [open $stage_dir/mapping.txt w]
puts $report [format "%-14s %-22s %-5s %-6s %-14s %-16s %7s %7s %8s %6s %s" \
  change spare pin island signal driver um wire_ps slack_ps loads register]
foreach {name kind clock places pins} $mapping {
  set inst [dict get $used $name]
  regexp $spare_pattern [$inst getName] -> island
  if {$kind eq "flop"} {
    set pins [list D [dict get $flop_data $name]]
  }
  foreach {pin source} $pins {
    set iterm  [$inst findITerm $pin]
    set net    [$iterm getNet]
    set driver [driver_of $net]
    set distance [manhattan [cell_place [$driver getInst]] [cell_place $inst]]
    set wire   [expr {[slope_of [[[$driver getInst] getMaster] getName]] * $wire_cap * $distance}]
    set root   [root_register $net]
    set register "-"
    if {$root ne ""} {
      set register "[$root getName] [tree_loads [pin_net $root QN]]"
    }
    set direct [llength [lsearch -all [lmap member [$net getITerms] {$member isInputSignal}] 1]]
    puts $report [format "%-14s %-22s %-5s %-6s %-14s %-16s %7.1f %7.1f %8s %6d %s" \
      $name [$inst getName] $pin $island $source [[$driver getInst] getName] $distance $wire \
      [pin_slack $iterm] $direct $register]
  }
}
dict for {name iterms} $sinks {
  foreach iterm $iterms {
    set driver [driver_of [$iterm getNet]]
    set distance [manhattan [cell_place [$driver getInst]] [cell_place [$iterm getInst]]]
    set wire [expr {[slope_of [[[$driver getInst] getMaster] getName]] * $wire_cap * $distance}]
    puts $report [format "%-14s %-22s %-5s %-6s %-14s %-16s %7.1f %7.1f %8s %6d %s" \
      $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] - $name [[$driver getInst] getName] \
      $distance $wire [pin_slack $iterm] 1 -]
  }
}
close $report
puts [exec cat $stage_dir/mapping.txt]

set list_file [open $stage_dir/used_spares.txt w]
dict for {name inst} $used {
  puts $list_file "[$inst getName] $name"
}
close $list_file
set list_file [open $stage_dir/rerouted_nets.txt w]
puts $list_file [join $rerouted \n]
close $list_file
puts "rerouted nets: [join $rerouted { }]"

report_tns
report_wns
report_worst_slack -min

if {$step eq "plan"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Database for the routing session
# ----------------------------------------------------------------------------

# The changed nets lose their wires, which the routing session makes again
# with every other wire held.
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_stage patch

# DEF carries no dont_touch, so the list goes beside it.
set list_file [open $stage_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list_file "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list_file "net [$net getName]"
  }
}
close $list_file
