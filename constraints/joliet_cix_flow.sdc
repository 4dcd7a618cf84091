# ==============================================================================
# joliet_cix_flow.sdc    Flow timing in functional mode with scan_en free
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

# scan_en is left free, unlike in the sign-off modes. The shift paths then run
# on the functional trees, which tclk also takes in shift, and get hold repair.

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

# scan_en fans out to every scan flop and to the OCC control synchronizers.
# The tester changes it while tclk is low, up to the 4.0 ns budget after the
# fall, so it must reach every load within the 1.0 ns left before the next
# rise. The bound counts from the rising edge, as the input delay does.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]

# Every sign-off mode holds scan_en by case analysis. The tester changes it
# only while tclk is low, half a tclk period from any tclk edge, and here tclk
# reaches no register, so a hold check would only see an ideal edge.
set_false_path -hold -from [get_ports scan_en]
