# ==============================================================================
# joliet_cix_capture.sdc    At-speed capture mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# hclk is deselected at its clock mux, and tclk clocks the AHB domain
set mode_clocks {clk_core clk_line tclk}
source constraints/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode: the hclk mux passes tclk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Capture: scan flops load D, and the tclk side of each OCC is off
set_case_analysis 0 [get_ports scan_en]

# The OCC fast-side enables are held on, so that each OCC passes its PLL clock
# at full rate and STA times one clock per mux. Each OCC in fact passes one
# or two pulses per capture, never a slower clock.
set_case_analysis 1 [get_pins {u_occ_core.u_fast_enable/QN}]

# Same hold for the line-side OCC
set_case_analysis 1 [get_pins {u_occ_line.u_fast_enable/QN}]

# hclk is not timed in capture. Its mux input is deselected by test_mode, and
# the port is held so that it needs no input delay.
set_case_analysis 0 [get_ports hclk]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set ahb_clock_name tclk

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
