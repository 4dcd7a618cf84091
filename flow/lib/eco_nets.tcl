# ==============================================================================
# eco_nets.tcl    Snapshots and legalization shared by the ECO sessions
# ==============================================================================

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

# Placement status, master and place of every cell
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
            [$inst getLocation]]
    }
    return $cells
}

# Names of the nets whose entry differs between two signatures
proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Cells that are new, resized or moved since the snapshot
proc changed_cells {cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $cells $name] status master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalizes new and resized cells only: every other cell is locked meanwhile
proc legalize_changed {cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}
