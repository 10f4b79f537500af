# ============================================================================
# readback_timing.tcl   Hand-off timing read back at one corner
# ============================================================================

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be given"
  }
  return $::env($name)
}

set step       [env_value PTC_READBACK_STEP]
set views_dir  [env_value PTC_READBACK_VIEWS]
set out_dir    [env_value PTC_READBACK_OUT]
set design     [env_value PTC_TOP]
file mkdir $out_dir

proc read_flat {} {
  read_verilog $::views_dir/$::design.v
  link_design  $::design
  read_spef    $::views_dir/$::design.spef
}

proc ps {value} {
  return [format %.3f $value]
}

proc write_figures {file_name figures} {
  set handle [open $file_name w]
  foreach line $figures {
    puts $handle $line
  }
  close $handle
}

proc read_figures {file_name} {
  set figures [dict create]
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    if {[llength $line] >= 2} {
      dict set figures [lrange $line 0 end-1] [lindex $line end]
    }
  }
  close $handle
  return $figures
}

proc is_port {object} {
  return [expr {[get_ports -quiet [get_full_name $object]] ne ""}]
}

# ----------------------------------------------------------------------------
# Slack of both constraints compared
# ----------------------------------------------------------------------------

# Run in a plain Tcl shell after the slack sessions. Every figure of the
# hand-off constraints must equal that of the block's own.
if {$step eq "compare"} {
  set misses 0
  set table [open $out_dir/slack.txt w]
  set heading [format "%-6s %-6s %-8s %12s %12s %7s %8s" mode corner check own hand-off figures unequal]
  puts $heading
  puts $table $heading
  foreach mode [env_value PTC_READBACK_MODES] {
    foreach corner [env_value PTC_READBACK_CORNERS] {
      set own     [read_figures $out_dir/slack_${mode}_own_$corner.txt]
      set handoff [read_figures $out_dir/slack_${mode}_handoff_$corner.txt]
      set unequal {}
      foreach key [lsort -unique [concat [dict keys $own] [dict keys $handoff]]] {
        if {![dict exists $own $key] || ![dict exists $handoff $key] ||
            [dict get $own $key] ne [dict get $handoff $key]} {
          lappend unequal $key
        }
      }
      if {[dict size $own] == 0} {
        lappend unequal "no figures"
      }
      foreach check {setup hold} {
        set key [list worst $check]
        set line [format "%-6s %-6s %-8s %12s %12s %7d %8d" $mode $corner $check \
          [expr {[dict exists $own $key] ? [dict get $own $key] : "-"}] \
          [expr {[dict exists $handoff $key] ? [dict get $handoff $key] : "-"}] \
          [dict size $own] [llength $unequal]]
        puts $line
        puts $table $line
      }
      foreach key [lrange $unequal 0 9] {
        puts "  $mode $corner unequal: $key"
      }
      incr misses [llength $unequal]
    }
  }
  close $table

  # Untimed registers in each session, of which there must be none
  set untimed 0
  set table [open $out_dir/registers.txt w]
  set heading [format "%-6s %-6s %-9s %9s %8s %14s" mode corner constraints registers untimed "hold released"]
  puts $heading
  puts $table $heading
  foreach mode [env_value PTC_READBACK_MODES] {
    foreach corner [env_value PTC_READBACK_CORNERS] {
      foreach constraints {own handoff} {
        set figures [read_figures $out_dir/registers_${mode}_${constraints}_$corner.txt]
        foreach key {registers untimed hold_released} {
          if {![dict exists $figures $key]} {
            error "registers_${mode}_${constraints}_$corner.txt has no $key count"
          }
        }
        set line [format "%-6s %-6s %-9s %9d %8d %14d" $mode $corner $constraints \
          [dict get $figures registers] [dict get $figures untimed] [dict get $figures hold_released]]
        puts $line
        puts $table $line
        incr untimed [dict get $figures untimed]
      }
    }
  }
  close $table

  if {$misses > 0 || $untimed > 0} {
    puts "FAIL readback slack: $misses figures differ, $untimed registers untimed"
    exit 1
  }
  puts "PASS readback slack: the hand-off constraints time the block as its own do, and no register is untimed"
  exit 0
}

set corner [env_value PTC_READBACK_CORNER]
foreach library [env_value PTC_READBACK_LIBRARIES] {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Untimed registers
# ----------------------------------------------------------------------------

# Ports that the constraints release from hold checks, as asynchronous
# inputs, to every end or to a list of ends
proc hold_released_ports {sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set ports {}
  foreach {match names} [regexp -all -inline -line \
      {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\](?:\s+-to\s+\S+)?\s*$} $text] {
    lappend ports {*}$names
  }
  return $ports
}

# Every register (flop or SRAM macro) of the netlist, as the session's
# constraints time it. Its inputs other than the clock pins that are not
# constant in this mode are its data inputs. A register is untimed if none
# of them has a setup check, or none a hold check. A register that lacks a
# hold check only because all its data inputs come from ports that the
# constraints release from hold (the asynchronous resets) is counted apart,
# with that reason. A clock gate that passes no rising edge leaves the
# registers behind it without checks, which is what this count finds.
proc register_figures {sdc_file} {
  set released [hold_released_ports $sdc_file]
  set registers 0
  set untimed {}
  set waived {}
  foreach register [all_registers] {
    incr registers
    set name [get_full_name $register]
    set setup INF
    set hold INF
    set data_pins {}
    foreach pin [get_pins -of_objects $register -filter "direction == input && is_clock == 0"] {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend data_pins $pin
        set late  [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {$late ne "INF" && ($setup eq "INF" || $late < $setup)} {
          set setup $late
        }
        if {$early ne "INF" && ($hold eq "INF" || $early < $hold)} {
          set hold $early
        }
      }
    }
    if {$setup eq "INF"} {
      lappend untimed [list $name "no setup check"]
    } elseif {$hold eq "INF"} {
      set from_released 1
      foreach pin $data_pins {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if {[get_ports -quiet [get_full_name $start]] eq "" ||
              [get_full_name $start] ni $released} {
            set from_released 0
          }
        }
      }
      if {$from_released} {
        lappend waived [list $name "no hold check: inputs only from [join $released {, }]"]
      } else {
        lappend untimed [list $name "no hold check"]
      }
    }
  }
  set figures [list [list registers $registers] [list untimed [llength $untimed]] \
                 [list hold_released [llength $waived]]]
  foreach entry [concat $untimed $waived] {
    lappend figures [list register [lindex $entry 0] [lindex $entry 1]]
  }
  puts "registers $registers, untimed [llength $untimed], without hold by the constraints [llength $waived]"
  return $figures
}

# ----------------------------------------------------------------------------
# Slack from the block's own or the hand-off constraints
# ----------------------------------------------------------------------------

# Worst setup and hold of each path group and of each port, for the same
# netlist and parasitics. The block's own constraints need the sign-off
# procedures, the flag of a built tree and, in func mode, the grade's
# PTC_CLK_PERIOD. The hand-off copy of the grade needs none of them.
if {$step eq "slack"} {
  set mode        [env_value PTC_READBACK_MODE]
  set constraints [env_value PTC_READBACK_SDC]
  read_flat
  if {$constraints eq "own"} {
    set ::clock_tree_built 1
    set sdc_read [env_value PTC_READBACK_OWN_SDC]
  } else {
    set sdc_read $views_dir/[env_value PTC_READBACK_HANDOFF_SDC]
  }
  read_sdc $sdc_read

  set figures {}
  foreach side {max min} name {setup hold} {
    lappend figures [list worst $name [ps [worst_slack -$side]]]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set group [get_full_name [get_property $path_end endpoint]]
      lappend figures [list worst $name to $group [ps [get_property $path_end slack]]]
    }
  }
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} name {setup hold} {
      set path_ends [find_timing_paths $way $port -path_delay $side]
      if {[llength $path_ends] > 0} {
        lappend figures [list port $port_name $name [ps [get_property [lindex $path_ends 0] slack]]]
      }
    }
  }
  write_figures $out_dir/slack_${mode}_${constraints}_$corner.txt $figures
  write_figures $out_dir/registers_${mode}_${constraints}_$corner.txt [register_figures $sdc_read]
  exit
}

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

# Both sides are timed alike: no clock uncertainty, no driving cell and the
# same load on every output. On the flat side the arcs come from the
# hand-off constraints of the mode, with their derates, which the models
# carry.
set test_load 5.0

# Figures of each port as {kind port clock edge} value, in ps from the
# clock's edge at its port, where edge is the rising or falling change at
# the port:
#   setup   latest arrival at an input before the capturing edge
#   hold    earliest change at an input after the capturing edge
#   late    latest arrival at an output after the launching edge
#   early   earliest change at an output after the launching edge
#   through longest delay from an input to an output, by the output's edge
#   tree    least and most insertion delay of the clock at its registers
# Each edge is found on its own: a model gives one pin sequence for both
# edges of an output, of which a search for unique paths keeps only one.
proc port_figures {} {
  set figures [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} kind {setup hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side] {
          if {[$path_end is_path_delay] || ![$path_end is_check] || [$path_end is_output_delay]} {
            continue
          }
          set clock   [get_name [get_property $path_end endpoint_clock]]
          set period  [get_property [get_clocks $clock] period]
          set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
          if {$kind eq "setup"} {
            set value [expr {$period - ($arrival + [get_property $path_end slack])}]
          } else {
            set value [expr {$arrival - [get_property $path_end slack]}]
          }
          set key [list $kind $name $clock $edge]
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
    }
  }
  puts "inputs done at [clock seconds]"

  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -from [all_inputs] -${edge}_to [all_outputs] -path_delay max \
                        -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set points [get_property $path_end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set key [list through [get_full_name [get_property $path_end startpoint]] \
                 [get_full_name [get_property $path_end endpoint]] $edge]
      if {![dict exists $figures $key] || $delay > [dict get $figures $key]} {
        dict set figures $key $delay
      }
    }
  }
  puts "through done at [clock seconds]"

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      foreach side {max min} kind {late early} {
        foreach path_end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $side \
                            -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
          if {[is_port [get_property $path_end startpoint]]} {
            continue
          }
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          set key [list $kind [get_full_name [get_property $path_end endpoint]] $clock_name $edge]
          if {$kind eq "late"} {
            if {![dict exists $figures $key] || $arrival > [dict get $figures $key]} {
              dict set figures $key $arrival
            }
          } elseif {![dict exists $figures $key] || $arrival < [dict get $figures $key]} {
            dict set figures $key $arrival
          }
        }
      }
    }
  }

  return $figures
}

# Least and most latency of each clock's rising edge as the timer reports
# them, with the options given
proc tree_figures {options} {
  set figures [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 3 {*}$options
    set text [sta::redirect_string_end]
    set section [string range $text [string first "rise -> rise" $text] end]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $section -> least most]} {
      error "no latency of $name in the report:\n$text"
    }
    dict set figures [list tree $name least] $least
    dict set figures [list tree $name most] $most
  }
  return $figures
}

if {$step eq "flat"} {
  set mode [env_value PTC_READBACK_MODE]
  read_flat

  # The grade's hand-off constraints of the mode without their driving
  # cells, as the models were written
  set handle [open $views_dir/[env_value PTC_READBACK_HANDOFF_SDC]]
  set text [read $handle]
  close $handle
  set model_sdc $out_dir/${mode}_model_$corner.sdc
  set handle [open $model_sdc w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $model_sdc

  set_clock_uncertainty 0 [all_clocks]
  set_load $test_load [all_outputs]

  set figures {}
  foreach clock [all_clocks] {
    lappend figures [list period [get_name $clock] [get_property $clock period]]
  }
  dict for {key value} [dict merge [port_figures] [tree_figures {}]] {
    lappend figures [list {*}$key [ps $value]]
  }
  write_figures $out_dir/arcs_flat_${mode}_$corner.txt $figures
  exit
}

# ----------------------------------------------------------------------------
# Timing model in a small top
# ----------------------------------------------------------------------------

if {$step ne "model"} {
  error "PTC_READBACK_STEP is '$step', not slack, flat or model"
}

# The models of func mode keep the names of release 1.0.
set mode [env_value PTC_READBACK_MODE]
set corner_tag [string tolower $corner]
set model_name [expr {$mode eq "func" ? "${design}_$corner_tag" : "${design}_${mode}_$corner_tag"}]
read_liberty $views_dir/$model_name.lib

# The top has the block's ports, as the netlist declares them, and one
# instance of the block.
set handle [open $views_dir/$design.v]
set netlist [read $handle]
close $handle
set header [string range $netlist [string first "module $design " $netlist] end]
set header [string range $header 0 [string first endmodule $header]]
set declarations {}
set connections {}
foreach {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
  lappend declarations "  $direction $range $name;"
  lappend connections ".$name\($name\)"
}
if {[llength $declarations] == 0} {
  error "no port declarations of $design in $views_dir/$design.v"
}
set top ${design}_readback
set top_file $out_dir/${top}_${mode}_$corner.v
set handle [open $top_file w]
puts $handle "module $top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_$design ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design $top

set flat [read_figures $out_dir/arcs_flat_${mode}_$corner.txt]

dict for {key period} $flat {
  if {[lindex $key 0] eq "period"} {
    create_clock -name [lindex $key 1] -period $period [get_ports [lindex $key 1]]
  }
}
set_propagated_clock [all_clocks]

# Every input that the flat side times against a clock gets a delay of 0
# from that clock, and every output a delay of 0 from each clock.
set clocked_inputs [dict create]
dict for {key value} $flat {
  lassign $key kind port clock
  if {$kind in {setup hold}} {
    dict set clocked_inputs $port $clock 1
  }
}
dict for {port clocks} $clocked_inputs {
  foreach clock [dict keys $clocks] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
dict for {key value} $flat {
  lassign $key kind port
  if {$kind eq "through" && ![dict exists $clocked_inputs $port]} {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
}
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load $test_load [all_outputs]

# The models carry the block's derates on every arc, so the top puts none
# on the block's cell: this top sets no derate at all.
set model [dict merge [port_figures] [tree_figures -include_internal_latency]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A model arc may be optimistic by the tolerance at most, in ps, and
# pessimistic by the larger bound. A pessimistic arc costs the top margin
# but hides no miss.
set tolerance  [env_value PTC_READBACK_TOLERANCE]
set pessimism  [env_value PTC_READBACK_PESSIMISM]

set table_file [open $out_dir/arcs_${mode}_$corner.txt w]
proc say {line} {
  puts $line
  puts $::table_file $line
}

say [format "%-8s %-22s %-16s %-4s %10s %10s %8s  %s" figure port "clock or end" edge flat model diff note]
set misses 0
set worst [dict create]
set extremes [dict create]
set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
foreach key $keys {
  lassign $key kind port other edge
  if {$kind eq "period"} {
    continue
  }
  set note ""
  if {![dict exists $flat $key]} {
    set flat_value "-"
    set model_value [ps [dict get $model $key]]
    set diff "-"
    set note "model only"
  } elseif {![dict exists $model $key]} {
    set flat_value [ps [dict get $flat $key]]
    set model_value "-"
    set diff "-"
    set note "MISSING"
    incr misses
  } else {
    set flat_value  [dict get $flat $key]
    set model_value [dict get $model $key]
    set diff [expr {$model_value - $flat_value}]
    if {![dict exists $worst $kind] || abs($diff) > abs([dict get $worst $kind])} {
      dict set worst $kind $diff
    }
    set safe [expr {$kind eq "early" ? -$diff : ($kind eq "tree" ? 0 : $diff)}]
    if {$kind ne "tree" && (![dict exists $extremes optimism] || $safe < [dict get $extremes optimism])} {
      dict set extremes optimism $safe
    }
    if {![dict exists $extremes pessimism] || $safe > [dict get $extremes pessimism]} {
      dict set extremes pessimism $safe
    }
    if {abs($diff) <= $tolerance} {
      set note ""
    } elseif {$safe > 0 && $safe <= $pessimism} {
      set note "pessimistic"
    } else {
      set note [expr {$safe > 0 ? "OVER" : "OPTIMISTIC"}]
      incr misses
    }
    set flat_value  [ps $flat_value]
    set model_value [ps $model_value]
    set diff [format %+.3f $diff]
  }
  say [format "%-8s %-22s %-16s %-4s %10s %10s %8s  %s" $kind $port $other $edge $flat_value $model_value $diff $note]
}

say ""
say "largest difference by figure, $mode mode at $corner (ps):"
dict for {kind diff} $worst {
  say [format "  %-8s %+8.3f" $kind $diff]
}
say [format "most optimistic arc  %+8.3f ps" [expr {-min(0, [dict get $extremes optimism])}]]
say [format "most pessimistic arc %+8.3f ps" [dict get $extremes pessimism]]
close $table_file

if {$misses > 0} {
  puts "FAIL readback $mode $corner: $misses figures missing, optimistic by over $tolerance ps or pessimistic by over $pessimism ps"
  exit 1
}
puts "PASS readback $mode $corner: no figure missing, optimistic by over $tolerance ps or pessimistic by over $pessimism ps"
exit 0
