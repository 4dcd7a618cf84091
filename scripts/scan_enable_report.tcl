# ==============================================================================
# scan_enable_report.tcl    scan_en delay to every load at SS
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(ENABLE_DB)]   ? $::env(ENABLE_DB)   : "$build_dir/final/$design_name.odb"}]
set spef     [expr {[info exists ::env(ENABLE_SPEF)] ? $::env(ENABLE_SPEF) : "[file rootname $database].spef"}]

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL  scan enable: $file is missing"
        exit 1
    }
}

# The tester changes scan_en while tclk is low, up to 4.0 ns after the fall
# of the 10 ns tclk, so the block has the remaining 1.0 ns to the next rise.
# The tclk insertion delay adds to that window and is left as margin.
set budget 1000.0

# ------------------------------------------------------------------------------
# Slow corner with extracted parasitics
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $database
read_spef $spef

# No constraint file: the port launches at 0 on a clock of its own, so each
# arrival is the delay from the pin
create_clock -name enable_launch -period 10000
set_input_delay 0 -clock enable_launch [get_ports $scan_enable_port]
set_input_transition 20 [get_ports $scan_enable_port]
set_timing_derate -late 1.05

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# Spare flops have SE tied low
set enable_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*||ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
    if {![string match ${spare_prefix}* [get_full_name $pin]]} {
        lappend enable_pins $pin
    }
}
if {[llength $enable_pins] == 0} {
    puts "FAIL  scan enable: no SE pin found"
    exit 1
}
# The timing graph is built before the arrivals are read
report_worst_slack -max
set latest  -1.0
set worst   ""
set missing {}
foreach pin $enable_pins {
    set arrival [get_property $pin arrival_max_rise]
    set fall    [get_property $pin arrival_max_fall]
    if {$arrival eq "" || $fall eq "" || $arrival < -1e20 || $fall < -1e20} {
        lappend missing [get_full_name $pin]
        continue
    }
    set arrival [expr {max($arrival, $fall)}]
    if {$arrival > $latest} {
        set latest $arrival
        set worst  [get_full_name $pin]
    }
}
if {[llength $missing] > 0} {
    puts "FAIL  scan enable: [llength $missing] of [llength $enable_pins] SE pins not reached from $scan_enable_port, the first [lindex $missing 0]"
    exit 1
}
report_checks -unconstrained -through [get_pins $worst] -path_delay max -format full -digits 1

set line [format "scan enable: %d SE pins, latest %.1f ps at %s, budget %.0f ps at SS" \
    [llength $enable_pins] $latest $worst $budget]
if {$latest > $budget} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
