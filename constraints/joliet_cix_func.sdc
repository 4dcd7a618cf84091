# ==============================================================================
# joliet_cix_func.sdc    Functional mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set mode_clocks {clk_core clk_line hclk tclk}
source constraints/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the OCCs pass the PLL clocks and the hclk mux passes hclk
set_case_analysis 0 [get_ports test_mode]

# In func test_mode is low at each OCC's control synchronizer, so fast_stop
# stays low and the falling-edge enable flop holds QN at 1 from the third
# fast edge after power-up: each OCC passes its PLL clock. Holding the pin
# takes the CLK to QN arc out of the clock path, which would otherwise give
# every register a second arrival from the falling edge. The OCC bench
# asserts QN at 1 throughout its functional phase.
set_case_analysis 1 [get_pins {u_occ_core.u_fast_enable/QN}]
set_case_analysis 1 [get_pins {u_occ_line.u_fast_enable/QN}]

# Functional mode: every scan flop loads D, and the OCCs take no tclk
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set ahb_clock_name hclk

source constraints/environment.tcl
source constraints/ports_line.tcl
source constraints/ports_egress.tcl
source constraints/ports_ahb.tcl
source constraints/ports_test.tcl

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source constraints/crossings_clocks.tcl
source constraints/crossings_ports.tcl
source constraints/crossings_scan.tcl
