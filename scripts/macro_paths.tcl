# ============================================================================
# macro_paths.tcl   Worst paths into the SRAM pins at one corner
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set corner    [setting PTC_MACRO_CORNER SS]
set spef_file [setting PTC_MACRO_SPEF ""]
if {$corner ni {SS FF TT}} {
  error "PTC_MACRO_CORNER must be SS, FF or TT, not $corner"
}
if {$spef_file eq "" || ![file exists $spef_file]} {
  error "PTC_MACRO_SPEF names no parasitics file: '$spef_file'"
}

# One corner a session, so that no delay of another corner leaks in. The
# kit holds two fast SIMPLE libraries of one threshold voltage, so the fast
# corner takes the list that the Makefile gives.
if {$corner eq "FF"} {
  set libraries [setting PTC_FAST_LIBRARIES ""]
  if {$libraries eq ""} {
    error "PTC_FAST_LIBRARIES names no libraries"
  }
  set libraries [concat $libraries $macro_libs]
} else {
  set libraries [liberty_files $corner]
}
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/final/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Macro input pins
# ----------------------------------------------------------------------------

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
}
if {[llength $pins] == 0} {
  error "no SRAM input pins found"
}
puts "[llength $pins] SRAM input pins at $corner"

report_checks -path_delay max -to $pins -format end -group_path_count 3
report_checks -path_delay min -to $pins -format end -group_path_count 3
report_checks -path_delay max -to $pins -fields {slew cap}
report_checks -path_delay min -to $pins -fields {slew cap}
