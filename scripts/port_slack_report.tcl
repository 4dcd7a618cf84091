# ==============================================================================
# port_slack_report.tcl    Worst func slack of each port group
# ==============================================================================

foreach {name value} {FLOW_SETUP flow/joliet_cix/setup.tcl FLOW_BUILD build/joliet_cix} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl
source flow/lib/post_place.tcl

set corner   [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]
set database [expr {[info exists ::env(PORT_DB)]     ? $::env(PORT_DB)     : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(PORT_SPEF)]   ? $::env(PORT_SPEF)   : "[file rootname $database].spef"}]
set sdc_file constraints/${design_name}_func.sdc

if {$corner ni {slow typical fast}} {
    puts "FAIL  port slack report: unknown corner $corner"
    exit 1
}
foreach file [list $database $spef $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL  port slack report: $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# One corner with extracted parasitics
# ------------------------------------------------------------------------------

load_corners $database $corner
read_spef -corner $corner $spef
read_built_timing

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set groups {
    "desc_valid, desc_data"          {desc_valid desc_data[*]}
    "desc_ready"                     {desc_ready}
    "resp_ready"                     {resp_ready}
    "resp_valid, resp_data"          {resp_valid resp_data[*]}
    "m_axis_tready"                  {m_axis_tready}
    "m_axis outputs"                 {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*]}
    "AHB inputs"                     {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
    "AHB outputs"                    {hreadyout hresp hrdata[*]}
    "test_mode, scan_en, test_occ"   {test_mode scan_en test_occ_*}
    "scan_in"                        {scan_in[*]}
    "scan_out"                       {scan_out[*]}
    "rst_core_n, rst_line_n"         {rst_core_n rst_line_n}
}

# report_checks -from an input port never returns on this design, because an
# input that gates a clock lies ahead of a -reference_pin of the port budgets.
# The slack is read at the pins instead. An input is read at the loads of its
# net, because the port itself shows a slack even when it is held constant
# (test_mode) or drives nothing (htrans[0]).
proc timing_pins {port} {
    if {[get_property $port direction] ne "input"} {
        return [list $port]
    }
    set pins {}
    set net  [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc worst_slack {pins property} {
    set worst {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e29 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %+.1f $worst]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
puts ""
puts "Port slack in func at $kit_corner ($corner), [file tail $database] with [file tail $spef]"
puts ""
puts [format "%-30s %5s %10s %10s" Group Ports "Setup ps" "Hold ps"]
puts [string repeat - 58]

foreach {group names} $groups {
    set ports {}
    set pins  {}
    foreach name $names {
        set matched [get_ports -quiet $name]
        if {[llength $matched] == 0} {
            puts "FAIL  port slack report: $name of group $group matches no port"
            exit 1
        }
        lappend ports {*}$matched
    }
    foreach port $ports {
        lappend pins {*}[timing_pins $port]
    }
    puts [format "%-30s %5d %10s %10s" $group [llength $ports] \
        [worst_slack $pins slack_max] [worst_slack $pins slack_min]]
}
