# ==============================================================================
# cts.tcl    Clock trees, then repair at both corners
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}
read_timing
estimate_parasitics -placement

source flow/lib/clock_tree.tcl

set stage [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each clock port drives one buffer at its pin, and the OCC control
# registers on the PLL clocks hang on a buffer of their own behind it, so
# that neither the port nor the tree root carries them
set block [ord::get_db_block]
foreach port [concat $clock_ports $scan_test_clock] {
    set bterm [$block findBTerm $port]
    lassign [pin_centre $bterm] x y
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_port -net_name ${port}_port
}
estimate_parasitics -placement

foreach port $clock_ports {
    set gate [clock_root $port]
    set registers {}
    set points {}
    set port_net [[$block findBTerm $port] getNet]
    set net [[cell_output [[lindex [$port_net getITerms] 0] getInst]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend registers [sta::find_pin [sink_pin_name $iterm]]
            lappend points [pin_centre $iterm]
        }
    }
    if {[llength $registers] > 0} {
        lassign [centroid $points] x y
        insert_buffer -buffer_cell $control_buffer -load_pins $registers \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_control -net_name ${port}_control
    }
    puts [format "Tree root of %-9s %s (%s), %d control registers behind their own buffer" \
        $port [$gate getName] [[$gate getMaster] getName] [llength $registers]]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and M5 has about 19
set_wire_rc -clock -layer $clock_wire_layer

set root_gates {}
foreach port $clock_ports {
    dict set root_gates $port [clock_root $port]
    build_domain_tree $port [dict get $root_gates $port]
}
check_supplies
detailed_placement

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

# Parasitics are estimated only for clock nets that are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trim_tree $root_gates $trim_tolerance $trim_ladders 1 -placement
estimate_parasitics -placement
pad_early_branches $root_gates $pad_threshold $pad_buffer
check_supplies
estimate_parasitics -placement
trim_tree $root_gates $trim_tolerance $trim_ladders $trim_passes -placement
detailed_placement

estimate_parasitics -placement
read_built_timing
report_tree_arrivals $root_gates ${stage}_arrivals.rpt
report_clock_skew -setup -digits 1 > ${stage}_skew.rpt
report_clock_latency -digits 1 >> ${stage}_skew.rpt
report_corner_slacks {slow fast} ${stage}_tree.rpt

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -max_utilization $max_utilization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slacks {slow fast} ${stage}_repair.rpt
save_stage $::env(FLOW_OUTPUT) 1
