# ==============================================================================
# eco_clock_slew.tcl    Clock drivers over the slew limit at TT
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
load_corners $::env(FLOW_INPUT) {typical}
read_spef -corner typical [file rootname $::env(FLOW_INPUT)].spef
read_built_timing
set_propagated_clock [all_clocks]

# Every register or macro clock pin whose slew at TT on the extracted
# parasitics lies within the margin of the limit names the driver of its net.
# The limit binds those pins; the inputs of tree buffers and clock gates are
# left, since sizing the trunk moves whole branches.
set clock_slew_limit  60.0
set clock_slew_margin 5.0
set limit [expr {$clock_slew_limit * (1.0 - $clock_slew_margin / 100.0)}]
set_max_transition $limit [current_design]
set stage [file rootname $::env(ECO_CLOCK_DRIVERS)]
report_check_types -max_slew -corner typical -violators -no_line_splits > ${stage}.rpt

set handle [open ${stage}.rpt r]
set drivers {}
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]
        || [regexp $clock_gate_pattern $master]} {
        continue
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 98 "Clock pin $name has [llength $driver] drivers."
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $cell]} {
        puts "Clock pin $name at $slew ps, driver $cell"
    }
    dict set drivers $cell 1
}
close $handle

set handle [open $::env(ECO_CLOCK_DRIVERS) w]
puts $handle [join [dict keys $drivers] \n]
close $handle
puts "Clock drivers over [format %.1f $limit] ps at TT: [dict size $drivers]"
