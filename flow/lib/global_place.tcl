# ==============================================================================
# global_place.tcl    Timing-driven global placement, pin registers
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)
read_timing
hold_clock_nets

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Pin registers
# ------------------------------------------------------------------------------

# A register wired straight to a macro pin moves beside that pin, just outside
# the halo. The placer kept it out of the channel, and the legalizer at the
# next stage puts it on a row there.
proc is_tie_net {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set moved [dict create]
foreach macro [[ord::get_db_block] getInsts] {
    if {![$macro isBlock]} {
        continue
    }
    set box      [$macro getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set reach    [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {[[$pin getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }

        # The clock pins sit on the root clock net, which is held here, and
        # a tie net reaches registers anywhere. Followed, they pulled the
        # reset synchronizers beside the macros (R017).
        if {[$net isDoNotTouch] || [is_tie_net $net]} {
            continue
        }
        set pin_box [$pin getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set x       [expr {$pin_x < $center_x ? [$box xMin] - $reach : [$box xMax] + $reach}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isBlock] || ![[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $pin_y
            dict set moved [$inst getName] 1
        }
    }
}
puts "Registers moved beside macro pins: [dict size $moved]"

estimate_parasitics -placement
release_clock_nets
save_stage $::env(FLOW_OUTPUT) 1
