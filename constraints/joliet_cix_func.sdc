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
