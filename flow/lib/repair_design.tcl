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
# Scan enable tree
# ------------------------------------------------------------------------------

# Timing-driven placement buffers scan_en, a net of thousands of loads, as a
# chain, which put 30 buffers and 2.4 ns between the pin and the farthest SE
# pin in R014, where the tester protocol leaves 1.0 ns. Those buffers go, and
# the loads are clustered and driven by a tree, built as the clock trees are
# but on signal nets. The port buffer below drives the top of the tree.
proc enable_buffer {master_name name point loads} {
    set inst [new_clock_cell $master_name $name $point]
    set net  [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [cell_output $inst] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $inst
}

set block      [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads      {}
set buffers    {}
set nets       [list $enable_net]
for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[is_buffer [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend nets [[cell_output $inst] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
foreach load $loads {
    $load disconnect
    $load connect $enable_net
}
foreach inst $buffers {
    odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
}
set removed [llength $buffers]

set items [lmap load $loads {concat [list $load] [pin_centre $load]}]
set enable_count 0
set cells {}
foreach cluster [bisect $items $enable_leaf_count [ord::microns_to_dbu $enable_leaf_span]] {
    set point [centroid [lmap sink $cluster {pin_centre $sink}]]
    set leaf  [enable_buffer $enable_leaf_buffer enable_leaf_[incr enable_count] $point $cluster]
    [cell_input $leaf] connect $enable_net
    lappend cells $leaf
}
set enable_levels 0
while {[llength $cells] > $enable_fanout} {
    incr enable_levels
    set span  [lindex $enable_spans [expr {min($enable_levels, [llength $enable_spans]) - 1}]]
    set items [lmap cell $cells {concat [list [cell_input $cell]] [pin_centre [cell_input $cell]]}]
    set next  {}
    foreach cluster [bisect $items $enable_fanout [ord::microns_to_dbu $span]] {
        set point [centroid [lmap sink $cluster {pin_centre $sink}]]
        set branch [enable_buffer $enable_trunk_buffer enable_trunk_${enable_levels}_[incr enable_count] $point $cluster]
        [cell_input $branch] connect $enable_net
        lappend next $branch
    }
    set cells $next
}
puts "Scan enable tree: $removed buffers removed, [llength $loads] loads, [expr {$enable_levels + 1}] levels, $enable_count buffers"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets one buffer. buffer_ports skips the clocks,
# which the tree stage buffers, and the inputs under case analysis, which
# get theirs here. An input that nothing reads (htrans[0]) gets none.
buffer_ports -inputs -outputs -max_utilization $max_utilization
set case_port_buffer BUFx4f_ASAP7_75t_R
set clock_port_names [concat $scan_clock_ports $scan_test_clock]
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
