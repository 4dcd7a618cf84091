# ==============================================================================
# test_hold.tcl    Hold repair in scan shift on the built tree
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}

set stage [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Shift timing
# ------------------------------------------------------------------------------

# The flow SDC times the functional clocks only. In shift every register
# runs on tclk, and the test ports, the resets and the outputs of the hclk
# domain, whose tree is shorter than clk_core's, meet their hold checks only
# against that one clock.
set sdc_file constraints/${design_name}_shift.sdc
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_built_timing
report_corner_slacks {slow fast} ${stage}_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -hold -hold_margin $test_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slacks {slow fast} ${stage}_repair.rpt
save_stage $::env(FLOW_OUTPUT) 1
