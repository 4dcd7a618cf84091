# ==============================================================================
# clock.tcl    Joliet-CIX clock tree and post-tree repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------

# Each functional clock port drives one port buffer and, behind it, one gate
# that roots its domain's tree: the OCC output gate of clk_core and of
# clk_line, the test mux of hclk. The port buffer and the OCC thus count in
# the insertion delay. tclk reaches the registers through the same gates.
set clock_ports    {clk_core clk_line hclk}
set port_buffer    BUFx12f_ASAP7_75t_SL
set control_buffer BUFx4f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Every register, clock gate and macro pin sits at the same depth below the
# root buffer. A clock gate is cloned once per cluster of its registers, so
# that gated and free registers see the same number of stages. Spans in um.
set tree_settings {
    gate_cell     ICGx4_ASAP7_75t_SL
    leaf_buffer   BUFx8_ASAP7_75t_SL
    macro_buffer  BUFx16f_ASAP7_75t_SL
    trunk_buffer  BUFx12_ASAP7_75t_SL
    root_buffer   BUFx24_ASAP7_75t_SL
    leaf_count    16
    leaf_span     20.0
    macro_span    15.0
    trunk_fanout  8
    trunk_spans   {45.0 110.0 1000.0}
}
set clock_wire_layer M5

# Leaf drivers more than the tolerance (ps) from their domain's median move
# one size, at most once per pass. The clock slew limit of 60 ps at TT sets
# the weakest size of each ladder.
set trim_passes    2
set trim_tolerance 8.0
set trim_ladders {
    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
}

# A branch next to the root that arrives this much (ps) before the median
# after the first trim takes one delay buffer
set pad_threshold 18.0
set pad_buffer    BUFx4f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

# In ps. The macros ask for about 50 ps of hold at every corner, which the
# repair meets with buffers near their pins.
set hold_margin 10

# In ps, for the shift-mode pass, which routing does not see again
set test_hold_margin 25
