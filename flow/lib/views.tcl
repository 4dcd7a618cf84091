# ==============================================================================
# views.tcl    Hand-off abstract, timing model and constraints
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl

# One view a session, named by the output file: NAME.lef, NAME_CORNER.lib or
# NAME_MODE.sdc. Each session loads one corner, because with several loaded
# every timing model gets the slow corner's clock-to-output.
set output [file tail $::env(FLOW_OUTPUT)]
set view   [string range [file extension $output] 1 end]
set suffix [lindex [split [file rootname $output] _] end]
set corner [expr {$view eq "lib" ? $suffix : "slow"}]
set final  [file rootname $::env(FLOW_INPUT)]
load_corners $::env(FLOW_INPUT) $corner

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
    exit
}

read_spef -corner $corner $final.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# write_timing_model adds each input's driving cell to every arc (25 ps on
# this kit), which a top would count twice. The model is written from the
# functional SDC with its set_driving_cell left out.
if {$view eq "lib"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_built_timing
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # The model carries the clock latency inside the block, not a source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner -library_name [file rootname $output] -cell_name $design_name $::env(FLOW_OUTPUT)
    exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The mode's SDC as read on the routed block, with each port budget's
# reference pin resolved at this corner
if {$view eq "sdc"} {
    set sdc_file constraints/${design_name}_$suffix.sdc
    read_built_timing
    write_sdc -no_timestamp -digits 3 $::env(FLOW_OUTPUT)
    exit
}

utl::error FLW 70 "Unknown view $view."
