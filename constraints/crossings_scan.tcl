# ==============================================================================
# crossings_scan.tcl    Chain ends outside shift
# ==============================================================================

# Outside shift the chains run on the functional clocks, while their ports stay
# on tclk. Both ends keep the bound of a shift path, one tclk period with the
# 4.0 ns budget inside it.

# The flow stitches the chains after global placement. Until then scan_in
# drives nothing and scan_out is tied low, and these bounds would match no path.
set scan_in_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]

if {[llength $scan_in_loads] > 0} {
    # scan_in into the first flop of each chain
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]

    # Outside shift scan_en is held low, so no scan flop selects its SI pin
    # and a scan_in edge never reaches a register. The hold of scan_in is
    # checked in shift, where tclk clocks both ends.
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # Last flop of each chain to scan_out
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}
