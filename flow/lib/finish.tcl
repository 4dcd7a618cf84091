# ==============================================================================
# finish.tcl    Final database, netlist, parasitics and timing
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
load_corners $::env(FLOW_INPUT) {slow typical fast}

set final [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it
save_stage $::env(FLOW_OUTPUT)
write_def $final.def

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
            lappend physical_cells $name
        }
    }
}
write_verilog -remove_cells $physical_cells $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef

foreach corner {slow typical fast} {
    read_spef -corner $corner $final.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_timing
read_built_timing
report_corner_slacks {slow typical fast} ${final}_timing.rpt

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${final}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${final}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_drv.rpt

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the analysis.
# They take the extraction rules' values, and the macros their planned power.
foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical -voltage_file ${final}_ir_$net.csv
}
