# ==============================================================================
# fifo_net_report.tcl    Descriptor FIFO nets, length and slack
# ==============================================================================

foreach {name value} {FLOW_SETUP flow/joliet_cix/setup.tcl FLOW_BUILD build/joliet_cix} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl
source flow/lib/post_place.tcl
source $block_dir/clock.tcl

# global: a fresh global route of the tree stage's database with the global
# route stage's layers, before its repair and without the router's pin
# access step, which takes most of the time. final: routed wires and the
# extracted parasitics of the final database.
set mode     [expr {[info exists ::env(FIFO_MODE)] ? $::env(FIFO_MODE) : "final"}]
set default  [expr {$mode eq "global" ? "$build_dir/4_cts/4_2_test_hold.odb" : "$build_dir/final/$design_name.odb"}]
set database [expr {[info exists ::env(FIFO_DB)] ? $::env(FIFO_DB) : $default}]
set report   [expr {[info exists ::env(FIFO_REPORT)] ? $::env(FIFO_REPORT) : "build/checks/fifo_nets_$mode.rpt"}]

proc stop {message} {
    puts "FAIL  fifo nets: $message"
    exit 1
}

if {$mode ni {global final}} {
    stop "FIFO_MODE is $mode, not global or final"
}
if {![file exists $database]} {
    stop "$database is missing"
}
if {[catch {load_corners $database {slow fast}} message]} {
    stop "corners not loaded, $message"
}
read_timing
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routes and parasitics
# ------------------------------------------------------------------------------

if {$mode eq "global"} {
    set top_signal_layer [lindex $signal_layers 1]
    set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
    set_global_routing_layer_adjustment M2-M3 0.25
    set_global_routing_layer_adjustment M4-$top_signal_layer 0.15
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    set spef [file rootname $database].spef
    if {![file exists $spef]} {
        stop "$spef is missing"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_built_timing

# ------------------------------------------------------------------------------
# Nets on the FIFO macro pins
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match *u_desc_fifo.* [$inst getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 2} {
    stop "[llength $macros] FIFO macros found"
}

# Routed length in um of each net, from the router's own report: the
# detailed wires, or the global route's segments
proc net_lengths {nets} {
    set file [file rootname $::report]_lengths.csv
    set routed [expr {$::mode eq "final"}]

    # report_wire_length matches net names as patterns, which bus bits
    # break, so each net goes to the router's report by its object
    grt::create_wl_report_file $file 0
    foreach net $nets {
        grt::report_net_wire_length $net [expr {!$routed}] $routed 0 $file
    }
    set lengths [dict create]
    set handle [open $file r]
    gets $handle
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 4 && [string is double [lindex $line 2]]} {
            dict set lengths [string map {\\ ""} [lindex $line 1]] [lindex $line 2]
        }
    }
    close $handle
    return $lengths
}

set fifo_nets {}
foreach macro $macros {
    set half [expr {[string match *low* [$macro getName]] ? "low" : "high"}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
        if {$pin ne "wmask_in"} {
            lappend fifo_nets [list $half $pin $net]
        }
    }
}
file mkdir [file dirname $report]
set lengths [net_lengths [lsort -unique [lmap entry $fifo_nets {lindex $entry 2}]]]
set unrouted {}
foreach entry $fifo_nets {
    lassign $entry half pin net
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $lengths $name]} {
        lappend unrouted $name
        continue
    }
    dict lappend groups "$half $pin" [dict get $lengths $name]
}
if {[llength $unrouted] > 0} {
    stop "[llength $unrouted] FIFO nets without a routed length, first [lindex $unrouted 0]"
}

set handle [open $report w]
puts $handle "FIFO nets of $database, $mode"
puts $handle ""
puts $handle [format "%-6s %-10s %6s %10s %10s %10s" macro pin nets "total um" "mean um" "max um"]
dict for {key group_lengths} $groups {
    lassign $key half pin
    set sum [tcl::mathop::+ {*}$group_lengths]
    puts $handle [format "%-6s %-10s %6d %10.1f %10.2f %10.2f" $half $pin [llength $group_lengths] $sum \
        [expr {$sum / [llength $group_lengths]}] [tcl::mathfunc::max {*}$group_lengths]]
}
# Nets that reach both macros, such as the write address, count once
set unique [dict create]
foreach entry $fifo_nets {
    set name [string map {\\ ""} [[lindex $entry 2] getName]]
    dict set unique $name [dict get $lengths $name]
}
set total [tcl::mathop::+ {*}[dict values $unique]]
set count [dict size $unique]
puts $handle [format "%-17s %6d %10.1f %10.2f" "all nets" $count $total [expr {$total / $count}]]

# ------------------------------------------------------------------------------
# Slack of the paths through the macro pins
# ------------------------------------------------------------------------------

set inputs  {}
set outputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        set name [get_property $pin lib_pin_name]
        if {[string match rdata_out* $name]} {
            lappend outputs $pin
        } elseif {[regexp {^(wdata_in|waddr_in|wen_in|raddr_in|ren_in)} $name]} {
            lappend inputs $pin
        }
    }
}
puts $handle ""
puts $handle [format "%-36s %-6s %10s  %s" paths corner "slack ps" "start to end"]
foreach corner {slow fast} {
    foreach {label kind pins} [list "into the write and read ports" to $inputs "from the read data" through $outputs] {
        foreach delay {max min} {
            set path [find_timing_paths -$kind $pins -path_delay $delay -corner $corner -group_path_count 1]
            if {[llength $path] == 0} {
                stop "no $delay path $kind the FIFO pins at $corner"
            }
            set slack [get_property [lindex $path 0] slack]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            puts $handle [format "%-36s %-6s %10.1f  %s to %s" "$check $label" $corner $slack \
                [get_full_name [get_property [lindex $path 0] startpoint]] \
                [get_full_name [get_property [lindex $path 0] endpoint]]]
        }
    }
}
close $handle

set handle [open $report r]
puts [read $handle]
close $handle
puts "PASS  fifo nets: $count nets measured, report in $report"
