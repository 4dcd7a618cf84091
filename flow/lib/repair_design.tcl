# ==============================================================================
# repair_design.tcl    Tie fan-out, slew and capacitance repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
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

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets one buffer. buffer_ports skips the clocks,
# which the tree stage buffers, and the inputs under case analysis, which
# get theirs here. An input that nothing reads (htrans[0]) gets none.
buffer_ports -inputs -outputs -max_utilization $max_utilization
set case_port_buffer BUFx4f_ASAP7_75t_R
set clock_port_names [concat $scan_clock_ports $scan_test_clock]
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$name in $clock_port_names || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1 && [is_buffer [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    lassign [pin_centre $bterm] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $case_port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer -net_name ${name}_port
    lappend unbuffered $name
}
puts "Ports buffered apart from buffer_ports: [llength $unbuffered] ($unbuffered)"

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
release_clock_nets
save_stage $::env(FLOW_OUTPUT) 1
