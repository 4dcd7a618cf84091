# ==============================================================================
# global_route.tcl    Global routing, repair on routed parasitics
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}
read_timing

# Parasitics are estimated only for clock nets that are propagated
set_propagated_clock [all_clocks]

set stage [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 carries the cell pins and the rails, so signals route from M2. The
# clock range of M4 and above binds the root and trunk nets only. The router
# takes the leaf and clock-gate nets, the clock nets with register loads, as
# signals, so they run mostly on M2 and M3.
set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# M2 and M3 keep the platform's reduction for pin access. The upper layers
# take less, since the only overflow at 0.25 stood on M4 and M6 over the
# east end of the macro band, with M7 at 9% use.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_signal_layer 0.15

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 30 -congestion_report_file ${stage}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_built_timing
report_corner_slacks {slow fast} ${stage}_routed.rpt

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# The tree was trimmed on placement estimates. Its arrivals on the routed
# estimate go to the stage report. A trim here stopped repair_design with
# EST-0104 (inconsistent parasitics state) after cells had been resized on
# global-route parasitics, and moved the extremes by under 3 ps.
source flow/lib/clock_tree.tcl
# The earliest and latest leaf drivers of each domain, with their place and
# the trunk above them, for the stage log
proc report_leaf_extremes {root_gates count} {
    sta::worst_slack -max
    dict for {port gate} $root_gates {
        set rows {}
        foreach leaf [domain_leaves $gate] {
            set leaf_mean [mean [sink_latencies [subtree_sinks $leaf] $port]]
            lappend rows [list $leaf_mean $leaf]
        }
        set rows [lsort -real -index 0 $rows]
        foreach row [concat [lrange $rows 0 [expr {$count - 1}]] [lrange $rows end-[expr {$count - 1}] end]] {
            lassign $row leaf_mean leaf
            lassign [$leaf getLocation] x y
            set chain {}
            set cell $leaf
            while {1} {
                set driver NULL
                foreach iterm [[[cell_input $cell] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL" || $driver eq $gate} {
                    break
                }
                lappend chain [[$driver getMaster] getName]
                set cell $driver
            }
            puts [format "Leaf %-9s %6.1f ps  %-36s %-22s at %6.1f %6.1f  above: %s" $port $leaf_mean [$leaf getName] \
                [[$leaf getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $chain]
        }
    }
}

set root_gates {}
foreach port $clock_ports {
    dict set root_gates $port [clock_root $port]
}
report_tree_arrivals $root_gates ${stage}_arrivals.rpt
report_leaf_extremes $root_gates 12

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage}_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -max_utilization $max_utilization

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage}_congestion_timing.rpt

check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this check can only find
# a fault if the rules are added to it
check_antennas -report_file ${stage}_antennas.rpt

estimate_parasitics -global_routing
report_corner_slacks {slow fast} ${stage}_repair.rpt
save_stage $::env(FLOW_OUTPUT) 1
