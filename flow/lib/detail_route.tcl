# ==============================================================================
# detail_route.tcl    Detailed routing and antenna check
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)

set stage [file rootname $::env(FLOW_OUTPUT)]

if {![grt::have_routes]} {
    utl::error FLW 60 "$::env(FLOW_INPUT) holds no global routes."
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route \
    -output_drc ${stage}_drc.rpt \
    -output_maze ${stage}_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set report [open ${stage}_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Router violations: $violations"
if {$violations > 0} {
    utl::warn FLW 61 "$violations router violations remain, see ${stage}_drc.rpt."
}

check_antennas -report_file ${stage}_antennas.rpt

# A route with violations is kept, so that sign-off can judge it and an ECO
# can start from it
save_stage $::env(FLOW_OUTPUT)
