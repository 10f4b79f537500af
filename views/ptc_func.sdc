# ==========================================================================
# ptc_func.sdc   Hand-off constraints of ptc, func mode
# ==========================================================================
# Written by flow/handoff_sdc.tcl from constraints/func.sdc and the
# final layout, at a core clock period of 893 ps.

# The layout is final, so its clocks are propagated.
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 893 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Timing after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds the scan controls low, so the scan flops take their
# data inputs and the reset synchronizers stay in the reset paths.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Budgets count from the mean clock arrival at the registers, which the
# sign-off procedures find once the clock tree is built.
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
    error "ptc_func.sdc: read the Liberty of one corner of SS or FF, not '$ptc_corners'"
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

# Rendered input
set rendered_in [get_ports px_in_*]
set_input_delay {*}$core -max 360 $rendered_in
set_input_delay {*}$core -min   0 $rendered_in

# Composited output
set composited_out [get_ports px_out_*]
set_output_delay {*}$core -max 360 $composited_out
set_output_delay {*}$core -min   0 $composited_out

# Camera rows
set camera_in  [get_ports {cam_data cam_sof cam_valid}]
set camera_out [get_ports cam_ready]
set_input_delay  {*}$core -max 400 $camera_in
set_input_delay  {*}$core -min   0 $camera_in
set_output_delay {*}$core -max 400 $camera_out
set_output_delay {*}$core -min   0 $camera_out

# Depth mesh
set mesh_in  [get_ports {mesh_data mesh_sof mesh_valid}]
set mesh_out [get_ports mesh_ready]
set_input_delay  {*}$core -max 400 $mesh_in
set_input_delay  {*}$core -min   0 $mesh_in
set_output_delay {*}$core -max 400 $mesh_out
set_output_delay {*}$core -min   0 $mesh_out

# APB
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 2500 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Functional mode holds the scan inputs low, and the specification gives
# them no functional budget.
set_case_analysis 0 [get_ports scan_in]
# The scan outputs follow the last flop of each chain, which the tester
# reads only while shifting, and the specification gives them no functional
# budget. They are bounded as asynchronous outputs, so that none is left
# unconstrained. Having no output delay, they have no hold check to remove.
set_max_delay -ignore_clock_latency 893 -to [get_ports scan_out]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n is asynchronous. It clears both stages of its synchronizer and also
# enters the reset gate behind them, so it reaches the trunk register, the
# ready outputs and the registers that take them as driven without a clock
# edge. Those paths are bounded to one core clock period. The gate's scan
# bypass input, which scan_mode closes in this mode, is left out.
set core_reset_ends [concat [get_pins {u_core_reset_sync.release_stage*/RESETN
                                       u_core_reset_trunk.reset_out*/D
                                       mesh_ready_q*/D
                                       u_ring.u_camera.ready_seen*/D}] \
                            [get_ports {cam_ready mesh_ready}]]
set_max_delay -ignore_clock_latency 893 -from [get_ports rst_n] -to $core_reset_ends
# rst_n has no fixed phase to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_ends

# presetn is asynchronous. It clears both stages of its synchronizer and
# also enters the reset gate behind them, so it reaches the first registers
# of the APB reset tree (FALLBACK's branch included), the commit and clear
# requests, the clear mask, the staged set, the sync polarity bits of CTRL
# (which it reaches through the write strobe) and apb_pready without a clock
# edge. Those paths are bounded to one APB clock period. The gate's scan
# bypass input is left out, as for rst_n.
set apb_reset_ends [concat [get_pins {u_apb_reset_sync.release_stage*/RESETN
                                      u_apb_regs.u_reset_branch.reset_out*/D
                                      u_apb_regs.u_fallback_branch.reset_out*/D
                                      u_apb_regs.commit_request*/D
                                      u_apb_regs.clear_request*/D
                                      u_apb_regs.clear_mask*/D
                                      u_apb_regs.staged_flat*/D
                                      u_apb_regs.sync_invert*/D}] \
                           [get_ports apb_pready]]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn] -to $apb_reset_ends
# presetn has no fixed phase to pclk, so it has no hold check.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_ends

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing from clk ends at a
# synchronizer or at a register that a synchronized handshake qualifies, so
# its delay is bounded to one core clock period.
set_max_delay -ignore_clock_latency 893 -from [get_clocks clk] -to [get_clocks pclk]
# Crossings from clk have no fixed phase, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Crossings from pclk, such as the staged register set that the commit
# copies, are bounded alike to one core clock period.
set_max_delay -ignore_clock_latency 893 -from [get_clocks pclk] -to [get_clocks clk]
# Crossings from pclk have no fixed phase, so they have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
