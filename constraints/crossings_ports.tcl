# ==============================================================================
# crossings_ports.tcl    Bounds on inputs that enter other domains
# ==============================================================================

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_core_n and rst_line_n set the reset synchronizers of every domain they
# clear, and drive the resets directly in test mode. One core period keeps the
# assertion within one cycle of the fastest domain.
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]

# The synchronizers absorb the release, so the raw resets have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# ------------------------------------------------------------------------------
# AHB reset into the core
# ------------------------------------------------------------------------------

# hresetn also sets the core copy of the AHB reset. The bound is its 2.0 ns
# AHB input budget plus one core period.
set_max_delay 3120 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# OCC programming
# ------------------------------------------------------------------------------

# test_occ_* are loaded during shift and synchronized in each OCC. They keep
# the bound of a shift path, one tclk period with the 4.0 ns budget inside it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_occ_core test_occ_line test_occ_double}]
