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

set body {}
set replaced 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend body {*}$table_lines
    incr replaced
    continue
  }
  set line [regsub -all $call_pattern $line \
    {[list -clock \1 -reference_pin [get_pins [dict get $ptc_reference \1]]]}]
  lappend body $line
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
