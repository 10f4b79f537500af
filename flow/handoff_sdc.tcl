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
# procedures gives way to the table of reference registers. Each line
# keeps its number in the source, as {number line}.
set lines {}
set number 0
foreach line [split [string trimright $source_text \n] \n] {
  lappend lines [list [incr number] $line]
}
while {[llength $lines] > 0 && [string match #* [lindex $lines 0 1]]} {
  set lines [lrange $lines 1 end]
}
while {[llength $lines] > 0 && [string trim [lindex $lines 0 1]] eq ""} {
  set lines [lrange $lines 1 end]
}

# ----------------------------------------------------------------------------
# Core clock period of the grade
# ----------------------------------------------------------------------------

# The source takes the period from PTC_CLK_PERIOD, and each grade gets a
# copy of its own. The commands that mention PTC_CLK_PERIOD are left out
# with the comments above them, and the grade's period goes in as a number
# where the variable stands as a clock's period or as a path delay bound.
# Any other use is left as it is, for the check of the copy to refuse.
set period_names [lsort -unique [lmap {match variable} [regexp -all -inline -line \
  {^\s*set\s+(\w+)\s+\$::(?:env\()?PTC_CLK_PERIOD\)?\s*$} $source_text] {set variable}]]
set period ""
if {[string first PTC_CLK_PERIOD $source_text] >= 0} {
  if {[llength $period_names] != 1} {
    error "$sdc_file: expected one variable set from PTC_CLK_PERIOD, found '$period_names'"
  }
  set period [env_value PTC_CLK_PERIOD]
  if {![string is double -strict $period] || $period <= 0} {
    error "PTC_CLK_PERIOD '$period' is no period in ps"
  }
}

if {$period ne ""} {
  # Commands that read the period, with their comments, left out
  set kept {}
  set comments {}
  set command {}
  foreach entry $lines {
    set line [lindex $entry 1]
    if {[llength $command] == 0 && [string match #* [string trimleft $line]]} {
      lappend comments $entry
      continue
    }
    if {[llength $command] == 0 && [string trim $line] eq ""} {
      lappend kept {*}$comments $entry
      set comments {}
      continue
    }
    lappend command $entry
    set command_text [join [lmap item $command {lindex $item 1}] \n]
    if {![info complete $command_text\n] || [string index $line end] eq "\\"} {
      continue
    }
    if {[string first PTC_CLK_PERIOD $command_text] < 0} {
      lappend kept {*}$comments {*}$command
    }
    set comments {}
    set command {}
  }
  if {[llength $command] > 0} {
    error "$sdc_file: the command at line [lindex $command 0 0] does not end"
  }
  lappend kept {*}$comments

  # One blank line at most where they stood
  set lines {}
  foreach entry $kept {
    if {[string trim [lindex $entry 1]] eq "" && [string trim [lindex $lines end 1]] eq ""} {
      continue
    }
    lappend lines $entry
  }

  # Period as a number
  set use "\\\$[lindex $period_names 0](?!\[A-Za-z0-9_(:])"
  set period_patterns [list "^(\\s*create_clock\\s.*-period\\s+)$use" \
                            "^(\\s*set_(?:max|min)_delay(?:\\s+-\\w+)*\\s+)$use"]
  set resolved {}
  set lines [lmap entry $lines {
    lassign $entry number line
    foreach pattern $period_patterns {
      if {[regsub $pattern $line "\\1$period" line]} {
        lappend resolved $number
      }
    }
    list $number $line
  }]
  puts "$mode: $period ps for \$[lindex $period_names 0] at lines [join $resolved {, }] of $sdc_file"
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

# The body's lines, and for each the number of the source line that it
# comes from, or none for a line that this script writes
set body {}
set origins {}
proc add_lines {number new_lines} {
  foreach line $new_lines {
    lappend ::body $line
    lappend ::origins $number
  }
}

set replaced 0
set scan_enable_held 0
foreach entry $lines {
  lassign $entry number line
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    add_lines "" $table_lines
    incr replaced
    continue
  }
  if {[regexp $case_pattern $line -> ports] && "scan_en" in $ports} {
    set others [lsearch -all -inline -exact -not $ports scan_en]
    add_lines "" $scan_enable_lines
    if {[llength $others] > 0} {
      add_lines $number [list "set_case_analysis 1 \[get_ports [list $others]\]"]
    }
    add_lines "" [list \
      "set ptc_scan_enables \[get_pins -of_objects \[get_cells -filter \"ref_name =~ SDF*\"\] -filter \"lib_pin_name == SE\"\]" \
      "if {\[llength \$ptc_scan_enables\] == 0} {" \
      "    error \"$name: the netlist has no scan flop with an SE pin\"" \
      "}" \
      "set_case_analysis 1 \$ptc_scan_enables"]
    incr scan_enable_held
    continue
  }
  set line [regsub -all $call_pattern $line \
    {[list -clock \1 -reference_pin [get_pins [dict get $ptc_reference \1]]]}]
  add_lines $number [list $line]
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

set layout "final layout."
if {$period ne ""} {
  set layout "final layout, at a core clock period of $period ps."
}
set head [list \
  "# [string repeat = 74]" \
  "# $name   Hand-off constraints of [env_value PTC_TOP], $mode mode" \
  "# [string repeat = 74]" \
  "# Written by flow/handoff_sdc.tcl from constraints/[file tail $sdc_file] and the" \
  "# $layout" \
  "" \
  "# The layout is final, so its clocks are propagated." \
  "set ::clock_tree_built 1" \
  ""]
set output_lines [concat $head $body]
set output_origins [concat [lrepeat [llength $head] ""] $origins]

# ----------------------------------------------------------------------------
# Variables left in the copy
# ----------------------------------------------------------------------------

# Every variable that the copy reads must be one that it sets itself, so
# that it times the block the same way in any session. The register names
# of the table can hold a $ of the netlist, so they are masked first.
set masks {}
dict for {corner table} $corners {
  dict for {clock pin} $table {
    lappend masks $pin REGISTER
  }
}
set code_lines [lmap line $output_lines {
  expr {[string match #* [string trimleft $line]] ? "" : [string map [list {\$} ""] [string map $masks $line]]}
}]
set defined {}
foreach line $code_lines {
  foreach {match variable} [regexp -all -inline {(?:^|[\s;\[\{])(?:set|lappend|foreach)\s+(?:::)?(\w+)} $line] {
    lappend defined $variable
  }
}
set leftovers 0
set number 0
foreach line $code_lines original $output_lines origin $output_origins {
  incr number
  set found {}
  foreach {match variable} [regexp -all -inline {\$\{?(?:::)?(\w+)} $line] {
    if {$variable ni $defined && $variable ne "env"} {
      lappend found "\$$variable"
    }
  }
  if {[regexp {\menv\(} $line]} {
    lappend found "the environment"
  }
  if {[string first PTC_CLK_PERIOD $line] >= 0} {
    lappend found PTC_CLK_PERIOD
  }
  if {[llength $found] > 0} {
    set source_line [expr {$origin eq "" ? "" : " (from $sdc_file line $origin)"}]
    puts stderr "$output_file line $number$source_line: [join [lsort -unique $found] {, }] left unresolved: [string trim $original]"
    incr leftovers
  }
}
if {$leftovers > 0} {
  error "$output_file: not written, since $leftovers of its lines read a variable or the environment that it does not set"
}

set output [open $output_file w]
puts $output [join $output_lines \n]
close $output
puts "wrote $output_file"
