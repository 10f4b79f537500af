# ============================================================================
# check_sram_clocks.tcl   SRAM clock gates and their buffers
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set block [open_layout]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc sinks_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Port behind a net, through buffers and inverters only
proc port_behind {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Driver behind a net, through buffers and delay cells only
proc source_behind {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Each macro
# ----------------------------------------------------------------------------

# The pin's own buffer drives the pin alone, and buffers with one load
# each lead back to the macro's clock gate, whose enable comes from the
# driver of the macro's chip enable and whose test enable from scan_en.
# Repair may buffer the two enables apart, so they are compared behind
# their buffers.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set net  [[$inst findITerm clk] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    fault "$name: clock pin undriven"
    continue
  }
  set cell [[$driver getInst] getMaster]
  if {![string match BUF* [$cell getName]]} {
    fault "$name: clock pin driven by [[$driver getInst] getName] ([$cell getName]), not a buffer"
    continue
  }
  if {[sinks_of $net] != 1} {
    fault "$name: its clock buffer drives [sinks_of $net] pins"
  }

  set buffers 0
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    incr buffers
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [sinks_of $net] != 1} {
      break
    }
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    fault "$name: no clock gate drives its buffers alone"
    continue
  }
  set gate [$driver getInst]
  set enable [source_behind [[$gate findITerm ENA] getNet]]
  if {$enable eq "" || $enable ne [source_behind [[$inst findITerm ce_in] getNet]]} {
    fault "$name: gate [$gate getName] is not enabled by the chip enable's driver"
  }
  if {[port_behind [[$gate findITerm SE] getNet]] ne "scan_en"} {
    fault "$name: gate [$gate getName] does not take scan_en as its test enable"
  }
  if {[clock_source [$gate findITerm CLK]] ne "clk"} {
    fault "$name: gate [$gate getName] is not clocked from clk"
  }
  puts [format "  %-58s %d buffer%s, enable %s" $name $buffers \
    [expr {$buffers == 1 ? "" : "s"}] $enable]
}
if {$macros != 10} {
  fault "found $macros macros, expected 10"
}

verdict sram_clocks
