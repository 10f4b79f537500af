# ==========================================================================
# ptc_shift.sdc   Hand-off constraints of ptc, shift mode
# ==========================================================================
# Written by flow/handoff_sdc.tcl from constraints/shift.sdc and the
# final layout.

# The layout is final, so its clocks are propagated.
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Timing after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode holds the scan controls high, so every scan flop takes its scan
# input, the clock gates are open and the reset synchronizers are bypassed.
# Shift mode holds scan_mode high at its port and the scan enable high at
# the scan flops' SE pins, where it selects the scan input. The scan_en
# port itself is left free, so that the clock gates' test enable is not
# held: held at 1, it meets the condition of the gates' falling-only clock
# arc in the kit's Liberty, and a timer then passes no rising edge through
# the gates and leaves the registers behind them untimed.
set_case_analysis 1 [get_ports scan_mode]
set ptc_scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $ptc_scan_enables] == 0} {
    error "ptc_shift.sdc: the netlist has no scan flop with an SE pin"
}
set_case_analysis 1 $ptc_scan_enables

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# --------------------------------------------------------------------------
# SRAM pins
# --------------------------------------------------------------------------

# The derate scales the SRAMs' delays but not their typical setup and hold
# requirements. Their clock pins therefore carry the margins of the
# specification's timing budget (16 ps setup, 12 ps hold, the larger of SS
# and FF at every corner) above the clock uncertainty, which moves only the
# checks at the address, data, write-enable and chip-enable pins.
set sram_clock_pins [get_pins *u_sram.u_macro/clk]
set_clock_uncertainty -setup [expr {27 + 16}] $sram_clock_pins
set_clock_uncertainty -hold  [expr {8 + 12}]  $sram_clock_pins

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Registers at the mean clock arrival of the final layout, by corner. The
# corner is the one of the kit's Liberty in the session, whose library
# names carry it.
set ptc_corners {}
foreach ptc_corner {SS FF} {
    if {[llength [get_libs -quiet *_${ptc_corner}_*]] > 0} {
        lappend ptc_corners $ptc_corner
    }
}
if {[llength $ptc_corners] != 1} {
    error "ptc_shift.sdc: read the Liberty of one corner of SS or FF, not '$ptc_corners'"
}
set ptc_reference [dict get {
    SS {
        clk {u_shadow.active_flat[187]$_DFF_P_/CLK}
        pclk {u_apb_regs.staged_flat[293]$_DFF_P_/CLK}
    }
    FF {
        clk {u_ring.tap_left[30]$_DFF_P_/CLK}
        pclk {u_apb_regs.staged_flat[462]$_DFF_P_/CLK}
    }
} [lindex $ptc_corners 0]]
set core [list -clock clk -reference_pin [get_pins [dict get $ptc_reference clk]]]
set apb  [list -clock pclk -reference_pin [get_pins [dict get $ptc_reference pclk]]]

# Scan chains 0 and 1 hold pclk registers and chains 2 to 15 hold clk registers.
set core_scan_in  [get_ports {scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]
                              scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                              scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[2]  scan_out[3]  scan_out[4]  scan_out[5]
                              scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15]}]
set apb_scan_in   [get_ports {scan_in[0]  scan_in[1]}]
set apb_scan_out  [get_ports {scan_out[0] scan_out[1]}]

# Core clock ports
set core_in  [concat [get_ports {px_in_* cam_data cam_sof cam_valid}] \
                     [get_ports {mesh_data mesh_sof mesh_valid}] $core_scan_in]
set core_out [concat [get_ports {px_out_* cam_ready mesh_ready}] $core_scan_out]
set_input_delay  {*}$core -max 3000 $core_in
set_input_delay  {*}$core -min    0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min    0 $core_out

# APB clock ports
set apb_in  [concat [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}] \
                    $apb_scan_in]
set apb_out [concat [get_ports {apb_prdata apb_pready apb_pslverr}] $apb_scan_out]
set_input_delay  {*}$apb -max 3000 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 3000 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n is asynchronous, and the tester holds it steady while shifting. It
# clears both stages of its synchronizer, and through the bypass that
# scan_mode opens it reaches the trunk register, the mesh ready register and
# the ready outputs. Those paths are bounded to one shift clock period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# rst_n has no fixed phase to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous, and the tester holds it steady while shifting. It
# clears both stages of its synchronizer, and through the bypass it reaches
# the first registers of the APB reset tree, the commit and clear requests,
# the clear mask, the staged set and apb_pready. Those paths are bounded to
# one shift clock period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# presetn has no fixed phase to pclk, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# clk and pclk stay asynchronous while shifting, and no chain crosses from
# one to the other. The registers of the functional crossings then take
# their scan inputs, so these bounds reach only the D inputs behind the
# crossings, which the timer still checks. They are bounded to one shift
# clock period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# Crossings from clk have no fixed phase, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Functional crossings from pclk are bounded alike.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# Crossings from pclk have no fixed phase, so they have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
