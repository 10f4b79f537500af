# ============================================================================
# check_fanout.tcl   Registers that feed more than 24 loads
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]
set most_loads 24

# Loads are counted through buffers and inverters, so a register whose net
# the repair has split into a tree still counts every pin that it feeds.
proc loads {net} {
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
        incr count [loads [$output getNet]]
      }
    }
  }
  return $count
}

set registers 0
set heavy     {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set count [loads [$iterm getNet]]
    if {$count > $most_loads} {
      lappend heavy [list [$inst getName] $count]
    }
  }
}

puts "$registers registers, [llength $heavy] with more than $most_loads loads"
foreach entry [lsort -integer -decreasing -index 1 $heavy] {
  lassign $entry name count
  fault [format "%-70s %5d loads" $name $count]
}

verdict fanout
