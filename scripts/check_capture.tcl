# ============================================================================
# check_capture.tcl   Scan capture timing and scan_en settling
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner    [setting PTC_CAPTURE_CORNER ""]
set libraries [setting PTC_CAPTURE_LIBRARIES ""]
if {$corner ni {SS FF}} {
  error "PTC_CAPTURE_CORNER is '$corner', not SS or FF"
}
if {$libraries eq ""} {
  error "PTC_CAPTURE_LIBRARIES names no libraries"
}
set checks_dir [file normalize [setting PTC_CHECKS $build_dir/checks]]
file mkdir $checks_dir

# scan_en must reach every scan enable and clock gate test enable within
# this share of the shift period, which leaves the rest for the tester's
# own skew and the pins' setup.
set settle_share 0.5

set faults_found 0
proc fault {message} {
  incr ::faults_found
  puts "  fault: $message"
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read, in every threshold voltage that
# the router may have used.
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final/$design_name.odb

# ----------------------------------------------------------------------------
# Capture constraints
# ----------------------------------------------------------------------------

# The shift constraints with both clocks at the given period. PTC_CAPTURE_PERIOD
# (ps) may replace the shift period, to show that a short one fails.
set file_handle [open $shift_sdc_file]
set shift_text  [read $file_handle]
close $file_handle
set clock_pattern {(create_clock -name (?:clk|pclk) +-period) +(\d+)}
set shift_periods [lmap {match head period} [regexp -all -inline $clock_pattern $shift_text] {set period}]
if {[llength $shift_periods] != 2 || [lindex $shift_periods 0] != [lindex $shift_periods 1]} {
  error "$shift_sdc_file: expected clk and pclk at one period, found '$shift_periods'"
}
set period [setting PTC_CAPTURE_PERIOD [lindex $shift_periods 0]]
set capture_sdc $checks_dir/capture_[string tolower $corner].sdc
set file_handle [open $capture_sdc w]
puts $file_handle [regsub -all $clock_pattern $shift_text "\\1 $period"]
close $file_handle

set ::clock_tree_built 1
read_sdc $capture_sdc

# Capture holds scan_mode at 1, as in shift, and scan_en at 0, so every scan
# flop takes its data input and the reset synchronizers stay bypassed.
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 1 [get_ports scan_mode]
puts "capture at $corner: clk and pclk at $period ps, $scan_enable_port 0, scan_mode 1"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_file $checks_dir/capture_[string tolower $corner].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef  $spef_file

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The scan input checks of the scan flops do not depend on scan_en, so hold
# is also given at the data inputs alone, which capture loads.
set data_pins [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "lib_pin_name == D"]

foreach {delay kind endpoints} [list max setup {} min hold {} min "hold at D" $data_pins] {
  set worst ""
  set options [expr {$endpoints eq "" ? {} : [list -to $endpoints]}]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst     $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    fault "no $kind path is timed"
    continue
  }
  puts [format "worst %-9s slack %9.1f ps at %s" $kind $worst $worst_end]
  if {$worst < 0} {
    fault [format "capture %s slack is %.1f ps" $kind $worst]
  }
}
report_checks -path_delay min_max -format end -group_path_count 5

# ----------------------------------------------------------------------------
# scan_en settling
# ----------------------------------------------------------------------------

# scan_en is released from its case value and launched at the clock edge, so
# that its arrival at each pin is the delay of its tree from the port.
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay 0 -clock clk [get_ports $scan_enable_port]

set enable_pins [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "lib_pin_name == SE"]
set limit [expr {$settle_share * $period}]
set counts [dict create flop 0 gate 0]
set latest [dict create flop -1 gate -1]
foreach pin $enable_pins {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match ICG* [get_property $cell ref_name]] ? "gate" : "flop"}]
  dict incr counts $kind
  set arrival -1
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set arrival [expr {max($arrival, $value)}]
    }
  }
  if {$arrival < 0} {
    fault "$scan_enable_port does not reach [get_full_name $pin]"
    continue
  }
  if {$arrival > [dict get $latest $kind]} {
    dict set latest $kind $arrival
    dict set latest_pin $kind [get_full_name $pin]
  }
}

puts [format "scan_en settle limit %.1f ps (%.0f%% of %s ps)" $limit [expr {100 * $settle_share}] $period]
foreach kind {flop gate} {
  if {[dict get $counts $kind] == 0} {
    fault "no $kind enable pin found"
    continue
  }
  puts [format "%-4s enable pins %5d, latest arrival %7.1f ps at %s" $kind [dict get $counts $kind] \
    [dict get $latest $kind] [dict get $latest_pin $kind]]
  if {[dict get $latest $kind] > $limit} {
    fault [format "%s settles at %s after %.1f ps" $scan_enable_port [dict get $latest_pin $kind] [dict get $latest $kind]]
  }
}

if {$faults_found > 0} {
  puts "FAIL capture $corner: $faults_found [expr {$faults_found == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "PASS capture $corner"
exit 0
