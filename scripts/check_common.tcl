# ============================================================================
# check_common.tcl   Database and verdict of the layout checks
# ============================================================================

set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $check_dir] flow settings.tcl]

set check_stage   [setting PTC_CHECK_STAGE place]
set faults_found  0

proc fault {message} {
  incr ::faults_found
  puts "  fault: $message"
}

# PTC_CHECK_FAULT names a damage of check_faults.tcl that is done to the
# layout after loading, to show that the check fails on a bad layout. A check
# that times the layout reads its constraints first, in the given script.
proc open_layout {{prepare {}}} {
  load_stage $::check_stage
  uplevel #0 $prepare
  set damage [setting PTC_CHECK_FAULT ""]
  if {$damage ne ""} {
    source [file join $::check_dir check_faults.tcl]
    puts "damage: $damage"
    damage_$damage
  }
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {check} {
  if {$::faults_found > 0} {
    puts "FAIL $check: $::faults_found [expr {$::faults_found == 1 ? "fault" : "faults"}]"
    exit 1
  }
  puts "PASS $check"
  exit 0
}
