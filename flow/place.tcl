# ============================================================================
# place.tcl   Repair and legalization of the stitched placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage stitch
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at about 51 ohm/um, while the tree's trunk
# runs on M5 to M7 at about a third of that.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is held at 0 in the functional constraints, and the
# repair leaves a net under case analysis unbuffered. It is freed for the
# design repair, so that it gets a buffer tree, and held again for timing.
set scan_enable [get_ports $scan_enable_port]
estimate_parasitics -placement
unset_case_analysis $scan_enable

# The slew limit alone left a net of the scan enable tree with 71 loads, so
# this session bounds the fanout as the chain check does. The constraints
# that later stages read set no fanout limit.
set_max_fanout 64 [current_design]
repair_design
set_case_analysis 0 $scan_enable

# Every switching port gets its own buffer, which placement puts beside the
# pin. The repair buffers only the ports whose nets it must split, which
# left thirteen APB inputs on logic gates. The buffers go in after the scan
# enable tree is built, since inserted before it they left one net of the
# tree with 71 loads.
# The scan inputs, held low in functional mode, switch while shifting, so
# they are freed for this step as well.
set scan_inputs [get_ports $scan_in_port*]
unset_case_analysis $scan_inputs
buffer_ports -inputs -outputs
set_case_analysis 0 $scan_inputs
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
report_power
analyze_power_grid -net VDD -source_type FULL
analyze_power_grid -net VSS -source_type FULL

save_stage place
