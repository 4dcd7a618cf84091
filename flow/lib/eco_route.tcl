# ==============================================================================
# eco_route.tcl    Detailed routing and fill of an ECO round
# ==============================================================================

# Run by flow/lib/eco.tcl in a session of its own. Reads the round's
# globally routed database (ECO_ROUTE_INPUT), takes the wires off the nets
# listed in ECO_ROUTE_NETS (those of pins that the router found without
# access point in an earlier attempt), routes, fills and saves FLOW_OUTPUT.

source flow/lib/common.tcl
source flow/lib/post_place.tcl
load_stage $::env(ECO_ROUTE_INPUT)

set stage [file rootname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

set handle [open $::env(ECO_ROUTE_NETS) r]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 93 "Net $name of $::env(ECO_ROUTE_NETS) is not in the database."
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Wires taken off $name"
}

set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route \
    -output_drc ${stage}_drc.rpt \
    -verbose 1

set report [open ${stage}_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Router violations: $violations"
if {$violations > 0} {
    utl::warn FLW 94 "$violations router violations remain after the ECO round, see ${stage}_drc.rpt."
}
check_antennas -report_file ${stage}_antennas.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement [fill_masters]
check_placement -verbose

# Timing after the round is judged on extracted parasitics by finish.tcl
save_stage $::env(FLOW_OUTPUT)
