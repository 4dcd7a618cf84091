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
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
        [$inst getLocation]]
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
set reroute {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        dict set reroute $name 1
    }
}
puts "Nets whose pins changed: [dict size $reroute]"

# In run R007 the router stopped with DRT-1231 (a pin without access point)
# on the D pin of a register whose net the round had not touched. The signal
# nets of every cell within 1 um and one row of a new, resized or moved cell
# therefore lose their wires too; the clock nets keep theirs, so that the
# tree's routed arrivals stand.
set changed {}
foreach inst [$block getInsts] {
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
set bin 5000
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins $x,$y $inst
        }
    }
}
set reach_x 1000
set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    set seen {}
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} {
                continue
            }
            foreach other [dict get $bins $x,$y] {
                if {[dict exists $seen $other]} {
                    continue
                }
                dict set seen $other 1
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
                    continue
                }
                if {[[$other getMaster] isBlock]} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]
                        || [$net getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    if {![dict exists $reroute [$net getName]]} {
                        dict set reroute [$net getName] 1
                        incr neighbours
                    }
                }
            }
        }
    }
}
puts "Changed cells: [llength $changed]; nets beside them routed again: $neighbours"

dict for {name flag} $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again: [dict size $reroute]"

global_route -end_incremental -congestion_report_file ${stage}_congestion.rpt
write_db ${stage}_global.odb

# Detailed routing, fill and the save run in a fresh session
# (flow/lib/eco_route.tcl). If the router still stops with DRT-1231, the nets
# of the pins that it names lose their wires as well and the session runs
# again from the globally routed database, at most four times.
set also_file ${stage}_also_rerouted.txt
set also {}
for {set attempt 1} {1} {incr attempt} {
    set handle [open $also_file w]
    puts $handle [join $also \n]
    close $handle
    set log ${stage}_route_${attempt}.log
    set ::env(ECO_ROUTE_INPUT) ${stage}_global.odb
    set ::env(ECO_ROUTE_NETS)  $also_file
    set failed [catch {
        exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
            flow/lib/eco_route.tcl >& $log
    }]
    set handle [open $log r]
    set output [read $handle]
    close $handle
    puts "Routing attempt $attempt: [expr {$failed ? {failed} : {done}}], see $log"
    if {!$failed} {
        puts [join [lrange [split [string trimright $output] \n] end-12 end] \n]
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins eq "" || $attempt >= 4} {
        puts [join [lrange [split [string trimright $output] \n] end-30 end] \n]
        utl::error FLW 90 "ECO routing attempt $attempt failed, see $log."
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 91 "DRT-1231 names $pin, which the database does not hold."
        }
        set name [[$iterm getNet] getName]
        if {$name in $also} {
            utl::error FLW 92 "DRT-1231 on $pin again after its net $name lost its wires."
        }
        puts "DRT-1231 on $pin: net $name loses its wires too"
        lappend also $name
    }
}
