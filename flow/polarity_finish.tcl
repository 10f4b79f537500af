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
read_def $build_dir/route/$design_name.def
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
