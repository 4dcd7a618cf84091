# ==============================================================================
# occ_gating_report.tcl    OCC fast enable against the clock at each gate
# ==============================================================================

foreach {name value} {FLOW_SETUP flow/joliet_cix/setup.tcl FLOW_BUILD build/joliet_cix} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/lib/common.tcl
source flow/lib/post_place.tcl

set database [expr {[info exists ::env(OCC_DB)]   ? $::env(OCC_DB)   : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(OCC_SPEF)] ? $::env(OCC_SPEF) : "[file rootname $database].spef"}]
set sdc_file constraints/${design_name}_func.sdc

foreach file [list $database $spef $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL  occ gating: $file is missing"
        puts "occ_gating: 1 failed"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Slow and fast corners with extracted parasitics
# ------------------------------------------------------------------------------

set corners {
    slow    SS
    fast    FF
}

set status [catch {
    load_corners $database [dict keys $corners]
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
} message]
if {$status != 0} {
    puts "FAIL  occ gating: corners not loaded, $message"
    puts "occ_gating: 1 failed"
    exit 1
}

# Every sign-off mode holds u_fast_enable/QN by case analysis, which leaves
# the enable at the output gate untimed. The func SDC is read here without
# those two holds, so that the enable propagates from its falling clock edge.
set occ_clocks {
    u_occ_core    clk_core
    u_occ_line    clk_line
}
set enable_pins  [lmap occ [dict keys $occ_clocks] {string cat $occ .u_fast_enable/QN}]
set enable_cases 0

rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {[llength $names] == 1 && [lindex $names 0] in $::enable_pins} {
        incr ::enable_cases
        return
    }
    sdc_set_case_analysis $value $objects
}
read_built_timing
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

if {$enable_cases != [llength $enable_pins]} {
    puts "FAIL  occ gating: $sdc_file held the OCC enables $enable_cases times, not once each"
    puts "occ_gating: 1 failed"
    exit 1
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# No margin of its own beyond the clock uncertainty of the constraints: the
# setup uncertainty of clocks.tcl, 3% of the period, and 8 ps of hold. The
# constraints also carry the 5% OCV derates. No reconvergence credit is taken
# for the shared clock port buffer.
set clock_hold_margin 8.0
foreach {clock period setup} $clock_table {
    set clock_setup_margin($clock) $setup
    set clock_period($clock) $period
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# OpenSTA infers no clock gating check on the kit AO22 that forms the output
# gate, even with gated clock checks enabled, so the four arrivals are read
# from report_arrival and compared here. Each line of that report holds the
# rise and fall arrival windows from one clock edge, in ps.
proc arrival_windows {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set windows {}
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                  -> clock edge rise_min rise_max fall_min fall_max]} {
            return -code error "unparsed arrival line '$line' at $pin"
        }
        dict set windows "$clock $edge" [list $rise_min $rise_max $fall_min $fall_max]
    }
    return $windows
}

proc arrival {windows key index pin} {
    if {![dict exists $windows $key]} {
        return -code error "no arrival from $key at $pin"
    }
    set value [lindex [dict get $windows $key] $index]
    if {![string is double -strict $value]} {
        return -code error "no arrival from $key at $pin"
    }
    return $value
}

# A repair may have buffered the enable, so its source is traced back through
# buffers to the first other cell
proc enable_source {pin} {
    for {set stage 0} {$stage < 64} {incr stage} {
        set net     [get_nets -quiet -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $drivers]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            return [get_full_name $drivers]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Output gates
# ------------------------------------------------------------------------------

# The gate is (A1 & A2) | (B1 & B2) with the fast clock on A1 and the enable on
# A2. The enable must change only while A1 is low: after the latest fall of A1
# and before its earliest next rise, one period after the rise at 0.
set failures 0
dict for {occ clock} $occ_clocks {
    set gate       [get_cells -quiet $occ.u_clock_out]
    set clock_pin  [get_pins -quiet $occ.u_clock_out/A1]
    set enable_pin [get_pins -quiet $occ.u_clock_out/A2]

    set problem ""
    if {[llength $gate] != 1 || ![string match AO22* [get_property $gate ref_name]]} {
        set problem "$occ.u_clock_out is not an AO22"
    } elseif {[llength $enable_pin] != 1 || [enable_source $enable_pin] ne "$occ.u_fast_enable/QN"} {
        set problem "$occ.u_clock_out/A2 is not driven by $occ.u_fast_enable/QN"
    } elseif {![info exists clock_period($clock)]} {
        set problem "$clock is not in the clock table"
    }
    if {$problem ne ""} {
        foreach kit_corner [dict values $corners] {
            puts [format "FAIL  %-11s %s  %s" $occ $kit_corner $problem]
            incr failures
        }
        continue
    }

    dict for {corner kit_corner} $corners {
        set status [catch {
            set clock_windows  [arrival_windows $clock_pin $corner]
            set enable_windows [arrival_windows $enable_pin $corner]
            set clock_rise     [arrival $clock_windows "$clock ^" 0 $clock_pin]
            set clock_fall     [arrival $clock_windows "$clock v" 3 $clock_pin]
            set enable_early   [expr {min([arrival $enable_windows "$clock v" 0 $enable_pin],
                                          [arrival $enable_windows "$clock v" 2 $enable_pin])}]
            set enable_late    [expr {max([arrival $enable_windows "$clock v" 1 $enable_pin],
                                          [arrival $enable_windows "$clock v" 3 $enable_pin])}]
            set others [lsearch -all -inline -not -exact [dict keys $enable_windows] "$clock v"]
            if {[llength $others] > 0} {
                error "[join $others {, }] also reach $occ.u_clock_out/A2"
            }
        } message]
        if {$status != 0} {
            puts [format "FAIL  %-11s %s  %s" $occ $kit_corner $message]
            incr failures
            continue
        }

        set next_rise  [expr {$clock_period($clock) + $clock_rise}]
        set setup      [expr {$next_rise - $enable_late - $clock_setup_margin($clock)}]
        set hold       [expr {$enable_early - $clock_fall - $clock_hold_margin}]
        set verdict    [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s  %-11s %s  enable moves %.1f to %.1f ps, A1 low %.1f to %.1f ps, setup slack %.1f ps (margin %.1f), hold slack %.1f ps (margin %.1f)" \
                  $verdict $occ $kit_corner $enable_early $enable_late $clock_fall $next_rise \
                  $setup $clock_setup_margin($clock) $hold $clock_hold_margin]
    }
}

if {$failures > 0} {
    puts "occ_gating: $failures failed"
    exit 1
}
puts "occ_gating: all passed"
