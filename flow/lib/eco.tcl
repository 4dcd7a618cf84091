# ==============================================================================
# eco.tcl    One ECO round on the routed database
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source flow/lib/eco_nets.tcl
source $block_dir/clock.tcl

set stage [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Clock slew at TT
# ------------------------------------------------------------------------------

# The clock slew limit binds at TT, which the repair sessions do not load, so
# a session of its own lists the clock drivers to size up
set ::env(ECO_CLOCK_DRIVERS) ${stage}_clock_drivers.txt
if {[catch {
    exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        flow/lib/eco_clock_slew.tcl >& ${stage}_clock_slew.log
}]} {
    utl::error FLW 99 "The clock slew session of the ECO round failed, see ${stage}_clock_slew.log."
}
set handle [open $::env(ECO_CLOCK_DRIVERS) r]
set clock_drivers [split [string trim [read $handle]] \n]
close $handle

# ------------------------------------------------------------------------------
# Hold in shift
# ------------------------------------------------------------------------------

# One session holds one mode's constraints, so the shift repair runs first in
# a session of its own (flow/lib/eco_shift.tcl) and this one starts from its
# database
set ::env(ECO_SHIFT_OUTPUT)  ${stage}_shift.odb
set ::env(ECO_SHIFT_CHANGES) ${stage}_shift_changes.txt
if {[catch {
    exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        flow/lib/eco_shift.tcl >& ${stage}_shift.log
}]} {
    utl::error FLW 96 "The shift repair of the ECO round failed, see ${stage}_shift.log."
}
set shift_cells {}
set shift_nets  {}
set handle [open $::env(ECO_SHIFT_CHANGES) r]
foreach line [split [string trim [read $handle]] \n] {
    regexp {^(\S+) (.*)$} $line -> kind name
    if {$kind eq "cell"} {
        lappend shift_cells $name
    } elseif {$kind eq "net"} {
        lappend shift_nets $name
    }
}
close $handle
puts "Shift repair: [llength $shift_cells] cells and [llength $shift_nets] nets changed"

load_corners $::env(ECO_SHIFT_OUTPUT) {slow fast}
set block [ord::get_db_block]

# Extracted parasitics of the database the round starts from. The nets that
# the shift repair split keep the parasitics of the whole net.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)].spef
}
read_timing
read_built_timing
report_corner_slacks {slow fast} ${stage}_before.rpt

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

set cells [cell_snapshot]
remove_fillers
set before [net_signatures]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental

# The global router reroutes the nets whose pins change while it counts. The
# nets that the shift session changed have their pins touched, so that it
# counts them too.
foreach name $shift_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
        continue
    }
    $iterm disconnect
    $iterm connect $net
}

# Clock drivers one step up their ladder
foreach name $clock_drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 88 "Clock driver $name is not in the database."
    }
    set master [[$inst getMaster] getName]
    set next ""
    foreach ladder $trim_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0} {
            set next [lindex $ladder [expr {$index + 1}]]
        }
    }
    if {$next eq ""} {
        utl::warn FLW 89 "Clock driver $name ($master) has no larger size in its ladder."
        continue
    }
    replace_cell [get_cells $name] $next
    puts "Clock driver $name: $master to $next"
}

source $block_dir/eco.tcl

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

legalize_changed $cells

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router keeps the wires of a net whose pins changed, so they go first
set reroute {}
foreach name [concat [changed_nets $before [net_signatures]] $shift_nets] {
    if {[$block findNet $name] ne "NULL"} {
        dict set reroute $name 1
    }
}
puts "Nets whose pins changed: [dict size $reroute]"

# In run R007 the router stopped with DRT-1231 (a pin without access point)
# on the D pin of a register whose net the round had not touched. The signal
# nets of every cell within 1 um and one row of a new, resized or moved cell
# therefore lose their wires too. The clock nets keep theirs, so that the
# tree's routed arrivals stand, and so do nets of more than 16 pins, whose
# timing a new route changes most. In R008 a scan_en net of 31 pins beside
# the changed cells came out 2 ps over the slew limit.
set changed [changed_cells $cells]
foreach name $shift_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ni $changed} {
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
set neighbour_fanout 16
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
                        || [$net getSigType] in {POWER GROUND CLOCK}
                        || [llength [$net getITerms]] > $neighbour_fanout} {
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
