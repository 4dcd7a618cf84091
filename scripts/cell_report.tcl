# ==============================================================================
# cell_report.tcl    Placed cells by kind, logic apart from repair
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(CELL_DB)] ? $::env(CELL_DB) : "$build_dir/final/$design_name.odb"}]

if {![file exists $database]} {
    puts "FAIL  cell report: $database is missing"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL  cell report: $database does not load ($message)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  cell report: $database holds no block"
    exit 1
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Instance names mark what the flow added: the clock stage names its cells
# clock_* (the stock tree builder of earlier runs clkbuf_* and clkload*),
# buffer_ports names its buffers input* and output*, the hold repair hold*.
# Clock gates of the netlist stay logic, their clones do not.
proc cell_kind {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $master]} {
        return tap
    }
    if {[string match DECAP* $master] || [string match FILLER* $master]} {
        return fill
    }
    if {[string match ${::spare_prefix}* $name]} {
        return spare
    }
    if {[string match clock_* $name] || [string match clkbuf_* $name] || [string match clkload* $name]} {
        return clock
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(input|output)[0-9]+$} $name] || [string match port_buffer* $name]} {
        return port
    }
    return logic
}

set counts [dict create logic 0 clock 0 hold 0 port 0 spare 0 fill 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    dict incr counts [cell_kind $inst]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set placed [expr {[dict get $counts logic] + [dict get $counts clock] + [dict get $counts hold] + [dict get $counts port] + [dict get $counts spare]}]
puts "Cells in $database"
puts ""
puts [format "%-28s %8s" kind cells]
foreach {kind label} {logic "logic" clock "clock tree" hold "hold buffers" port "port buffers" spare "spare cells"
                      tap "taps" fill "decap and filler" macro "macros"} {
    puts [format "%-28s %8d" $label [dict get $counts $kind]]
}
puts ""
puts [format "%-28s %8d" "placed cells without fill" $placed]

if {[dict get $counts logic] == 0} {
    puts "FAIL  cell report: no logic cell found"
    exit 1
}
puts "PASS  cell report: [dict get $counts logic] logic cells of $placed placed"
