# ==========================================================================
# synth.tcl   gatesyn script for ptc at the slow corner
# ==========================================================================

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' views in ns and
# pF come last.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

# --------------------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------------------

# Scan flops come in with the scan swap after the floorplan, and DFFHQx4 and
# DFFLQx4 have no scan twin to be swapped for.
set barred {SDF* DFFHQx4* DFFLQx4*}

# Latches are barred so that the clock gate wrapper's latch and AND map onto
# one ICGx1 cell. The other gate sizes are left to the clock tree.
lappend barred DLL* DHL* ICG*

# Flops and clock gates stay in LVT or RVT.
lappend barred DFF*_ASAP7_75t_SL

# The router keeps to sizes from x1 up, as the kit's own flow does, so
# synthesis leaves out the fractional sizes too.
lappend barred *xp*_ASAP7* *x1p*_ASAP7*

set_dont_use -quiet $barred
unset_dont_use ICGx1_ASAP7_75t_R

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers keep their names and stored polarity, so that the equivalence
# check and the register-level comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pin, so the estimate gives the clock tree no delay. Paths between
# registers take 5% beyond the derate of the constraints, as room for what
# placement and the clock tree lose.
set_layout_estimate -figures {latency 0 latency_growth 0 derate 0.05}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results        > $out_dir/results.rpt
report_cell_usage     > $out_dir/cells.rpt
report_design_area    > $out_dir/area.rpt
report_estimate       > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types    > $out_dir/design_rules.rpt
report_self_check     > $out_dir/self_check.rpt
