# ==============================================================================
# clock_tree.tcl    Clock tree builder: gate clones, leaves and trunk
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------

proc is_buffer {master_name} {
    if {![info exists ::buffer_masters]} {
        set ::buffer_masters {}
        foreach cell [get_lib_cells *] {
            if {[get_property $cell is_buffer]} {
                dict set ::buffer_masters [get_name $cell] 1
            }
        }
    }
    return [dict exists $::buffer_masters $master_name]
}

# The one gate that a clock port drives, directly or through buffers. Its
# output carries the domain.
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
            if {[is_buffer [$master getName]]} {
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

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A point inside a macro or its halo moves to the nearest point outside
proc clear_of_macros {point} {
    lassign $point x y
    if {![info exists ::macro_boxes]} {
        set margin [ord::microns_to_dbu [expr {$::macro_halo + 0.5}]]
        set ::macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isBlock]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Items are {key x y} in database units. Each cluster holds at most
# max_count items within max_span on either axis. Halving at the median
# keeps the clusters of one set within a factor of two of each other.
proc bisect {items max_count max_span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $max_count && max($span_x, $span_y) <= $max_span)} {
        return [list [lmap item $items {lindex $item 0}]]
    }
    set axis   [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A cell at a point, left for the legalizer
proc new_clock_cell {master_name name point} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 80 "No master $master_name."
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set point [clear_of_macros $point]
    $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                return $iterm
            }
        }
    }
    utl::error FLW 81 "[$inst getName] has no clock input."
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 82 "[$inst getName] has no output."
}

# The driver's output joins a new net, which the sinks move onto
proc drive_sinks {driver sinks net_name} {
    set net [new_clock_net $net_name]
    [cell_output $driver] connect $net
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    return $net
}

# Levels of buffers above the given cells, each buffer at the centre of the
# inputs it drives, until at most fanout cells remain. With a level count
# given, single buffers pad the trunk to exactly that many levels. Returns
# the number of levels and the top cells.
proc build_trunk {cells name fixed_levels fanout spans buffer counter} {
    upvar $counter count
    set level 0
    while {($fixed_levels eq "" && [llength $cells] > $fanout) || ($fixed_levels ne "" && $level < $fixed_levels)} {
        incr level
        set span  [lindex $spans [expr {min($level, [llength $spans]) - 1}]]
        set items [lmap cell $cells {concat [list [cell_input $cell]] [pin_centre [cell_input $cell]]}]
        set next  {}
        foreach cluster [bisect $items $fanout [ord::microns_to_dbu $span]] {
            set point  [centroid [lmap sink $cluster {pin_centre $sink}]]
            set branch [new_clock_cell $buffer clock_trunk_${level}_[incr count]_$name $point]
            drive_sinks $branch $cluster [$branch getName]_net
            lappend next $branch
        }
        set cells $next
    }
    return [list $level $cells]
}

# A trunk buffer that drives a single cell, such as the branch to a lone
# register far from the rest, stands halfway between its driver and that
# cell, so that the two share the long wire
proc centre_single_branches {root} {
    set cells [list $root]
    while {[llength $cells] > 0} {
        set cell  [lindex $cells 0]
        set cells [lrange $cells 1 end]
        set loads {}
        foreach iterm [[[cell_output $cell] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
                lappend loads [$iterm getInst]
            }
        }
        foreach load $loads {
            set below {}
            foreach iterm [[[cell_output $load] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend below $iterm
                }
            }
            if {[llength $below] == 1} {
                lassign [$cell getLocation] x0 y0
                lassign [pin_centre [lindex $below 0]] x1 y1
                $load setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            }
        }
        lappend cells {*}$loads
    }
}

# Branches below the root whose sinks arrive on average more than the
# threshold before the domain's median take one delay buffer at their
# input. Sizing alone cannot slow a whole branch next to the root enough.
proc pad_early_branches {root_gates threshold buffer} {
    set padded 0
    dict for {port gate} $root_gates {
        sta::worst_slack -max
        set levels [tree_levels $gate]
        set target [median [sink_latencies [subtree_sinks $gate] $port]]
        foreach cell [concat [lindex $levels 0] [lindex $levels 1]] {
            if {![string match clock_trunk_* [$cell getName]]} {
                continue
            }
            set cell_mean [mean [sink_latencies [subtree_sinks $cell] $port]]
            if {$cell_mean < $target - $threshold} {
                set input [cell_input $cell]
                set net   [$input getNet]
                lassign [$cell getLocation] x y
                set pad [new_clock_cell $buffer clock_pad_[incr padded]_$port [list $x $y]]
                $input disconnect
                [cell_input $pad] connect $net
                drive_sinks $pad [list $input] [$pad getName]_net
                puts [format "Delay buffer ahead of %s, %.1f ps before the median" [$cell getName] [expr {$target - $cell_mean}]]
            }
        }
    }
    return $padded
}

# ------------------------------------------------------------------------------
# Domain tree
# ------------------------------------------------------------------------------

# Builds the tree of one domain below its root gate. Every sink ends at the
# same depth: clock gates are cloned so that each clone drives one cluster,
# free registers get a leaf buffer per cluster, the macro clock pins a leaf
# buffer per channel, and the trunk above them is built level by level from
# the leaves up. Returns the leaf drivers.
proc build_domain_tree {port root_gate} {
    global tree_settings
    dict with tree_settings {}

    set root_net [[cell_output $root_gate] getNet]
    set gated {}
    set free  {}
    set macro {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isBlock]} {
            lappend macro $iterm
        } elseif {[regexp $::clock_gate_pattern [$master getName]]} {
            lappend gated $inst
        } elseif {[$master isSequential]} {
            lappend free $iterm
        } else {
            utl::error FLW 83 "$port root net drives [$inst getName] ([$master getName]), neither a register, a macro nor a clock gate."
        }
    }

    set leaves       {}
    set macro_leaves {}
    set count        0

    # Clock gates, one clone per cluster of their registers
    foreach gate $gated {
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
        set gate_net [[cell_output $gate] getNet]
        set items {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_centre $iterm] x y
                lappend items [list $iterm $x $y]
            }
        }
        set clusters [bisect $items $leaf_count [ord::microns_to_dbu $leaf_span]]
        set first 1
        foreach cluster $clusters {
            set point [centroid [lmap sink $cluster {pin_centre $sink}]]
            if {$first} {
                $gate setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
                lappend leaves $gate
                set first 0
                continue
            }
            set clone [new_clock_cell $gate_cell clock_gate_clone_[incr count]_[string map {. _} $port] $point]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
                    [$clone findITerm $pin] connect [$iterm getNet]
                }
            }
            drive_sinks $clone $cluster [$clone getName]_net
            lappend leaves $clone
        }
        [$gate findITerm CLK] disconnect
    }

    # Free registers
    set items {}
    foreach iterm $free {
        lassign [pin_centre $iterm] x y
        lappend items [list $iterm $x $y]
    }
    if {[llength $items] > 0} {
        foreach cluster [bisect $items $leaf_count [ord::microns_to_dbu $leaf_span]] {
            set point [centroid [lmap sink $cluster {pin_centre $sink}]]
            set leaf  [new_clock_cell $leaf_buffer clock_leaf_[incr count]_$port $point]
            drive_sinks $leaf $cluster [$leaf getName]_net
            lappend leaves $leaf
        }
    }

    # Macro clock pins, at most two a leaf
    set items {}
    foreach iterm $macro {
        lassign [pin_centre $iterm] x y
        lappend items [list $iterm $x $y]
    }
    if {[llength $items] > 0} {
        foreach cluster [bisect $items 2 [ord::microns_to_dbu $macro_span]] {
            set point [centroid [lmap sink $cluster {pin_centre $sink}]]
            set leaf  [new_clock_cell $macro_buffer clock_macro_[incr count]_$port $point]
            drive_sinks $leaf $cluster [$leaf getName]_net
            lappend macro_leaves $leaf
        }
    }

    # Trunk of the registers and clock gates, from the leaves up. The macro
    # leaves stand at the far end of their channels, so they get a trunk of
    # their own with one level fewer, which joins at the root.
    set top   [build_trunk $leaves $port {} $trunk_fanout $trunk_spans $trunk_buffer count]
    set level [lindex $top 0]
    set tops  [lindex $top 1]
    if {[llength $macro_leaves] > 0} {
        set macro_top [build_trunk $macro_leaves ${port}_macro [expr {$level - 1}] $trunk_fanout {1000.0} $trunk_buffer count]
        lappend tops {*}[lindex $macro_top 1]
    }
    lappend leaves {*}$macro_leaves

    # Root buffer next to the root gate
    lassign [$root_gate getLocation] x y
    set root [new_clock_cell $root_buffer clock_root_$port [list $x $y]]
    drive_sinks $root [lmap cell $tops {cell_input $cell}] clock_root_${port}_net
    [cell_input $root] connect $root_net
    centre_single_branches $root

    puts [format "Tree of %-9s %4d gates, %4d free registers, %2d macro pins: %4d leaves, %d trunk levels" \
        $port [llength $gated] [llength $free] [llength $macro] [llength $leaves] $level]
    return $leaves
}

# ------------------------------------------------------------------------------
# Arrival and trim
# ------------------------------------------------------------------------------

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

proc sink_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# One step up or down a ladder of masters of the same function
proc resize_step {inst ladders step} {
    set name [[$inst getMaster] getName]
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $name]
        if {$index < 0} {
            continue
        }
        set index [expr {$index + $step}]
        if {$index < 0 || $index >= [llength $ladder]} {
            return 0
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
        return 1
    }
    return 0
}

# Tree cells below a root gate by level, from the trunk cells next to the
# root down to the leaf drivers. Trunk cells carry their level in their
# name, counted up from the leaves. Delay buffers and the root buffer are
# not sized.
proc tree_levels {root_gate} {
    set by_level {}
    set cells {}
    foreach iterm [[[cell_output $root_gate] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    while {[llength $cells] > 0} {
        set cell  [lindex $cells 0]
        set cells [lrange $cells 1 end]
        set is_leaf 0
        foreach iterm [[[cell_output $cell] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || ([[$inst getMaster] isSequential] && ![regexp $::clock_gate_pattern [[$inst getMaster] getName]])} {
                set is_leaf 1
            } else {
                lappend cells $inst
            }
        }
        if {$is_leaf} {
            dict lappend by_level 0 $cell
        } elseif {[regexp {^clock_trunk_([0-9]+)_} [$cell getName] -> level]} {
            dict lappend by_level $level $cell
        }
    }
    set levels {}
    foreach level [lsort -integer -decreasing [dict keys $by_level]] {
        lappend levels [dict get $by_level $level]
    }
    return $levels
}

proc subtree_sinks {cell} {
    set sinks {}
    set cells [list $cell]
    while {[llength $cells] > 0} {
        set current [lindex $cells 0]
        set cells   [lrange $cells 1 end]
        foreach iterm [[[cell_output $current] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || ([[$inst getMaster] isSequential] && ![regexp $::clock_gate_pattern [[$inst getMaster] getName]])} {
                lappend sinks [sink_pin_name $iterm]
            } else {
                lappend cells $inst
            }
        }
    }
    return $sinks
}

proc sink_latencies {pins clock} {
    set latencies {}
    foreach name $pins {
        set latency [rise_latency [sta::find_pin $name] $clock]
        if {$latency eq ""} {
            utl::error FLW 84 "$clock reaches no rising edge at $name."
        }
        lappend latencies $latency
    }
    return $latencies
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Level by level from the root down, every tree cell whose sinks arrive on
# average more than the tolerance (half as much again above the leaves)
# after the domain's median takes the next
# stronger master of its ladder, and every one earlier the next weaker.
# Sizing moves a branch by a few ps without a buffer in series. Parasitics
# are estimated again after every level.
proc trim_tree {root_gates tolerance ladders passes parasitics} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set changed 0
        dict for {port gate} $root_gates {
            set levels [tree_levels $gate]
            set sinks  {}
            foreach level $levels {
                foreach cell $level {
                    dict set sinks $cell [subtree_sinks $cell]
                }
            }
            set depth 0
            foreach level $levels {
                incr depth
                # Later passes only finish the last two levels, since a trunk
                # cell resized again would undo the trim below it
                if {$pass > 1 && $depth < [llength $levels] - 1} {
                    continue
                }
                set band [expr {$depth < [llength $levels] ? 1.5 * $tolerance : $tolerance}]
                # A resized cell leaves its nets without parasitics
                estimate_parasitics $parasitics
                sta::worst_slack -max
                set all_sinks [subtree_sinks $gate]
                set latencies [sink_latencies $all_sinks $port]
                set target    [median $latencies]
                set arrival   [dict create]
                foreach name $all_sinks latency $latencies {
                    dict set arrival $name $latency
                }
                set resized 0
                foreach cell $level {
                    set cell_mean [mean [lmap name [dict get $sinks $cell] {dict get $arrival $name}]]
                    if {$cell_mean > $target + $band} {
                        incr resized [resize_step $cell $ladders 1]
                    } elseif {$cell_mean < $target - $band} {
                        incr resized [resize_step $cell $ladders -1]
                    }
                }
                puts [format "Pass %d %-9s level %d of %d: %4d cells, sinks %.1f to %.1f ps, median %.1f ps, %d resized" \
                    $pass $port $depth [llength $levels] [llength $level] \
                    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target $resized]
                incr changed $resized
            }
        }
        incr total $changed
        if {$changed == 0} {
            break
        }
    }
    return $total
}

# Arrival spread over every sink of each domain
proc report_tree_arrivals {root_gates file_name} {
    sta::worst_slack -max
    set report [open $file_name w]
    puts $report [format "%-10s %6s %10s %10s %10s %10s" domain sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    dict for {port gate} $root_gates {
        set latencies [sink_latencies [subtree_sinks $gate] $port]
        set low  [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts $report [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $port [llength $latencies] $low \
            [mean $latencies] $high [expr {$high - $low}]]
    }
    close $report
    set file [open $file_name r]
    puts [read $file]
    close $file
}

# ------------------------------------------------------------------------------
# Leaves of a built tree
# ------------------------------------------------------------------------------

# Cells below a root gate that drive registers or macros directly
proc domain_leaves {root_gate} {
    set leaves {}
    set cells  [list $root_gate]
    while {[llength $cells] > 0} {
        set cell  [lindex $cells 0]
        set cells [lrange $cells 1 end]
        set net   [[cell_output $cell] getNet]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || ([[$inst getMaster] isSequential] && ![regexp $::clock_gate_pattern [[$inst getMaster] getName]])} {
                set is_leaf 1
            } else {
                lappend cells $inst
            }
        }
        if {$is_leaf && $cell ne $root_gate} {
            lappend leaves $cell
        }
    }
    return $leaves
}
