# ==============================================================================
# cts.tcl    Clock trees, then repair at both corners
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}
read_timing
estimate_parasitics -placement

set stage [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------

set buffer_masters {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
        dict set buffer_masters [get_name $cell] 1
    }
}

# The one gate that a clock port drives, directly or through buffers. Its
# output carries the domain. The tree builder's dummy loads drive nothing.
proc clock_root {port} {
    set gates {}
    set nets  [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
                continue
            }
            set driven {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend driven [$output getNet]
                }
            }
            if {[dict exists $::buffer_masters [$master getName]]} {
                lappend nets {*}$driven
            } elseif {[llength $driven] > 0} {
                lappend gates $inst
            }
        }
    }
    if {[llength $gates] != 1} {
        utl::error FLW 50 "$port drives [llength $gates] gates ([lmap gate $gates {$gate getName}]), expected one root gate."
    }
    return [lindex $gates 0]
}

proc root_nets {ports} {
    set nets {}
    foreach port $ports {
        set gate [clock_root $port]
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set nets $port [$iterm getNet]
            }
        }
    }
    return $nets
}

foreach port $clock_ports {
    set gate [clock_root $port]
    puts [format "Tree root of %-9s %s (%s)" $port [$gate getName] [[$gate getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A clock gate sits in every gated branch and is its slowest stage. Each
# takes the SLVT cell of the same size, which has the same footprint.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp $clock_gate_pattern $name] && [regsub {_(R|L)$} $name _SL fast_name]} {
        $inst swapMaster [[ord::get_db] findMaster $fast_name]
        incr swapped
    }
}
puts "Clock gates swapped to SLVT: $swapped"

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which on this kit
# clocked them over 100 ps away from their registers. Their clock pins leave
# the root nets here and hang on the register tree once it is built.
set root_nets  [root_nets $clock_ports]
set macro_pins {}
dict for {port net} $root_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            lappend macro_pins $iterm $port
            $iterm disconnect
        }
    }
}
puts "Macro clock pins held out of the tree: [expr {[llength $macro_pins] / 2}]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The pins moved by odb calls above leave stale parasitics behind, which
# insert_buffer refuses
estimate_parasitics -placement

# Each root gate drives one strong buffer next to it, whose net the tree
# builder starts from. Given the gate's own net, it clones the gate, and a
# net that one of its own tree buffers drives it skips.
dict for {port net} $root_nets {
    set gate [clock_root $port]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $root_buffer -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_root -net_name ${port}_tree
}
set root_nets [root_nets $clock_ports]

# Trees are built on the nets below the root buffers and on the outputs of
# the clock gates below them. Started from the ports instead, the tree
# builder also builds a tree between port and OCC. The branches are
# balanced below.
set tree_nets {}
set nets {}
dict for {port net} $root_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "Nets that get a tree: [llength $tree_nets]"

# The platform estimates clock wires at 51 ohm/um, and M5 has about 19
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter $gate_cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none

# Each root buffer ends up in the middle of its tree, which leaves the weak
# root gate a long wire. The buffer goes back next to the gate and drives
# that wire itself, and long tree wires get their repeaters after that.
set root_nets [root_nets $clock_ports]
dict for {port net} $root_nets {
    lassign [[clock_root $port] getLocation] x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $root_buffer} {
            $inst setLocation $x $y
        }
    }
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macros on the tree
# ------------------------------------------------------------------------------

# The full name of a pin, exactly as sta::find_pin wants it
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Nets of a tree that reach their root through buffers alone, down to the
# given number of buffers below the root buffer, so that a macro hung on one
# is never behind a clock gate and taps the trunk early enough for the
# balance below to delay it
proc trunk_nets {root_net depth} {
    set found {}
    set level [list $root_net]
    for {set i 0} {$i <= $depth && [llength $level] > 0} {incr i} {
        set next {}
        foreach net $level {
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [dict exists $::buffer_masters [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set level $next
    }
    return $found
}

# Each macro clock pin joins the trunk net with the nearest pin, behind a
# buffer of its own at that pin. The trunk then sees one small load, the
# buffer drives the long wire up the channel to the macro's corner, and the
# balance below can delay the macro alone.
set candidates {}
dict for {port net} $root_nets {
    dict set candidates $port [trunk_nets $net $macro_tap_depth]
}
set macro_places {}
foreach {iterm port} $macro_pins {
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest  NULL
    set distance 0
    foreach net [dict get $candidates $port] {
        foreach other [$net getITerms] {
            if {[[$other getInst] isBlock]} {
                continue
            }
            lassign [[$other getInst] getLocation] x y
            set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "NULL" || $d < $distance} {
                set nearest  $net
                set distance $d
                set place    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    lappend macro_places $place
    $iterm connect $nearest
    puts [format "%-44s on %-28s %6.1f um from its nearest pin" [pin_name $iterm] [$nearest getName] [ord::dbu_to_microns $distance]]
}

estimate_parasitics -placement
# Without a name for the new buffer and net, insert_buffer crashes. It
# appends a number to the names given.
foreach {iterm port} $macro_pins place $macro_places {
    insert_buffer -buffer_cell $clock_buffer -load_pins [sta::find_pin [pin_name $iterm]] -location $place \
        -buffer_name clock_macro_buf -net_name clock_macro_net
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates only roughly
# against each other and against the free registers, here over 150 ps apart
# at the slow corner. Every group of sinks on one net, and every macro on its
# own, gets buffers in series until its mean arrival is within half a buffer
# of the domain's target: the latest group's mean, held under the ceiling
# that keeps the insertion delay in budget.

# Latest arrival of the clock's rising edge at a pin at the slow corner, in ps
proc rise_latency {pin clock} {
    set latency ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ (\S+) \^} [$path tag] -> name] && $name eq $clock} {
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$latency eq "" || $arrival > $latency} {
                set latency $arrival
            }
        }
    }
    $paths finish
    return $latency
}

# Register and macro clock pins of a tree by the net that drives them, below
# buffers and clock gates. A macro pin forms a group of its own. The tree
# builder's dummy loads are no sinks.
proc sink_groups {root_net} {
    set groups {}
    set nets [list $root_net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock]} {
                dict lappend groups [pin_name $iterm] [pin_name $iterm]
            } elseif {[dict exists $::buffer_masters $master] || [regexp $::clock_gate_pattern $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                dict lappend groups [$net getName] [pin_name $iterm]
            }
        }
    }
    return $groups
}

# Mean arrival and sink pins of each group of a domain
proc group_means {port root_net} {
    set means {}
    dict for {group names} [sink_groups $root_net] {
        set pins      [lmap name $names {sta::find_pin $name}]
        set latencies [lmap pin $pins {rise_latency $pin $port}]
        if {"" in $latencies} {
            utl::error FLW 52 "$port reaches no rising edge to a sink on $group."
        }
        dict set means $group [list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $pins]
    }
    return $means
}

# Parasitics are estimated only for clock nets that are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

# A group later than the ceiling sets the insertion delay, and no buffer
# can make it earlier. Every tree buffer from such a group up to its root
# takes the stronger root buffer cell, which the balance then evens out.
set upsized {}
dict for {port root_net} [root_nets $clock_ports] {
    dict for {group entry} [group_means $port $root_net] {
        lassign $entry mean pins
        if {$mean <= $balance_ceiling} {
            continue
        }
        set iterm [sta::sta_to_db_pin [lindex $pins 0]]
        while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set driver NULL
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {$master eq $clock_buffer} {
                $driver swapMaster [[ord::get_db] findMaster $root_buffer]
                dict set upsized [$driver getName] 1
            } elseif {![dict exists $buffer_masters $master] && ![regexp $clock_gate_pattern $master]} {
                break
            }
            # A clock gate is passed through its clock pin
            set iterm [$driver findITerm CLK]
            if {$iterm eq "NULL"} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set iterm $input
                    }
                }
            }
        }
    }
}
puts "Tree buffers upsized on late branches: [dict size $upsized]"

set inserted 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set root_nets [root_nets $clock_ports]
    foreach port $clock_ports {
        set means  [group_means $port [dict get $root_nets $port]]
        set sorted [lsort -real [lmap {group entry} $means {lindex $entry 0}]]
        set target [expr {min([lindex $sorted end], $balance_ceiling)}]
        puts [format "Pass %d %-9s %4d groups, mean arrivals %.1f to %.1f ps, target %.1f ps" \
            $pass $port [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]

        # Each buffer stands at the centre of its group
        dict for {group entry} $means {
            lassign $entry mean pins
            set count [expr {round(($target - $mean) / $balance_step)}]
            if {$count <= 0} {
                continue
            }
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
            set centre [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $centre \
                    -buffer_name clock_balance_buf -net_name clock_balance_net
                incr inserted
            }
        }
    }
}
puts "Balance buffers inserted: $inserted"

detailed_placement
estimate_parasitics -placement
read_built_timing

report_clock_skew -setup -digits 1 > ${stage}_skew.rpt
report_clock_latency -digits 1 >> ${stage}_skew.rpt
report_corner_slacks {slow fast} ${stage}_tree.rpt

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -max_utilization $max_utilization

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slacks {slow fast} ${stage}_repair.rpt
save_stage $::env(FLOW_OUTPUT) 1
