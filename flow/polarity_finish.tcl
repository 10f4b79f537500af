# ============================================================================
# polarity_finish.tcl   Final database of the polarity change
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The spliced DEF is the final layout as it stands. The database is read
# from it, with the dont_touch marks and the chains of the patched one.
set stage_dir $build_dir/final
file mkdir $stage_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The DEF writer lists the supply pins first, and the database keeps the
# order in which it reads them, which the abstract follows. The database is
# read from a copy with the supply pins after the signal pins, as release
# 1.3's database holds them, so the abstract keeps its pin order.
set def_file [open $build_dir/route/$design_name.def]
set lines [split [read $def_file] \n]
close $def_file
set first [lsearch -regexp $lines {^PINS }]
set last  [lsearch -regexp $lines {^END PINS}]
set supply {}
set signal {}
set entry  {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  lappend entry $line
  if {[string match {*;} [string trimright $line]]} {
    if {[regexp {\+ USE (POWER|GROUND)} [join $entry " "]]} {
      lappend supply {*}$entry
    } else {
      lappend signal {*}$entry
    }
    set entry {}
  }
}
set reordered [concat [lrange $lines 0 $first] $signal $supply [lrange $lines $last end]]
set def_file [open $stage_dir/reordered.def w]
puts -nonewline $def_file [join $reordered \n]
close $def_file
read_def $stage_dir/reordered.def
file delete $stage_dir/reordered.def
set block [ord::get_db_block]

set list_file [open $build_dir/patch/dont_touch.txt]
set marked 0
foreach line [split [string trim [read $list_file]] \n] {
  regexp {^(cell|net) (.*)$} $line -> kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in the final layout"
  }
  $object setDoNotTouch 1
  incr marked
}
close $list_file
puts "dont_touch set on $marked cells and nets"

write_db      $stage_dir/$design_name.odb
write_verilog $stage_dir/$design_name.v
file copy -force $build_dir/route/$design_name.def $stage_dir/$design_name.def
foreach name {chains.txt used_spares.txt rerouted_nets.txt mapping.txt} {
  file copy -force $build_dir/patch/$name $stage_dir/$name
}
puts "saved final in $stage_dir"
