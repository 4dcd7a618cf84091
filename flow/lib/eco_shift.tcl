# ==============================================================================
# eco_shift.tcl    Hold repair of an ECO round under the shift SDC
# ==============================================================================

# Run by flow/lib/eco.tcl in a session of its own, ahead of the functional
# repair, since one session holds one mode's constraints. Reads the routed
# database (FLOW_INPUT) and its extracted parasitics, repairs hold in shift,
# legalizes the new cells and writes ECO_SHIFT_OUTPUT, with the names of the
# cells and nets that changed in ECO_SHIFT_CHANGES. The wires of those nets
# are taken off by the functional session, which routes them again.

source flow/lib/common.tcl
source flow/lib/post_place.tcl
source flow/lib/eco_nets.tcl
source $block_dir/clock.tcl
load_corners $::env(FLOW_INPUT) {slow fast}

set stage [file rootname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)].spef
}

# The shift SDC holds scan_en at 1. OpenSTA then passes no rising edge
# through a clock gate, whose SE pin scan_en drives, so that every register
# behind a gate goes untimed, while the sign-off command times them. In run
# R008 nine scan_in paths to such registers missed hold in shift by up to
# 52.6 ps at SS, unseen by the flow. Here scan_en stays free and the
# constant sits on the SE pins of the scan registers instead.
#
# The constant moves while the SDC is read, because the port budgets take
# their reference pin from the mean clock arrival at the registers
# (at_mean_arrival), which with scan_en held leaves out every gated register.
# In R009 that put the reference at FF 8.5 ps ahead of the sign-off
# command's, so that this session repaired scan_out[6] to +19.4 ps of hold
# where sign-off measured +2.9 ps.
set scan_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"] {
    if {![string match ${spare_prefix}* [get_full_name $pin]]} {
        lappend scan_enables $pin
    }
}
if {[llength $scan_enables] == 0} {
    utl::error FLW 95 "No SE pin of a scan register found."
}
set scan_en_cases 0
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
        incr ::scan_en_cases
        sdc_set_case_analysis $value $::scan_enables
    } else {
        sdc_set_case_analysis $value $objects
    }
}
set sdc_file constraints/${design_name}_shift.sdc
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_built_timing
set_propagated_clock [all_clocks]
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if {$scan_en_cases != 2} {
    utl::error FLW 97 "The shift SDC set scan_en $scan_en_cases times in two readings, not once in each."
}
puts "Scan enables held at 1: [llength $scan_enables]"
report_corner_slacks {slow fast} ${stage}_shift_before.rpt

set cells  [cell_snapshot]
remove_fillers
set before [net_signatures]

# On R008's extracted database this view had 9 register inputs below 0 ps
# of hold slack in shift (the nine that sign-off found), 65 below 5 ps, 301
# below 10 ps and 10,454 below the 25 ps of the tree stage's shift repair.
# The round repairs to the functional round's margin of 10 ps.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
legalize_changed $cells
report_corner_slacks {slow fast} ${stage}_shift_first.rpt

# The first pass judges each net that it split with the whole net's
# parasitics, so the driver looks slower than once the buffer is routed. In
# R016 that hid 9 ps of hold (scan_in[13] to even_record[4][109], +10.0 ps
# here, +0.8 ps at sign-off). Read again, the parasitics drop the moved pins
# and the new nets carry none, and the second pass repairs what that shows.
# Placement estimates for the changed nets alone stop the repair with
# EST-0104 once extracted parasitics are read.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)].spef
}
report_corner_slacks {slow fast} ${stage}_shift_reread.rpt
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
legalize_changed $cells
report_corner_slacks {slow fast} ${stage}_shift_after.rpt

set nets    [changed_nets $before [net_signatures]]
set changed [changed_cells $cells]
set handle [open $::env(ECO_SHIFT_CHANGES) w]
foreach inst $changed {
    puts $handle "cell [$inst getName]"
}
foreach name $nets {
    puts $handle "net $name"
}
close $handle
puts "Shift repair: [llength $changed] cells and [llength $nets] nets changed"

write_db $::env(ECO_SHIFT_OUTPUT)
