# ==========================================================================
# synth_timing.tcl   Slow corner timing of the synthesized netlist
# ==========================================================================

set report $::env(PTC_REPORT)

foreach library [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $::env(PTC_NETLIST)
link_design $::env(PTC_TOP)
read_sdc $::env(PTC_SDC)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Wires carry no load before placement, so the paths show cell delays alone.
report_worst_slack -max -digits 1                                  >  $report
report_worst_slack -min -digits 1                                  >> $report
report_tns -digits 1                                               >> $report
report_check_types -max_slew -max_capacitance -max_fanout          >> $report
check_setup -verbose                                               >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1                    >> $report
report_checks -path_delay min -group_path_count 5 -digits 1        >> $report
