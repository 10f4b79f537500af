# ============================================================================
# open_gate_liberty.tcl   Run-time copy of a kit library for timing scan shift
# ============================================================================
# tclsh flow/open_gate_liberty.tcl KIT_LIBRARY COPY
#
# The kit's integrated clock gates give GCLK a falling-only arc under the
# condition "(ENA) + (!ENA * SE)" beside an unconditional arc for both
# edges. Where the test enable SE is held at 1, as the block's own shift
# constraints hold scan_en, that condition is constant true, and the timer
# then takes the conditional arc alone: no rising edge passes the gate, and
# the registers behind it are left untimed. Sign-off reads the gates without
# that condition. This copy drops every condition of a clock gate's delay
# arc that a test enable held at 1 makes true whatever the enable, so that
# the block's own constraints time shift mode as sign-off does. The copy is
# made at run time in the build folder and is never committed. The hand-off
# constraints need no copy (flow/handoff_sdc.tcl).

if {$argc != 2} {
  error "usage: tclsh open_gate_liberty.tcl KIT_LIBRARY COPY"
}
lassign $argv source_file copy_file

set handle [open $source_file]
set text [read $handle]
close $handle

# Value of a Liberty condition for the given pin values
proc condition_value {condition values} {
  set expression [string map {+ || * && ! !} $condition]
  foreach {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  if {[regexp {[A-Za-z_]} $expression]} {
    error "condition '$condition' names a pin other than [dict keys $values]"
  }
  return [expr $expression]
}

set out ""
set at 0
set dropped 0
set gates 0
foreach cell [regexp -all -indices -inline {cell\s*\(\s*"?ICG[A-Za-z0-9_]*"?\s*\)\s*\{} $text] {
  lassign $cell from to
  incr gates
  # The cell ends at its matching brace.
  set depth 0
  for {set end $to} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set body [string range $text $from $end]
  # Conditions of the delay arcs only (checks keep theirs): timing groups
  # hold no braces but those of their tables, so the type and the condition
  # stand before the first table.
  set kept ""
  set inner 0
  foreach group [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{[^\{]*} $body] {
    lassign $group group_from group_to
    set head [string range $body $group_from $group_to]
    set type combinational
    regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $head -> type
    if {[string match combinational* $type] && [regexp -indices {\n[ \t]*when\s*:\s*"([^"]*)"\s*;[^\n]*} $head line condition]} {
      set condition [string range $head {*}$condition]
      set held_open 1
      foreach enable {0 1} {
        foreach clock {0 1} {
          if {![condition_value $condition [list CLK $clock ENA $enable SE 1]]} {
            set held_open 0
          }
        }
      }
      if {$held_open} {
        set head [string replace $head {*}$line]
        incr dropped
      }
    }
    append kept [string range $body $inner $group_from-1] $head
    set inner [expr {$group_to + 1}]
  }
  append kept [string range $body $inner end]
  append out [string range $text $at $from-1] $kept
  set at [expr {$end + 1}]
}
append out [string range $text $at end]

if {$gates > 0 && $dropped == 0} {
  error "$source_file: $gates clock gates, but no arc condition that a held test enable makes true"
}
set handle [open $copy_file w]
puts -nonewline $handle $out
close $handle
puts "[file tail $copy_file]: $dropped arc conditions dropped in $gates clock gates"
