# ==============================================================================
# common.tcl    Shared steps of the OpenROAD stages
# ==============================================================================

source $::env(FLOW_SETUP)
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Libraries and databases
# ------------------------------------------------------------------------------

proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib $::liberty_files {
        read_liberty $lib
    }
}

proc load_stage {db_file} {
    read_libraries
    read_db $db_file
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The SDC carries the derates and leaves the clocks ideal
proc read_timing {} {
    read_sdc $::sdc_file
    source flow/lib/check_constraints.tcl

    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# The clock nets stay as synthesized until the tree is built: repair otherwise
# clones the OCC output gate to split its load of several thousand clock
# pins. The trace runs from the clock ports through gates and clock gates and
# stops at the registers.
proc hold_clock_nets {} {
    set block [ord::get_db_block]
    set nets  {}
    foreach port [concat $::scan_clock_ports $::scan_test_clock] {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set ::held_clock_nets {}
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::held_clock_nets $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$inst isBlock]} {
                continue
            }
            if {[$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "Clock nets held: [llength $::held_clock_nets]"
}

proc release_clock_nets {} {
    foreach net $::held_clock_nets {
        $net setDoNotTouch 0
    }
}

# Worst setup slack and total negative slack of each clock's paths, in ps
proc clock_slacks {} {
    set result {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set worst 1e30
        set total 0.0
        set failing 0
        foreach pin [sta::endpoints] {
            set slack [sta::endpoint_slack $pin $clock max]
            if {$slack >= 1e29} {
                continue
            }
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0.0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst < 1e29} {
            lappend result $clock $worst $total $failing
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

# Every supply pin must sit on a net after the global connections
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        puts "Unconnected supply pins: [lrange $open 0 19]"
        utl::error FLW 10 "[llength $open] supply pins are on no net."
    }
}

# Placed, inside the die, on the placement grid and clear of each other
proc check_macros {} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set grid   [[ord::get_db_tech] getManufacturingGrid]

    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            lappend macros $inst
        }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        set x    [$box xMin]
        set y    [$box yMin]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {$x < [$die xMin] || $y < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0
            || $x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the placement grid at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        }
    }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "Illegal macro: $fault"
        }
        utl::error FLW 11 "[llength $faults] macro placement faults."
    }
    puts "Macros legal: [llength $macros]"
}

# ------------------------------------------------------------------------------
# Stage reports and databases
# ------------------------------------------------------------------------------

proc write_stage_report {db_file {timing 0}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set counts [dict create macro 0 tap 0 fill 0 flop 0 scan_flop 0 buffer 0 logic 0 slvt 0]
    set areas  [dict create macro 0.0 tap 0.0 fill 0.0 cell 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell   [$master getName]
        set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr counts macro
            dict set areas macro [expr {[dict get $areas macro] + $area}]
            continue
        }
        if {[string match TAPCELL* $cell]} {
            dict incr counts tap
            dict set areas tap [expr {[dict get $areas tap] + $area}]
            continue
        }
        # Decap and filler cells, placed by the fill stage, are no logic and
        # are left out of the cell count and the utilization
        if {[string match DECAP* $cell] || [string match FILLER* $cell]} {
            dict incr counts fill
            dict set areas fill [expr {[dict get $areas fill] + $area}]
            continue
        }
        dict set areas cell [expr {[dict get $areas cell] + $area}]
        switch -glob $cell {
            SDF*    {dict incr counts scan_flop}
            DFF*    {dict incr counts flop}
            BUF*    -
            HB*     -
            INVx*   {dict incr counts buffer}
            default {dict incr counts logic}
        }
        if {[string match *_SL $cell]} {
            dict incr counts slvt
        }
    }
    set cells [expr {[dict get $counts flop] + [dict get $counts scan_flop] + [dict get $counts buffer] + [dict get $counts logic]}]
    set used  [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]

    set report [open [file rootname $db_file].rpt w]
    puts $report "Stage [file tail [file rootname $db_file]]"
    puts $report ""
    puts $report [format "%-24s %12.1f um2" "core area"              $core_area]
    puts $report [format "%-24s %12.1f um2" "standard cell area"     [dict get $areas cell]]
    puts $report [format "%-24s %12.1f um2" "tap area"               [dict get $areas tap]]
    puts $report [format "%-24s %12.1f um2" "decap and filler area"  [dict get $areas fill]]
    puts $report [format "%-24s %12.1f um2" "macro area"             [dict get $areas macro]]
    puts $report [format "%-24s %12.1f %%"  "utilization"            [expr {100.0 * $used / $core_area}]]
    puts $report ""
    puts $report [format "%-24s %12d" "standard cells"               $cells]
    puts $report [format "%-24s %12d" "  flops"                      [dict get $counts flop]]
    puts $report [format "%-24s %12d" "  scan flops"                 [dict get $counts scan_flop]]
    puts $report [format "%-24s %12d" "  buffers and inverters"      [dict get $counts buffer]]
    puts $report [format "%-24s %12d" "  other logic"                [dict get $counts logic]]
    puts $report [format "%-24s %12d" "taps"                         [dict get $counts tap]]
    puts $report [format "%-24s %12d" "decap and filler cells"       [dict get $counts fill]]
    puts $report [format "%-24s %12d" "macros"                       [dict get $counts macro]]
    puts $report [format "%-24s %12.1f %%" "SLVT share"              [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]]

    if {$timing} {
        puts $report ""
        puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
        foreach {clock worst total failing} [clock_slacks] {
            puts $report [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
        }
    }
    close $report

    set file [open [file rootname $db_file].rpt r]
    puts [read $file]
    close $file

    if {$timing} {
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > [file rootname $db_file]_paths.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            > [file rootname $db_file]_drv.rpt
    }
}

proc save_stage {db_file {timing 0}} {
    check_supplies
    write_db $db_file
    write_stage_report $db_file $timing
}
