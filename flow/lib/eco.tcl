# ==============================================================================
# eco.tcl    One ECO round on the routed database
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}

set stage [file rootname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

# Extracted parasitics of the database the round starts from
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)].spef
}
read_timing
read_built_timing
report_corner_slacks {slow fast} ${stage}_before.rpt

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Each signal net with its pins, their cells and places. A net whose entry
# differs after the edits loses its wires and is routed again.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Placement status and master of every cell, so that only new and resized
# cells move when the edits are legalized
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

remove_fillers
set before [net_signatures]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental
source $block_dir/eco.tcl

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router keeps the wires of a net whose pins changed, so they go first
set after   [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "Nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file ${stage}_congestion.rpt

set top_signal_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route \
    -output_drc ${stage}_drc.rpt \
    -verbose 1
check_antennas -report_file ${stage}_antennas.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement [fill_masters]
check_placement -verbose

# Timing after the round is judged on extracted parasitics by finish.tcl
save_stage $::env(FLOW_OUTPUT)
