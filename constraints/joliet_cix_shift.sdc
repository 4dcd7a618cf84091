# ==============================================================================
# joliet_cix_shift.sdc    Scan shift mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set mode_clocks {tclk}
source constraints/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode: the hclk mux passes tclk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Shift: scan flops load SI, and the tclk side of each OCC is on
set_case_analysis 1 [get_ports scan_en]

# The OCC fast-side enables are held off, so that tclk alone reaches every
# register through the OCC output gates
set_case_analysis 0 [get_pins {u_occ_core.u_fast_enable/QN}]

# Same hold for the line-side OCC
set_case_analysis 0 [get_pins {u_occ_line.u_fast_enable/QN}]

# Only tclk is timed in shift. The OCC control registers on the PLL clocks see
# test_mode and scan_en static through shift, so their clock ports are held.
set_case_analysis 0 [get_ports clk_core]

# Same hold for the line PLL clock
set_case_analysis 0 [get_ports clk_line]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source constraints/environment.tcl

# Every port is timed on tclk with the scan budget
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tclk]

set_input_delay  {*}$test_clock -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$test_clock -min 0    [all_inputs -no_clocks]
set_output_delay {*}$test_clock -max 4000 [all_outputs]
set_output_delay {*}$test_clock -min 0    [all_outputs]
