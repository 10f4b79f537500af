# ============================================================================
# handoff_sdc.tcl   Hand-off constraints with their reference registers
# ============================================================================

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be given"
  }
  return $::env($name)
}

set step     [env_value PTC_SDC_STEP]
set sdc_file [env_value PTC_SDC_SOURCE]
set mode     [file rootname [file tail $sdc_file]]

proc read_text {file_name} {
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  return $text
}

# Clocks whose mean arrival the constraints ask for
set call_pattern {\[at_mean_arrival\s+([A-Za-z_][A-Za-z0-9_]*)\s*\]}
set source_text  [read_text $sdc_file]
set clocks       [lsort -unique [lmap {match clock} [regexp -all -inline $call_pattern $source_text] {set clock}]]
if {[regexp -all {at_mean_arrival} $source_text] != [regexp -all $call_pattern $source_text]} {
  error "$sdc_file: at_mean_arrival is called with something other than a clock name"
}

# ----------------------------------------------------------------------------
# Reference registers at one corner
# ----------------------------------------------------------------------------

# The sign-off procedures pick the registers themselves, in the timer that
# sign-off uses and with one mode and one corner loaded, as sign-off times
# the block. They are called again once the constraints are read, which
# gives the same registers, since the input delays do not move the clock.
if {$step eq "resolve"} {
  foreach library [env_value PTC_VIEW_LIBRARIES] {
    read_liberty $library
  }
  read_verilog [env_value PTC_VIEW_NETLIST]
  link_design  [env_value PTC_TOP]
  read_spef    [env_value PTC_VIEW_SPEF]

  set ::clock_tree_built 1
  read_sdc $sdc_file

  set output [open [env_value PTC_SDC_REFERENCES] w]
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $clock gave no reference register: $words"
    }
    set pin [get_full_name [lindex $words $at+1]]
    puts "$mode: $clock counts from $pin"
    puts $output [list $clock $pin]
  }
  close $output
  exit
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

if {$step ne "assemble"} {
  error "PTC_SDC_STEP is '$step', not resolve or assemble"
}

set corners {}
foreach corner {SS FF} {
  set table {}
  foreach line [split [read_text [env_value PTC_SDC_REFERENCES_$corner]] \n] {
    if {[llength $line] == 2} {
      dict set table {*}$line
    }
  }
  foreach clock $clocks {
    if {![dict exists $table $clock]} {
      error "no $corner reference register for $clock"
    }
  }
  dict set corners $corner $table
}

set output_file [env_value PTC_SDC_OUTPUT]
set name [file tail $output_file]

# The source's banner is replaced, and its sourcing of the sign-off
# procedures gives way to the table of reference registers.
set lines [split [string trimright $source_text \n] \n]
while {[llength $lines] > 0 && [string match #* [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
while {[llength $lines] > 0 && [string trim [lindex $lines 0]] eq ""} {
  set lines [lrange $lines 1 end]
}

set table_lines {}
lappend table_lines "# Registers at the mean clock arrival of the final layout, by corner. The"
lappend table_lines "# corner is the one of the kit's Liberty in the session, whose library"
lappend table_lines "# names carry it."
lappend table_lines "set ptc_corners {}"
lappend table_lines "foreach ptc_corner {[dict keys $corners]} {"
lappend table_lines "    if {\[llength \[get_libs -quiet *_\${ptc_corner}_*\]\] > 0} {"
lappend table_lines "        lappend ptc_corners \$ptc_corner"
lappend table_lines "    }"
lappend table_lines "}"
lappend table_lines "if {\[llength \$ptc_corners\] != 1} {"
lappend table_lines "    error \"$name: read the Liberty of one corner of [join [dict keys $corners] { or }], not '\$ptc_corners'\""
lappend table_lines "}"
lappend table_lines "set ptc_reference \[dict get {"
dict for {corner table} $corners {
  lappend table_lines "    $corner {"
  dict for {clock pin} $table {
    lappend table_lines "        [list $clock $pin]"
  }
  lappend table_lines "    }"
}
lappend table_lines "} \[lindex \$ptc_corners 0\]\]"

# Where the source holds the scan enable high at its port, the hand-off
# copy holds it at the scan flops' SE pins instead, and the port itself is
# left free. Held at the port, scan_en also holds the clock gates' test
# enable SE at 1. The kit's clock gates then meet the condition of their
# falling-only GCLK arc, "(ENA) + (!ENA * SE)", whatever their enable, and
# a timer that reads the kit's Liberty as it stands takes that arc alone:
# no rising edge passes a gate, and the registers behind the gates are
# untimed. With the test enable free, the gates' unconditional arc passes
# both edges. The scan flops, the only other loads of scan_en, see the same
# constant as before. Sign-off reads the gates' arcs without the condition
# and times the same paths with the source's line.
set scan_enable_lines {}
lappend scan_enable_lines "# Shift mode holds scan_mode high at its port and the scan enable high at"
lappend scan_enable_lines "# the scan flops' SE pins, where it selects the scan input. The scan_en"
lappend scan_enable_lines "# port itself is left free, so that the clock gates' test enable is not"
lappend scan_enable_lines "# held: held at 1, it meets the condition of the gates' falling-only clock"
lappend scan_enable_lines "# arc in the kit's Liberty, and a timer then passes no rising edge through"
lappend scan_enable_lines "# the gates and leaves the registers behind them untimed."
set case_pattern {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{([^\}]*)\}\]\s*$}

set body {}
set replaced 0
set scan_enable_held 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend body {*}$table_lines
    incr replaced
    continue
  }
  if {[regexp $case_pattern $line -> ports] && "scan_en" in $ports} {
    set others [lsearch -all -inline -exact -not $ports scan_en]
    lappend body {*}$scan_enable_lines
    if {[llength $others] > 0} {
      lappend body "set_case_analysis 1 \[get_ports [list $others]\]"
    }
    lappend body "set ptc_scan_enables \[get_pins -of_objects \[get_cells -filter \"ref_name =~ SDF*\"\] -filter \"lib_pin_name == SE\"\]"
    lappend body "if {\[llength \$ptc_scan_enables\] == 0} {"
    lappend body "    error \"$name: the netlist has no scan flop with an SE pin\""
    lappend body "}"
    lappend body "set_case_analysis 1 \$ptc_scan_enables"
    incr scan_enable_held
    continue
  }
  set line [regsub -all $call_pattern $line \
    {[list -clock \1 -reference_pin [get_pins [dict get $ptc_reference \1]]]}]
  lappend body $line
}
if {[regexp -line {^\s*set_case_analysis\s+1\s.*scan_en\M} [join $body \n]]} {
  error "$sdc_file: scan_en is held at 1 in a form that the hand-off copy does not move to the scan flops"
}
if {[llength $clocks] > 0 && $replaced != 1} {
  error "$sdc_file: expected one line that sources the sign-off procedures, found $replaced"
}
set text [join $body \n]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "$sdc_file: $word is left in the hand-off copy"
  }
}

set output [open $output_file w]
puts $output "# [string repeat = 74]"
puts $output "# $name   Hand-off constraints of [env_value PTC_TOP], $mode mode"
puts $output "# [string repeat = 74]"
puts $output "# Written by flow/handoff_sdc.tcl from constraints/[file tail $sdc_file] and the"
puts $output "# final layout."
puts $output ""
puts $output "# The layout is final, so its clocks are propagated."
puts $output "set ::clock_tree_built 1"
puts $output ""
puts $output $text
close $output
puts "wrote $output_file"
