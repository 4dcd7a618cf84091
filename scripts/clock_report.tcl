# ==============================================================================
# clock_report.tcl    Skew and insertion delay of each clock domain
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(CLOCK_DB)]   ? $::env(CLOCK_DB)   : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $database].spef"}]

set skew_limit      80.0
set insertion_limit 350.0
set domains         {clk_core clk_line hclk}
set corners         {slow SS typical TT fast FF}

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL  clock report: $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Corners, layout and parasitics
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
    foreach lib $liberty_files {
        read_liberty -corner $corner [string map [list _SS_ _${kit_corner}_] $lib]
    }
}
read_db $database
dict for {corner kit_corner} $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

# The insertion delay belongs to the tree, so it is measured without the
# SDC's OCV derates
unset_timing_derate
sta::worst_slack -max

# ------------------------------------------------------------------------------
# Tree sinks
# ------------------------------------------------------------------------------

set buffers {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} {
        dict set buffers [get_name $cell] 1
    }
}

# Cells that a net drives, each with the nets that it drives in turn
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set outputs {}
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        lappend loads $iterm $outputs
    }
    return $loads
}

# A domain's tree starts at the one gate that its clock port drives, through
# buffers at most: the OCC output gate or the hclk mux. Its sinks are the
# register and macro clock pins below that gate, through buffers, inverters
# and clock gates. The OCC's own control registers sit on the port's net,
# ahead of the root, and are no sinks.
proc tree_sinks {port} {
    set roots {}
    set nets  [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach {iterm outputs} [loads_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock] || [llength $outputs] == 0} {
                continue
            }
            if {[dict exists $::buffers [$master getName]]} {
                lappend nets {*}$outputs
            } else {
                lappend roots {*}$outputs
            }
        }
    }
    if {[llength $roots] != 1} {
        error "$port drives [llength $roots] gates, where its tree needs exactly one root"
    }

    set sinks {}
    set nets  $roots
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach {iterm outputs} [loads_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]])} {
                lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            } else {
                lappend nets {*}$outputs
            }
        }
    }
    return $sinks
}

# Latest rising arrival of the port's clock at a pin, by corner, in ps. The
# tag of each path names its corner and clock.
proc pin_latencies {pin clock} {
    set latencies {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner name] || $name ne $clock} {
            continue
        }
        set latency [sta::time_sta_ui [$path arrival]]
        if {![dict exists $latencies $corner] || $latency > [dict get $latencies $corner]} {
            dict set latencies $corner $latency
        }
    }
    $paths finish
    return $latencies
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set failures 0
puts [format "%-10s %-6s %7s %10s %10s %10s  %s" domain corner sinks "min (ps)" "max (ps)" "skew (ps)" result]

foreach domain $domains {
    if {[catch {tree_sinks $domain} sinks]} {
        puts "FAIL  $domain: $sinks"
        incr failures
        continue
    }

    set earliest {}
    set latest   {}
    foreach pin $sinks {
        dict for {corner latency} [pin_latencies $pin $domain] {
            if {![dict exists $earliest $corner] || $latency < [dict get $earliest $corner]} {
                dict set earliest $corner $latency
            }
            if {![dict exists $latest $corner] || $latency > [dict get $latest $corner]} {
                dict set latest $corner $latency
            }
        }
    }

    dict for {corner kit_corner} $corners {
        if {![dict exists $latest $corner]} {
            puts [format "%-10s %-6s %7d %10s %10s %10s  FAIL no propagated arrival" $domain $kit_corner [llength $sinks] - - -]
            incr failures
            continue
        }
        set low  [dict get $earliest $corner]
        set high [dict get $latest $corner]
        set skew [expr {$high - $low}]
        set result PASS
        if {$skew > $skew_limit || $high > $insertion_limit} {
            set result FAIL
            incr failures
        }
        puts [format "%-10s %-6s %7d %10.1f %10.1f %10.1f  %s" $domain $kit_corner [llength $sinks] $low $high $skew $result]
    }
}

# ------------------------------------------------------------------------------
# Cells of the clock network
# ------------------------------------------------------------------------------

# Every cell between a clock port and the register and macro clock pins is a
# clock gate, the output gate of an OCC (u_occ_*) or of the hclk test mux
# (u_hclk_mux), or a buffer that the tree
# stage built: named clock_* and of the SLVT flavor. A data cell there, such
# as the buffer named 'split' that a setup repair put on a clock gate's
# output net in R018, is a failure.
set foreign {}
set network 0
set nets {}
foreach port [concat $::scan_clock_ports $::scan_test_clock] {
    lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
}
set visited {}
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach {iterm outputs} [loads_of $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![regexp $::clock_gate_pattern $master])} {
            continue
        }
        lappend nets {*}$outputs
        if {[dict exists $visited cell:[$inst getName]]} {
            continue
        }
        dict set visited cell:[$inst getName] 1
        incr network
        set name [$inst getName]
        if {[regexp $::clock_gate_pattern $master] || [string match u_occ_* $name]
            || [string match u_hclk_mux.* $name]
            || ([string match clock_* $name] && [string match *_SL $master])} {
            continue
        }
        lappend foreign "$name ($master)"
    }
}
puts ""
if {[llength $foreign] > 0} {
    puts "FAIL  clock cells: [llength $foreign] of $network cells in the clock network are not tree cells, clock gates or clock wrapper gates: [join [lrange $foreign 0 4] {, }]"
    incr failures
} else {
    puts "PASS  clock cells: $network cells in the clock network, all tree cells, clock gates or clock wrapper gates"
}

puts ""
puts [format "Limits: skew %.0f ps within a domain, insertion %.0f ps from the clock pin" $skew_limit $insertion_limit]
if {$failures > 0} {
    puts "FAIL  clock report: $failures rows or checks over a limit, not measured or failed"
    exit 1
}
puts "PASS  clock report"
