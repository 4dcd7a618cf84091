# ==============================================================================
# repair_timing.tcl    Setup repair at the slow corner, final placement
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)
read_timing
hold_clock_nets
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Static drop at the slow corner with the macros' planned power. This is an
# estimate from default activity, and the sign-off figure is at TT. Only the
# drop analysis reads the M8 and M9 values, so their capacitance stays nil.
foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
set stage_dir [file dirname $::env(FLOW_OUTPUT)]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $stage_dir/ir_$net.csv
}

estimate_parasitics -placement
release_clock_nets
save_stage $::env(FLOW_OUTPUT) 1
