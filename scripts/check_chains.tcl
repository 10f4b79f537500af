# ============================================================================
# check_chains.tcl   Scan chains, synchronizer pairs and scan port budgets
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

proc exchange_nets {first second} {
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# Element 10 of the first chain and element 10 of the last chain of another
# clock exchange scan inputs.
proc damage_chains {} {
  set block [ord::get_db_block]
  set first [lindex $::chain_clocks 0]
  dict for {chain clock} $::chain_clocks {
    if {$clock ne [dict get $::chain_clocks $first]} {
      set last $chain
    }
  }
  exchange_nets [[$block findInst [lindex [dict get $::chains $first] 10]] findITerm SI] \
    [[$block findInst [lindex [dict get $::chains $last] 10]] findITerm SI]
  puts "chains $first and $last exchange element 10"
}

# The receiving chain takes its first elements up to the cut and the
# donor's tail from its cut on, and the donor the rest. Cuts never fall
# between the two stages of a synchronizer.
proc move_elements {receiver donor count} {
  set block   [ord::get_db_block]
  set taking  [dict get $::chains $receiver]
  set giving  [dict get $::chains $donor]
  set cut     [expr {[llength $taking] / 2}]
  set donor_cut [expr {$cut + [llength $giving] - [llength $taking] - $count}]
  while {[regexp $::sync_first_pattern [lindex $taking $cut-1]]
         || [regexp $::sync_first_pattern [lindex $giving $donor_cut-1]]} {
    incr cut
    incr donor_cut
  }
  if {$donor_cut < 1 || $donor_cut >= [llength $giving] || $cut >= [llength $taking]} {
    error "chain $donor cannot give $count elements to chain $receiver"
  }
  exchange_nets [[$block findInst [lindex $taking $cut]] findITerm SI] \
    [[$block findInst [lindex $giving $donor_cut]] findITerm SI]
  exchange_nets [$block findBTerm "$::scan_out_port\[$receiver\]"] \
    [$block findBTerm "$::scan_out_port\[$donor\]"]
  dict set ::chains $receiver [concat [lrange $taking 0 $cut-1] [lrange $giving $donor_cut end]]
  dict set ::chains $donor    [concat [lrange $giving 0 $donor_cut-1] [lrange $taking $cut end]]
}

# The longest traced chain grows to one element over the limit with
# elements of other chains of its clock, taken each time from the longest of
# them, so that the spread of that clock's chains stays within its bound and
# only the limit on the longest chain is broken. The chain order is changed
# to match.
proc damage_balance {} {
  set ::block [ord::get_db_block]
  set lengths [dict create]
  dict for {chain clock} $::chain_clocks {
    dict set lengths $chain [llength [trace_chain $chain]]
  }
  set receiver [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
  set clock    [dict get $::chain_clocks $receiver]
  set needed   [expr {[length_limit [dict values $lengths]] + 1 - [dict get $lengths $receiver]}]

  set given [dict create]
  for {set index 0} {$index < $needed} {incr index} {
    set donor -1
    dict for {chain length} $lengths {
      if {$chain != $receiver && [dict get $::chain_clocks $chain] eq $clock
          && ($donor < 0 || $length > [dict get $lengths $donor])} {
        set donor $chain
      }
    }
    if {$donor < 0} {
      error "chain $receiver has no other chain of $clock to take elements from"
    }
    dict incr lengths $donor -1
    dict incr lengths $receiver
    dict incr given $donor
  }
  dict for {donor count} $given {
    move_elements $receiver $donor $count
  }

  set clock_lengths {}
  dict for {chain length} $lengths {
    if {[dict get $::chain_clocks $chain] eq $clock} {
      lappend clock_lengths $length
    }
  }
  if {![spread_within $clock_lengths]} {
    error "chains of $clock cannot reach the limit within their spread"
  }
  puts "chain $receiver grows to [dict get $lengths $receiver] elements, taken from chains [dict keys $given]"
}

# A synchronizer's first stage and the element after its second stage
# change places, so the pair is split but the chain still shifts.
proc damage_sync {} {
  set block [ord::get_db_block]
  dict for {chain names} $::chains {
    for {set index 0} {$index + 3 < [llength $names]} {incr index} {
      if {[regexp $::sync_first_pattern [lindex $names $index]]
          && ![regexp $::sync_first_pattern [lindex $names $index+2]]} {
        break
      }
    }
    if {$index + 3 < [llength $names]} {
      break
    }
  }
  if {$index + 3 >= [llength $names]} {
    error "no synchronizer pair with two elements behind it"
  }
  lassign [lrange $names $index+1 $index+3] second next after
  set inputs [lmap name [list $second $next $after] {[$block findInst $name] findITerm SI}]
  set nets   [lmap input $inputs {$input getNet}]
  foreach input $inputs {
    $input disconnect
  }
  [lindex $inputs 0] connect [lindex $nets 2]
  [lindex $inputs 1] connect [lindex $nets 0]
  [lindex $inputs 2] connect [lindex $nets 1]
  dict set ::chains $chain [lreplace $names $index+1 $index+2 $next $second]
  puts "chain $chain: $next moved ahead of $second"
}

# The longest chain sets the shift cycles of every pattern, so it may exceed
# the mean of all chains by this share at most.
set longest_over_mean 0.05

# Chains of one clock differ in length by at most this share of their mean,
# or by two elements.
set length_spread 0.02

# A net of the scan enable tree drives at most this many pins.
set most_enable_loads 64

proc length_limit {lengths} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  return [expr {int(floor((1 + $::longest_over_mean) * $mean))}]
}

proc spread_within {lengths} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set span [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  return [expr {$span <= max(2, $::length_spread * $mean)}]
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, as {kind object inverted}
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

proc trace_chain {chain} {
  set scan_in [$::block findBTerm "$::scan_in_port\[$chain\]"]
  set scan_out_name "$::scan_out_port\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fault "chain $chain has no scan input"
    return {}
  }
  set net   [$scan_in getNet]
  set names {}
  set seen  [dict create]
  while {1} {
    set flops {}
    set ports {}
    set where [expr {[llength $names] > 0 ? "after [lindex $names end]" : "at its scan input"}]
    foreach load [scan_loads $net] {
      lassign $load kind object inverted
      if {$inverted} {
        fault "chain $chain passes an odd number of inverters $where"
      }
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports [$object getName]
      }
    }
    if {[llength $flops] > 1} {
      fault "chain $chain forks $where into [llength $flops] scan inputs"
      return $names
    }
    if {[llength $flops] == 0} {
      if {$scan_out_name ni $ports} {
        fault "chain $chain ends $where without reaching $scan_out_name"
      }
      return $names
    }
    set inst [lindex $flops 0]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      fault "chain $chain comes back to $name"
      return $names
    }
    dict set seen $name 1
    lappend names $name
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain stops at $name, whose output is open"
      return $names
    }
  }
}

# The shift constraints are read before any damage, so that the port
# budgets below are timed on the damaged layout. PTC_SHIFT_SDC may name
# another copy of them.
set block [open_layout {read_sdc $shift_sdc_file}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

if {![info exists chains]} {
  fault "stage $check_stage has no chain order beside its database"
  set chains [dict create]
}

set on_chain   [dict create]
set lengths    [dict create]
set sync_pairs 0
puts "chain  clock  length  last element"
dict for {chain clock} $chain_clocks {
  set names [trace_chain $chain]
  set foreign {}
  foreach name $names {
    if {[dict exists $on_chain $name]} {
      fault "$name is on chains [dict get $on_chain $name] and $chain"
    }
    dict set on_chain $name $chain
    set source [clock_source [[$block findInst $name] findITerm CLK]]
    if {$source ne $clock} {
      lappend foreign "$name ($source)"
    }
  }
  if {[llength $foreign] > 0} {
    fault "chain $chain of $clock holds [llength $foreign] registers of other clocks, such as [lindex $foreign 0]"
  }
  set last [lindex $names end]
  puts [format "%5d  %-5s  %6d  %s" $chain $clock [llength $names] $last]

  # The RTL names a synchronizer's stages first_stage and sync_out.
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {![regexp $sync_first_pattern $name]} {
      continue
    }
    incr sync_pairs
    regsub {\.first_stage} $name {.sync_out} second
    if {[$block findInst $second] eq "NULL"} {
      fault "synchronizer stage $name has no second stage $second"
    } elseif {[lindex $names $index+1] ne $second} {
      set next [lindex $names $index+1]
      fault "chain $chain follows the synchronizer stage $name with [expr {$next eq "" ? "its scan output" : $next}]"
    }
  }
  if {[dict exists $chains $chain] && [dict get $chains $chain] ne $names} {
    set expected [dict get $chains $chain]
    for {set index 0} {$index < [llength $expected]} {incr index} {
      if {[lindex $expected $index] ne [lindex $names $index]} {
        break
      }
    }
    fault "chain $chain leaves its order at position $index: [lindex $names $index] for [lindex $expected $index]"
  } elseif {![dict exists $chains $chain]} {
    fault "chain $chain is missing from the chain order"
  }
  dict lappend lengths $clock [llength $names]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

dict for {clock values} $lengths {
  if {![spread_within $values]} {
    fault "chains of $clock run from [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] elements"
  }
}

set all_lengths [concat {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}$all_lengths]
set mean    [expr {double([tcl::mathop::+ {*}$all_lengths]) / [llength $all_lengths]}]
set limit   [length_limit $all_lengths]
puts [format "longest chain %d, mean %.1f, %.1f%% above the mean, limit %d" $longest $mean \
  [expr {100.0 * ($longest / $mean - 1)}] $limit]
if {$longest > $limit} {
  fault "the longest chain holds $longest elements, over the limit of $limit"
}

puts "$sync_pairs synchronizer pairs on chains"
if {$sync_pairs == 0} {
  fault "no chain element matches the synchronizer pattern"
}

set missing {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
puts "[dict size $on_chain] scan flops on chains"
if {[llength $missing] > 0} {
  fault "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan enable pin is reached from the port through buffers or pairs of
# inverters, and no net of that tree drives too many pins.
set reached   [dict create]
set worst     0
set pending   [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] $inverted
    }
  }
  set worst [expr {max($worst, $loads)}]
}
puts "scan enable tree: [dict size $reached] enable pins, at most $worst pins a net"
if {$worst > $most_enable_loads} {
  fault "a net of the scan enable tree drives $worst pins"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $reached $name]} {
    fault "the scan enable of $name is not fed from $scan_enable_port"
  } elseif {[dict get $reached $name]} {
    fault "the scan enable of $name is inverted"
  }
}

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

# Each scan port is budgeted on its chain's clock in the shift constraints:
# paths from scan_in[i] are launched and paths to scan_out[i] captured by it.
# A path that ends under a path delay exception has no capture clock, so the
# clock of its output delay is read from the path report.
proc budget_clocks {direction port} {
  set clocks {}
  foreach path [find_timing_paths $direction [get_ports $port] -path_delay max \
      -group_path_count 100 -endpoint_path_count 4] {
    if {$direction eq "-from"} {
      set clock [get_property $path startpoint_clock]
    } else {
      set clock [get_property $path endpoint_clock]
    }
    if {$clock ne ""} {
      lappend clocks [get_full_name $clock]
      continue
    }
    sta::redirect_string_begin
    report_checks $direction [get_ports $port] -path_delay max -group_path_count 100
    set report [sta::redirect_string_end]
    foreach {match name} [regexp -all -inline {port clocked by (\S+)\)} $report] {
      lappend clocks $name
    }
  }
  return [lsort -unique $clocks]
}

puts "chain  clock  scan_in  scan_out"
dict for {chain clock} $chain_clocks {
  set launch  [budget_clocks -from "$scan_in_port\[$chain\]"]
  set capture [budget_clocks -to "$scan_out_port\[$chain\]"]
  puts [format "%5d  %-5s  %-7s  %s" $chain $clock [join $launch ,] [join $capture ,]]
  if {$launch ne $clock} {
    fault "$scan_in_port\[$chain\] of a $clock chain is budgeted on '[join $launch ,]'"
  }
  if {$capture ne $clock} {
    fault "$scan_out_port\[$chain\] of a $clock chain is budgeted on '[join $capture ,]'"
  }
}

verdict chains
