# ==============================================================================
# clocks.tcl    Clocks of the mode, created on their ports
# ==============================================================================

# The mode lists its running clocks in mode_clocks. Setup uncertainty is 3% of
# the period and hold uncertainty 8 ps, in ps throughout.
set clock_table {
    clk_core   1120    33.6
    clk_line   1280    38.4
    hclk       4000   120.0
    tclk      10000   300.0
}

foreach {name period setup} $clock_table {
    if {$name ni $mode_clocks} {
        continue
    }
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold  8      [get_clocks $name]
}
