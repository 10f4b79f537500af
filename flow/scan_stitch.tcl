# ============================================================================
# scan_stitch.tcl   First placement and scan chains by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage scan
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file join $flow_dir spares.tcl]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Flop whose data input the given output pin feeds, through buffers and
# inverters
proc next_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $inst]} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [next_flop [$inst findITerm Y]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

# A synchronizer's first stage is stitched together with its second stage,
# which follows it in the chain, so that no chain ends on a first stage.
set flops_by_clock [dict create]
set paired [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $sync_first_pattern $name]} {
    continue
  }
  set second [next_flop [$inst findITerm QN]]
  if {$second eq "NULL"} {
    error "synchronizer stage $name feeds no flop"
  }
  dict set paired $name [$second getName]
  dict set paired [$second getName] ""
}

# The two spare flops of an island are stitched together too, first 0, then 1.
proc is_spare_pair {name} {
  return [expr {[regexp $::spare_pattern $name -> island kind index] && $kind eq "flop" && $index eq "0"}]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_spare_pair $name]} {
    regsub {_0$} $name _1 twin
    dict set paired $name $twin
    dict set paired $twin ""
  }
}

foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $paired $name] && [dict get $paired $name] eq ""} {
    continue
  }
  set members [list $name]
  if {[dict exists $paired $name]} {
    lappend members [dict get $paired $name]
  }
  set clock [clock_source [$inst findITerm CLK]]
  foreach member $members {
    set member_clock [clock_source [[$block findInst $member] findITerm CLK]]
    if {$member_clock ne $clock} {
      error "synchronizer stages $members are clocked from $clock and $member_clock"
    }
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $x $y $members]
}

foreach clock [dict keys $flops_by_clock] {
  set count 0
  foreach unit [dict get $flops_by_clock $clock] {
    incr count [llength [lindex $unit 2]]
  }
  puts [format "%-6s %6d scan flops" $clock $count]
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni [dict values $chain_clocks]} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops are clocked from $clock, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of a clock are cut into strips of equal flop count from west to
# east, one strip a chain, in the order of the chain numbers. Each chain runs
# north along the west half of its strip and back south along the east half,
# so that it starts and ends at the south end of its strip. Only strips that
# reach the south edge end near the scan pins. The pclk registers lie in the
# north-west, so the pclk chains end far north of theirs.
#
# A spare pair never starts or ends a chain: its flops take only constants in
# func mode, so as a head it would be an untimed register. The nearest unit
# of another kind takes its place.
proc snake {units} {
  set by_x  [lsort -integer -index 0 $units]
  set half  [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order [concat $north $south]

  set first 0
  while {[is_spare_pair [lindex $order $first 2 0]]} {
    incr first
  }
  set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
  set last [expr {[llength $order] - 1}]
  while {[is_spare_pair [lindex $order $last 2 0]]} {
    incr last -1
  }
  set order [linsert [lreplace $order $last $last] end [lindex $order $last]]

  set names {}
  foreach unit $order {
    lappend names {*}[lindex $unit 2]
  }
  return $names
}

set chains [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set indices {}
  dict for {chain chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend indices $chain
    }
  }
  set units [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }

  # A synchronizer pair stays whole, so a strip may end one flop late.
  set count [llength $indices]
  set strip 0
  set taken 0
  set members {}
  foreach unit $units {
    lappend members $unit
    incr taken [llength [lindex $unit 2]]
    if {$strip < $count - 1 && $taken >= ($strip + 1) * $total / $count} {
      dict set chains [lindex $indices $strip] [snake $members]
      set members {}
      incr strip
    }
  }
  dict set chains [lindex $indices $strip] [snake $members]
}

set ordered [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  dict set ordered $chain [dict get $chains $chain]
}
set chains $ordered

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    error "scan input of [$inst getName] is already connected"
  }
  $iterm connect $net
}

# Tie cells and the buffers behind them are removed once the scan outputs no
# longer need them.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set input_net "NULL"
  set input [$driver findITerm A]
  if {$input ne "NULL"} {
    set input_net [$input getNet]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    remove_unloaded $input_net
  }
}

set released {}
dict for {chain names} $chains {
  set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan ports"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  foreach name $names {
    set inst [$block findInst $name]
    connect_scan_input $inst $net
    set net [output_net $inst]
  }

  # The scan output keeps its port buffer, which now takes the last flop.
  set port_net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lappend released [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      lappend released $port_net
    }
    $scan_out disconnect
    $scan_out connect $net
  }
}
foreach net [lsort -unique $released] {
  remove_unloaded $net
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops are on no chain"
}

puts "chain  clock  length"
set lengths {}
dict for {chain names} $chains {
  puts [format "%5d  %-5s  %6d" $chain [dict get $chain_clocks $chain] [llength $names]]
  lappend lengths [llength $names]
}
set mean    [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "longest chain %d, mean %.1f, %.1f%% above the mean" $longest $mean \
  [expr {100.0 * ($longest / $mean - 1)}]]

save_stage stitch
