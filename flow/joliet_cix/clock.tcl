# ==============================================================================
# clock.tcl    Joliet-CIX clock tree and post-tree repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------

# Each functional clock port drives exactly one gate, which roots its domain's
# tree: the OCC output gate of clk_core and of clk_line, the test mux of hclk.
# The OCC delay thus counts in the insertion delay, and no buffer stands
# between port and OCC. tclk reaches the registers through the same gates.
set clock_ports {clk_core clk_line hclk}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffer     BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set cluster_size     20
set cluster_diameter 40
set buffer_distance  60

# The tree builder drives the clock gates as macros, by default four to a
# leaf over up to 170 um, which cost a gated branch over 100 ps
set gate_cluster_size     4
set gate_cluster_diameter 30

# Macros tap the trunk at most this many buffers below the root buffer
set macro_tap_depth 2

# Branch balance after the tree, at the slow corner with the SDC's derates.
# Every group of sinks is delayed up to the latest group's mean arrival, but
# not beyond the ceiling. Both in ps, with the delay of one tree buffer.
set balance_step    22
set balance_ceiling 315
set balance_passes  2

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

# In ps. The macros ask for about 50 ps of hold at every corner, which the
# repair meets with buffers near their pins.
set hold_margin 10
