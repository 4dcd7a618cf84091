# ==============================================================================
# occ_gating_report.tcl    OCC enables against both clocks at each gate
# ==============================================================================

foreach {name value} {FLOW_SETUP flow/joliet_cix/setup.tcl FLOW_BUILD build/joliet_cix} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode runs in an openroad process of its own, because OpenSTA can neither
# replace nor unset the input delays that one mode sets on a reference pin.
# A mode that stops before its last line counts as one more failure.
if {![info exists ::env(OCC_MODE)]} {
    set failures 0
    foreach mode {func capture shift} {
        set log [file tempfile log_name]
        close $log
        set ::env(OCC_MODE) $mode
        catch {exec openroad -no_init -no_splash -exit [info script] >& $log_name} message
        unset ::env(OCC_MODE)
        set log    [open $log_name r]
        set output [read $log]
        close $log
        file delete $log_name
        foreach line [split [string trimright $output] "\n"] {
            puts $line
        }

        incr failures [regexp -all -line {^FAIL  } $output]
        if {![regexp -line "^occ_gating $mode: " $output]} {
            puts [format "FAIL  %-8s occ gating: the $mode run stopped before its result, %s" $mode $message]
            incr failures
        }
    }
    if {$failures > 0} {
        puts "occ_gating: $failures failed"
        exit 1
    }
    puts "occ_gating: all passed"
    exit 0
}

source flow/lib/common.tcl
source flow/lib/post_place.tcl

set mode     $::env(OCC_MODE)
set database [expr {[info exists ::env(OCC_DB)]   ? $::env(OCC_DB)   : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(OCC_SPEF)] ? $::env(OCC_SPEF) : "[file rootname $database].spef"}]
set sdc_file constraints/${design_name}_$mode.sdc

proc stop {problem} {
    puts [format "FAIL  %-8s occ gating: %s" $::mode $problem]
    puts "occ_gating $::mode: 1 failed"
    exit 1
}

# Gate sides timed in each mode, and the case analysis of the mode that is
# left out so that their enables propagate. The tclk enable is test_mode &
# scan_en, which in capture only an edge of scan_en moves, and in shift an
# edge of either.
set mode_sides {
    func      {fast}
    capture   {fast tclk}
    shift     {tclk}
}
set mode_free_pins {
    func      {u_occ_core.u_fast_enable/QN u_occ_line.u_fast_enable/QN}
    capture   {u_occ_core.u_fast_enable/QN u_occ_line.u_fast_enable/QN scan_en}
    shift     {scan_en test_mode}
}
if {![dict exists $mode_sides $mode]} {
    stop "no mode $mode"
}
set sides      [dict get $mode_sides $mode]
set free_pins  [dict get $mode_free_pins $mode]
set free_ports [lsearch -all -inline -not -glob $free_pins */*]

foreach file [list $database $spef $sdc_file] {
    if {![file exists $file]} {
        stop "$file is missing"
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
    stop "corners not loaded, $message"
}

# Every sign-off mode holds u_fast_enable/QN by case analysis, which leaves
# the fast enable at the output gate untimed, and holds test_mode and scan_en,
# which leaves the tclk enable untimed. The mode's SDC is read here without
# the holds on the pins of the sides it checks.
set free_cases [dict create]
foreach name $free_pins {
    dict set free_cases $name 0
}

rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {[llength $names] == 1 && [dict exists $::free_cases [lindex $names 0]]} {
        dict incr ::free_cases [lindex $names 0]
        return
    }
    sdc_set_case_analysis $value $objects
}
set status [catch {read_built_timing} message]
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if {$status != 0} {
    stop "$sdc_file not read, $message"
}

dict for {name count} $free_cases {
    if {$count != 1} {
        stop "$sdc_file held $name $count times, not once"
    }
}

# A full search, so that the paths stored at each pin are current
sta::worst_slack -max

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

# The tester moves test_mode and scan_en only while tclk is low, from its fall
# at the port up to 4.0 ns later. The mode's input delays count the same
# 4.0 ns from the tclk rise at a register instead, which would move the tclk
# enable while tclk is high, so only their delay from the port is used here.
set tester_window {0.0 4000.0}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# OpenSTA infers no clock gating check on the kit AO22 that forms the output
# gate, even with gated clock checks enabled, so the arrivals are read from
# report_arrival and compared here. Each line of that report holds the rise
# and fall arrival windows from one clock edge, in ps.
proc arrival_windows {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set windows {}
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                  -> clock edge rise_min rise_max fall_min fall_max]} {
            return -code error "unparsed arrival line '$line' at [get_full_name $pin]"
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

proc other_clocks {windows keys pin} {
    set others {}
    foreach key [dict keys $windows] {
        if {$key ni $keys} {
            lappend others $key
        }
    }
    if {[llength $others] > 0} {
        return -code error "[join $others {, }] also reach $pin"
    }
}

# Least and greatest delay from an input port to the pin, each with its port,
# in ps
proc port_delays {pin corner ports clock} {
    set name    [get_full_name $pin]
    set vertex  [lindex [$pin vertices] 0]
    set least   ""
    set most    ""
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+)} [$path tag] -> scene source] || $scene ne $corner} {
                    continue
                }
                set start [$path start_path]
                set port  [get_full_name [$start pin]]
                if {$port ni $ports} {
                    $paths finish
                    return -code error "$port reaches $name"
                }
                if {$source ne $clock} {
                    $paths finish
                    return -code error "$port reaches $name with no input delay on $clock"
                }
                set delay [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
                if {$side eq "min" && ($least eq "" || $delay < [lindex $least 0])} {
                    set least [list $delay $port]
                }
                if {$side eq "max" && ($most eq "" || $delay > [lindex $most 0])} {
                    set most [list $delay $port]
                }
            }
            $paths finish
        }
    }
    if {$least eq "" || $most eq ""} {
        return -code error "no path from [join $ports { or }] reaches $name"
    }
    return [concat $least $most]
}

# A repair may have buffered an enable, so its source is traced back through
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

proc report_line {verdict occ clock corner text} {
    puts [format "%s  %-8s %-11s %-9s %s  %s" $verdict $::mode $occ $clock $corner $text]
}

# ------------------------------------------------------------------------------
# Output gates
# ------------------------------------------------------------------------------

# The gate is (A1 & A2) | (B1 & B2): the fast clock on A1 and its enable on
# A2, tclk on B1 and test_mode & scan_en on B2. Each enable must change only
# while its clock is low: after the latest fall of the clock and before its
# earliest next rise, one period after the rise at 0.
set occ_clocks {
    u_occ_core    clk_core
    u_occ_line    clk_line
}
set failures 0

dict for {occ fast_clock} $occ_clocks {
    foreach side $sides {
        if {$side eq "fast"} {
            set clock       $fast_clock
            set clock_input A1
            set enable_name $occ.u_clock_out/A2
            set source      $occ.u_fast_enable/QN
        } else {
            set clock       tclk
            set clock_input B1
            set enable_name $occ.u_clock_out/B2
            set source      $occ.u_tclk_enable/Y
        }

        set clock_name $occ.u_clock_out/$clock_input
        set gate       [get_cells -quiet $occ.u_clock_out]
        set clock_pin  [get_pins -quiet $clock_name]
        set enable_pin [get_pins -quiet $enable_name]
        set problem    ""
        if {[llength $gate] != 1 || ![string match AO22* [get_property $gate ref_name]]} {
            set problem "$occ.u_clock_out is not an AO22"
        } elseif {[llength $clock_pin] != 1 || [llength $enable_pin] != 1
                  || [enable_source $enable_pin] ne $source} {
            set problem "$enable_name is not driven by $source"
        } elseif {![info exists clock_period($clock)]} {
            set problem "$clock is not in the clock table"
        }
        if {$problem ne ""} {
            foreach kit_corner [dict values $corners] {
                report_line FAIL $occ $clock $kit_corner $problem
                incr failures
            }
            continue
        }

        dict for {corner kit_corner} $corners {
            set status [catch {
                set clock_windows  [arrival_windows $clock_pin $corner]
                set enable_windows [arrival_windows $enable_pin $corner]
                set clock_rise     [arrival $clock_windows "$clock ^" 0 $clock_name]
                set clock_fall     [arrival $clock_windows "$clock v" 3 $clock_name]
                other_clocks $clock_windows [list "$clock ^" "$clock v"] $clock_name

                if {$side eq "fast"} {
                    # The enable flop launches on the fall of its clock
                    set enable_early [expr {min([arrival $enable_windows "$clock v" 0 $enable_name],
                                                [arrival $enable_windows "$clock v" 2 $enable_name])}]
                    set enable_late  [expr {max([arrival $enable_windows "$clock v" 1 $enable_name],
                                                [arrival $enable_windows "$clock v" 3 $enable_name])}]
                    other_clocks $enable_windows [list "$clock v"] $enable_name
                    set setup_start  $source
                    set hold_start   $source
                } else {
                    # The ports move inside the tester window after the tclk
                    # fall at the port
                    set port_windows [arrival_windows [get_ports tclk] $corner]
                    set port_fall    [arrival $port_windows "tclk v" 2 tclk]
                    lassign [port_delays $enable_pin $corner $free_ports $clock] \
                        least hold_start most setup_start
                    set enable_early [expr {$port_fall + [lindex $tester_window 0] + $least}]
                    set enable_late  [expr {$port_fall + [lindex $tester_window 1] + $most}]
                }
            } message]
            if {$status != 0} {
                report_line FAIL $occ $clock $kit_corner $message
                incr failures
                continue
            }

            set next_rise [expr {$clock_period($clock) + $clock_rise}]
            set setup     [expr {$next_rise - $enable_late - $clock_setup_margin($clock)}]
            set hold      [expr {$enable_early - $clock_fall - $clock_hold_margin}]
            set verdict   [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
            report_line $verdict $occ $clock $kit_corner [format \
                "enable moves %.1f to %.1f ps, %s low %.1f to %.1f ps, setup slack %.1f ps (margin %.1f) from %s, hold slack %.1f ps (margin %.1f) from %s, to %s" \
                $enable_early $enable_late $clock_input $clock_fall $next_rise \
                $setup $clock_setup_margin($clock) $setup_start \
                $hold $clock_hold_margin $hold_start $enable_name]
        }
    }
}

if {$failures > 0} {
    puts "occ_gating $mode: $failures failed"
    exit 1
}
puts "occ_gating $mode: all passed"
