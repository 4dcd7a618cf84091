# ==============================================================================
# c_loop_report.tcl    Setup slack of the bucket loop at SS
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(LOOP_DB)]   ? $::env(LOOP_DB)   : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "[file rootname $database].spef"}]

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL  C loop: $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Slow corner with extracted parasitics
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

# ------------------------------------------------------------------------------
# Loop paths
# ------------------------------------------------------------------------------

# The C stage registers of the bucket engine launch the compare, and the
# window entries take the merged write-back in the same cycle
set launch  [get_cells -quiet {u_bucket_engine.c_*_reg}]
set capture [get_cells -quiet {u_bucket_engine.u_window.entry_*_reg}]
if {[llength $launch] == 0 || [llength $capture] == 0} {
    puts "FAIL  C loop: [llength $launch] C stage and [llength $capture] window registers found"
    exit 1
}

set paths [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL  C loop: no timed path from the C stage to the window"
    exit 1
}
set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
report_checks -from $launch -to $capture -path_delay max -format full -digits 1
set line  [format "C loop setup slack %.1f ps at SS (%d C stage, %d window registers)" $slack [llength $launch] [llength $capture]]
if {$slack < 0} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
