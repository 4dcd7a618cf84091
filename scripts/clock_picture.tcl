# ==============================================================================
# clock_picture.tcl    Clock tree picture with sink arrivals
# ==============================================================================

source flow/joliet_cix/setup.tcl
source $block_dir/clock.tcl

set database [expr {[info exists ::env(PICTURE_DB)]     ? $::env(PICTURE_DB)     : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(PICTURE_SPEF)]   ? $::env(PICTURE_SPEF)   : "[file rootname $database].spef"}]
set png      [expr {[info exists ::env(PICTURE_PNG)]    ? $::env(PICTURE_PNG)    : "$build_dir/final/${design_name}_clock.png"}]
set domain   [expr {[info exists ::env(PICTURE_DOMAIN)] ? $::env(PICTURE_DOMAIN) : "clk_core"}]
set band     [expr {[info exists ::env(PICTURE_BAND)]   ? $::env(PICTURE_BAND)   : 10}]

# A database before routing has no SPEF and takes placement estimates instead
set estimate [expr {$spef eq "estimate"}]

foreach file [expr {$estimate ? [list $database] : [list $database $spef]}] {
    if {![file exists $file]} {
        puts "FAIL  clock picture: $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Slow corner, layout and parasitics
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $database
set_thread_count $thread_count

if {$estimate} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
} else {
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

# Placement estimates cover propagated clock nets only
set_propagated_clock [all_clocks]
if {$estimate} {
    estimate_parasitics -placement
}

# The insertion delay belongs to the tree, so it is measured without the
# SDC's OCV derates
unset_timing_derate
sta::worst_slack -max

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

set buffers {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
        dict set buffers [get_name $cell] 1
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [box_centre [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [box_centre [$bterm getBBox]]
    }
    error "[$net getName] has no driver"
}

proc cell_outputs {inst} {
    set nets {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    return $nets
}

# Port to root gate, through buffers. The OCC control registers hang on this
# part of the net and are no sinks.
set block [ord::get_db_block]
set port  [$block findBTerm $domain]
if {$port eq "NULL"} {
    puts "FAIL  clock picture: no port $domain"
    exit 1
}

set port_edges {}
set roots      {}
set nets       [list [$port getNet]]
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set from [driver_point $net]
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
            continue
        }
        set outputs [cell_outputs $inst]
        if {[llength $outputs] == 0} {
            continue
        }
        lappend port_edges [concat $from [box_centre [$iterm getBBox]]]
        if {[dict exists $buffers [$master getName]]} {
            lappend nets {*}$outputs
        } else {
            lappend roots $inst
        }
    }
}
if {[llength $roots] != 1} {
    puts "FAIL  clock picture: $domain drives [llength $roots] gates, where its tree needs exactly one root"
    exit 1
}
set root [lindex $roots 0]

# Root to sinks through buffers, inverters and clock gates, breadth first so
# that every net comes after its parent
set order     {}
set children  {}
set net_loads {}
set sinks     {}
set nets      [cell_outputs $root]
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend order $net
    dict set children $net {}
    dict set net_loads $net {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set point  [box_centre [$iterm getBBox]]
        if {[$master isBlock] || ([$master isSequential] && ![regexp $clock_gate_pattern [$master getName]])} {
            lappend sinks [list [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] $point]
            dict lappend net_loads $net [list $point sink]
        } else {
            set outputs [cell_outputs $inst]
            dict lappend net_loads $net [list $point cell]
            dict lappend children $net {*}$outputs
            lappend nets {*}$outputs
        }
    }
}

# Levels above the leaves: a net that drives a sink is a leaf net (0), and
# every other net sits one above its highest child
set heights {}
foreach net [lreverse $order] {
    set height -1
    foreach child [dict get $children $net] {
        set height [expr {max($height, [dict get $heights $child] + 1)}]
    }
    foreach load [dict get $net_loads $net] {
        if {[lindex $load 1] eq "sink"} {
            set height 0
        }
    }
    dict set heights $net [expr {max($height, 0)}]
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

# Latest rising arrival of the domain's clock at a pin, in ps
proc rise_arrival {pin clock} {
    set arrival {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] || $name ne $clock} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $time > $arrival} {
            set arrival $time
        }
    }
    $paths finish
    return $arrival
}

set arrivals      {}
set sink_arrivals {}
set missing       0
foreach sink $sinks {
    set arrival [rise_arrival [lindex $sink 0] $domain]
    if {$arrival eq ""} {
        incr missing
    } else {
        lappend arrivals $arrival
    }
    lappend sink_arrivals $arrival
}
if {[llength $arrivals] == 0} {
    puts "FAIL  clock picture: no sink of $domain has a propagated arrival"
    exit 1
}

set sorted [lsort -real $arrivals]
set count  [llength $sorted]
set low    [lindex $sorted 0]
set high   [lindex $sorted end]
set mean   [expr {[tcl::mathop::+ {*}$sorted] / $count}]
if {$count % 2} {
    set median [lindex $sorted [expr {$count / 2}]]
} else {
    set median [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Histogram
# ------------------------------------------------------------------------------

set histogram_bin 10
set first [expr {int(floor($low / $histogram_bin))}]
set last  [expr {int(floor($high / $histogram_bin))}]
set counts [lrepeat [expr {$last - $first + 1}] 0]
foreach arrival $sorted {
    set index [expr {int(floor($arrival / $histogram_bin)) - $first}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
}
set tallest [tcl::mathfunc::max {*}$counts]

puts ""
puts "Rise arrival of $domain at its sinks, SS, no derate ([expr {$estimate ? "placement estimate" : [file tail $spef]}])"
puts [format "%-14s %6s" "bin (ps)" sinks]
for {set index 0} {$index <= $last - $first} {incr index} {
    set bin_low [expr {($first + $index) * $histogram_bin}]
    set value   [lindex $counts $index]
    set bar     [string repeat # [expr {int(ceil(50.0 * $value / $tallest))}]]
    puts [string trimright [format "%4d - %-7d %6d  %s" $bin_low [expr {$bin_low + $histogram_bin}] $value $bar]]
}
puts ""
puts [format "%-10s %8s" sinks $count]
puts [format "%-10s %8.1f ps" min $low]
puts [format "%-10s %8.1f ps" mean $mean]
puts [format "%-10s %8.1f ps" median $median]
puts [format "%-10s %8.1f ps" max $high]
puts [format "%-10s %8.1f ps" skew [expr {$high - $low}]]

# ------------------------------------------------------------------------------
# Colour bins
# ------------------------------------------------------------------------------

# Five colour bins with the middle one on the median, the outer two open
set centre [expr {round($median)}]
set limits [lmap step {-3 -1 1 3} {expr {$centre + $step * $band / 2.0}}]
set limits [lmap limit $limits {expr {$limit == int($limit) ? int($limit) : $limit}}]
set labels [list "< [lindex $limits 0]" \
                "[lindex $limits 0] - [lindex $limits 1]" \
                "[lindex $limits 1] - [lindex $limits 2]" \
                "[lindex $limits 2] - [lindex $limits 3]" \
                ">= [lindex $limits 3]"]
set bin_counts {0 0 0 0 0}

proc colour_bin {arrival limits} {
    set index 0
    foreach limit $limits {
        if {$arrival < $limit} {
            return $index
        }
        incr index
    }
    return $index
}

# ------------------------------------------------------------------------------
# Shapes for the renderer
# ------------------------------------------------------------------------------

# One shape per line, coordinates in database units
set shapes_file [file rootname $png].shapes
file mkdir [file dirname $png]
set shapes [open $shapes_file w]

puts $shapes "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $shapes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

foreach edge $port_edges {
    puts $shapes "edge port $edge"
}
foreach net $order {
    set from [driver_point $net]
    foreach load [dict get $net_loads $net] {
        puts $shapes "edge [dict get $heights $net] $from [lindex $load 0]"
    }
}

foreach sink $sinks arrival $sink_arrivals {
    if {$arrival eq ""} {
        puts $shapes "sink none [lindex $sink 1]"
        continue
    }
    set index [colour_bin $arrival $limits]
    lset bin_counts $index [expr {[lindex $bin_counts $index] + 1}]
    puts $shapes "sink $index [lindex $sink 1]"
}

puts $shapes "root [box_centre [$root getBBox]] [$root getName]"
puts $shapes "note $domain, $count sinks"
puts $shapes "note [expr {$estimate ? "placement estimate" : [file tail $spef]}]"
puts $shapes "note SS rise arrival, no derate"
puts $shapes [format "note median %.1f ps" $median]
puts $shapes [format "note min %.1f  max %.1f ps" $low $high]
foreach label $labels value $bin_counts {
    puts $shapes "bin $label ps ($value)"
}
close $shapes

puts ""
puts "Colour bins (ps):"
foreach label $labels value $bin_counts {
    puts [format "  %-12s %6d" $label $value]
}

# ------------------------------------------------------------------------------
# Render
# ------------------------------------------------------------------------------

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python scripts/clock_picture.py $shapes_file $png 2>@1} output]} {
    puts $output
    puts "FAIL  clock picture: the renderer stopped"
    exit 1
}
puts $output

if {$missing > 0} {
    puts "FAIL  clock picture: $missing sinks of $domain have no propagated arrival"
    exit 1
}
puts "PASS  clock picture: [llength $sinks] sinks of $domain, root [$root getName]"
