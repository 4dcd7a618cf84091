# ==============================================================================
# hold_buffer_report.tcl    Hold buffers by path class
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final/$design_name.odb"}]

if {![file exists $database]} {
    puts "FAIL  hold buffer report: $database is missing"
    exit 1
}

# The database holds the technology and the cell masters
if {[catch {read_db $database} message]} {
    puts "FAIL  hold buffer report: $database does not load ($message)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  hold buffer report: $database holds no block"
    exit 1
}

# ------------------------------------------------------------------------------
# Hold buffers and chain heads
# ------------------------------------------------------------------------------

# repair_timing names every buffer that it inserts for hold hold<N>, whatever
# master it picks, so the name is the only mark
proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

set hold_buffers 0
set heads        {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_buffers
    set driven_by_hold 0
    foreach net [input_nets $inst] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
            set driven_by_hold 1
        }
    }
    if {!$driven_by_hold} {
        lappend heads $inst
    }
}

# ------------------------------------------------------------------------------
# Chain sinks
# ------------------------------------------------------------------------------

proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro input"
    }
    if {[regexp {^SDFH} [$master getName]] && $pin eq "SI"} {
        return "scan stitch"
    }
    if {[$master isSequential] && $pin in {SETN RESETN}} {
        return reset
    }
    return functional
}

set classes      {"scan stitch" "macro input" port reset functional}
set buffer_count {}
foreach class $classes {
    dict set buffer_count $class 0
}
set chain_count $buffer_count
set macro_pins  {}
set mixed       0
set unloaded    0
set chained     0

foreach head $heads {
    # A chain that starts at an input port repairs the port path, so its plain
    # logic loads count as port rather than functional
    set from_port 0
    foreach net [input_nets $head] {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set from_port 1
            }
        }
    }

    set reached {}
    set length  0
    set pending [list $head]
    while {[llength $pending] > 0} {
        set inst    [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr length
        foreach net [output_nets $inst] {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set reached port 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_hold_buffer [$iterm getInst]]} {
                    lappend pending [$iterm getInst]
                    continue
                }
                set class [pin_class $iterm]
                if {$class eq "functional" && $from_port} {
                    set class port
                }
                if {$class eq "macro input"} {
                    dict set macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
                }
                dict set reached $class 1
            }
        }
    }
    incr chained $length

    if {[dict size $reached] == 0} {
        incr unloaded
        continue
    }
    if {[dict size $reached] > 1} {
        incr mixed
    }
    foreach class [dict keys $reached] {
        dict incr buffer_count $class $length
        dict incr chain_count  $class
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

puts "Hold buffers in $database"
puts ""
puts [format "%-12s %8s %8s" class buffers chains]
foreach class $classes {
    puts [format "%-12s %8d %8d" $class [dict get $buffer_count $class] [dict get $chain_count $class]]
}
puts ""
puts [format "%-26s %6d" "Hold buffers"               $hold_buffers]
puts [format "%-26s %6d" "Chains"                     [llength $heads]]
puts [format "%-26s %6d" "Chains of several classes"  $mixed]
puts [format "%-26s %6d" "Macro input pins reached"   [dict size $macro_pins]]
puts ""

# Every hold buffer must sit in exactly one chain that ends at a pin or port,
# or the table does not account for it
if {$chained != $hold_buffers} {
    puts "FAIL  hold buffer report: chains cover $chained of $hold_buffers hold buffers"
    exit 1
}
if {$unloaded > 0} {
    puts "FAIL  hold buffer report: $unloaded chains drive no pin or port"
    exit 1
}
puts "PASS  hold buffer report: $hold_buffers hold buffers in [llength $heads] chains"
