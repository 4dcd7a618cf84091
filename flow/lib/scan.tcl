# ==============================================================================
# scan.tcl    Clock roots, domains and ports for scan
# ==============================================================================

# Input ports that reach a net, traced back through buffers, logic and the
# clock pin of clock gates. A register output ends the trace, so the OCC's
# enable flop adds nothing and only the clocks at its AO22 are found.
proc clock_roots {net} {
    if {[info exists ::clock_root_cache($net)]} {
        return $::clock_root_cache($net)
    }
    set ::clock_root_cache($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set gate   [regexp $::clock_gate_pattern [$master getName]]
        if {[$master isSequential] && !$gate} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {$gate && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend roots {*}[clock_roots [$input getNet]]
        }
    }
    set ::clock_root_cache($net) [lsort -unique $roots]
    return $::clock_root_cache($net)
}

# Functional clock of a register, or the test clock alone
proc clock_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set roots  [clock_roots [$clock_pin getNet]]
    set clocks {}
    foreach port $::scan_clock_ports {
        if {$port in $roots} {
            lappend clocks $port
        }
    }
    if {[llength $clocks] > 1} {
        utl::error FLW 30 "[$inst getName] is clocked from [join $clocks {, }]."
    }
    if {[llength $clocks] == 0 && $::scan_test_clock in $roots} {
        return $::scan_test_clock
    }
    return [lindex $clocks 0]
}

# Netlists written with split ports name each bit with escaped brackets
proc find_port {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    utl::error FLW 31 "Port $name is missing."
}

# Net on a port, created when the netlist left the port unconnected
proc port_net {name} {
    set bterm [find_port $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}
