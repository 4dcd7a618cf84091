# ==============================================================================
# repair_design.tcl    Tie fan-out, slew and capacitance repair
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)
read_timing
hold_clock_nets

# One tie cell per load, next to it
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                lappend tie_ports [$master getName]/[$mterm getName]
            }
        }
    }
}
foreach port [lsort -unique $tie_ports] {
    repair_tie_fanout $port
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
release_clock_nets
save_stage $::env(FLOW_OUTPUT) 1
