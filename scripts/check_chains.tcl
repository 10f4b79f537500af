# ============================================================================
# check_chains.tcl   Scan chains by clock, order, length and end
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

# Element 10 of chain 0 (pclk) and element 10 of chain 15 (clk) exchange
# scan inputs.
proc damage_chains {} {
  set block [ord::get_db_block]
  exchange_nets [[$block findInst [lindex [dict get $::chains 0] 10]] findITerm SI] \
    [[$block findInst [lindex [dict get $::chains 15] 10]] findITerm SI]
}

# Chains 2 and 3 exchange their tails after elements 10 and 50, and their
# scan outputs, so that chain 3 grows by 40 elements. The chain order is
# changed to match, so that only the lengths are at fault.
proc damage_balance {} {
  set block  [ord::get_db_block]
  set first  [dict get $::chains 2]
  set second [dict get $::chains 3]
  exchange_nets [[$block findInst [lindex $first 10]] findITerm SI] \
    [[$block findInst [lindex $second 50]] findITerm SI]
  exchange_nets [$block findBTerm "$::scan_out_port\[2\]"] [$block findBTerm "$::scan_out_port\[3\]"]
  dict set ::chains 2 [concat [lrange $first 0 9] [lrange $second 50 end]]
  dict set ::chains 3 [concat [lrange $second 0 49] [lrange $first 10 end]]
}

set block [open_layout]

# The longest chain sets the shift cycles of every pattern, so it may exceed
# the mean of all chains by this share at most.
set longest_over_mean 0.05

# Chains of one clock differ in length by at most this share of their mean,
# or by two elements.
set length_spread 0.02

# A net of the scan enable tree drives at most this many pins.
set most_enable_loads 64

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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

if {![info exists chains]} {
  fault "stage $check_stage has no chain order beside its database"
  set chains [dict create]
}

set on_chain [dict create]
set lengths  [dict create]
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
  if {$last ne "" && [regexp $sync_first_pattern $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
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
  set shortest [tcl::mathfunc::min {*}$values]
  set longest  [tcl::mathfunc::max {*}$values]
  set mean     [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
  if {$longest - $shortest > max(2, $length_spread * $mean)} {
    fault "chains of $clock run from $shortest to $longest elements"
  }
}

set all_lengths [concat {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}$all_lengths]
set mean    [expr {double([tcl::mathop::+ {*}$all_lengths]) / [llength $all_lengths]}]
set limit   [expr {int(floor((1 + $longest_over_mean) * $mean))}]
puts [format "longest chain %d, mean %.1f, %.1f%% above the mean, limit %d" $longest $mean \
  [expr {100.0 * ($longest / $mean - 1)}] $limit]
if {$longest > $limit} {
  fault "the longest chain holds $longest elements, over the limit of $limit"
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

verdict chains
