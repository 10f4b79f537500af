# ============================================================================
# exception_endpoints.tcl   Endpoints that each timing exception reaches
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set mode       [setting PTC_EXCEPTION_MODE func]
set stage      [setting PTC_CHECK_STAGE final]
set spef_file  [setting PTC_EXCEPTION_SPEF ""]
set report     [setting PTC_EXCEPTION_REPORT $build_dir/checks/exceptions_$mode.txt]
set mode_sdc   [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set work_dir   [file rootname $report]
file mkdir $work_dir

if {$spef_file eq "" || ![file exists $spef_file]} {
  error "PTC_EXCEPTION_SPEF names no parasitics file"
}

load_stage $stage
read_spef $spef_file

# ----------------------------------------------------------------------------
# Exceptions as read
# ----------------------------------------------------------------------------

# Each exception is recorded with its line and arguments as the constraints
# are read.
set exceptions {}
foreach command {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command real_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set caller [info frame [expr {[info frame] - 1}]]
    set line [expr {[dict exists $caller line] ? [dict get $caller line] : "?"}]
    lappend ::exceptions [list @COMMAND@ $line $args]
    real_@COMMAND@ {*}$args
  }]
}

set ::clock_tree_built 1
cd $project_dir
source $mode_sdc

if {[llength $exceptions] == 0} {
  error "$mode_sdc: no exception read"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Endpoints and slacks of every check, or of the paths that a filter selects
proc endpoint_slacks {side filter} {
  set file_name $::work_dir/paths.txt
  report_checks -path_delay $side {*}$filter -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end > $file_name
  set slacks [dict create]
  set file_handle [open $file_name]
  while {[gets $file_handle line] >= 0} {
    if {[regexp {^(\S+)\s.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  close $file_handle
  return $slacks
}

# Endpoints whose check appears, vanishes or moves between two readings
proc moved {before after} {
  set pins [dict create]
  dict for {pin slack} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] != $slack} {
      dict set pins $pin 1
    }
  }
  dict for {pin slack} $after {
    if {![dict exists $before $pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc path_filter {arguments} {
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  return $filter
}

proc case_ports {arguments} {
  return [lindex $arguments end]
}

set all_max [endpoint_slacks max {}]
set all_min [endpoint_slacks min {}]

# ----------------------------------------------------------------------------
# Each exception
# ----------------------------------------------------------------------------

# Selected: endpoints of the paths that the exception's -from, -through and
# -to pick, with its hold exceptions taken out. Changed: endpoints of those
# paths, or for case analysis of any path, whose checks appear, vanish or
# move when the exception alone is taken out.
proc put_back {} {
  foreach exception $::exceptions {
    lassign $exception command line arguments
    if {$command ne "set_case_analysis"} {
      real_$command {*}$arguments
    }
  }
}

set rows {}
foreach exception $exceptions {
  lassign $exception command line arguments
  set name [file tail $mode_sdc]:$line

  if {$command eq "set_case_analysis"} {
    set ports [case_ports $arguments]
    unset_case_analysis $ports
    set changed [concat [moved $all_max [endpoint_slacks max {}]] [moved $all_min [endpoint_slacks min {}]]]
    real_set_case_analysis {*}$arguments
    lappend rows [list $name $command "" [llength [lsort -unique $changed]] $changed]
    continue
  }

  set filter [path_filter $arguments]
  unset_path_exceptions -hold {*}$filter
  set selected [dict keys [dict merge [endpoint_slacks max $filter] [endpoint_slacks min $filter]]]
  put_back

  if {"-hold" in $arguments && "-setup" ni $arguments} {
    set sides {min}
    set taken -hold
  } elseif {$command in {set_max_delay set_min_delay}} {
    set sides [dict get {set_max_delay max set_min_delay min} $command]
    set taken [dict get {set_max_delay -setup set_min_delay -hold} $command]
  } else {
    set sides {max min}
    set taken {}
  }
  set before [lmap side $sides { endpoint_slacks $side $filter }]
  unset_path_exceptions {*}$taken {*}$filter
  set changed {}
  foreach side $sides slacks $before {
    lappend changed {*}[moved $slacks [endpoint_slacks $side $filter]]
  }
  put_back

  lappend rows [list $name $command [llength $selected] [llength [lsort -unique $changed]] $changed]
}

# Both full readings must stand again once every exception is back.
if {[moved $all_max [endpoint_slacks max {}]] ne {} || [moved $all_min [endpoint_slacks min {}]] ne {}} {
  error "the checks differ after every exception was put back"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file_handle [open $report w]
puts $file_handle "# mode $mode, stage $stage, parasitics $spef_file"
puts $file_handle "# timed endpoints: [dict size $all_max] setup, [dict size $all_min] hold"
puts $file_handle [format "%-18s %-18s %9s %8s" exception command selected changed]
foreach row $rows {
  lassign $row name command selected changed
  puts $file_handle [format "%-18s %-18s %9s %8s" $name $command $selected $changed]
}
foreach row $rows {
  lassign $row name command selected changed pins
  puts $file_handle ""
  puts $file_handle "# $name changed"
  foreach pin [lsort -unique $pins] {
    puts $file_handle $pin
  }
}
close $file_handle
puts "wrote $report"
