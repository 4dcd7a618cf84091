# ==============================================================================
# setup.tcl    Joliet-CIX block settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_name   joliet_cix
set block_dir     [file dirname [info script]]
set sdc_file      constraints/joliet_cix_flow.sdc

# make passes its build folder and thread count
set build_dir     [expr {[info exists ::env(FLOW_BUILD)]   ? $::env(FLOW_BUILD)   : "build/$design_name"}]
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set vt_flavours  {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64}

set cell_lefs  [lmap vt $vt_flavours {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]

# Slow corner only: SS, 0.63 V, 100 C
set liberty_files {}
foreach vt $vt_flavours {
    foreach family {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz
                    OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz
                    SEQ_%VT_SS_nldm_220123.lib} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT] $family]
    }
}
foreach master $macro_masters {
    lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# The Q-output flops have no scan twin, and the thin xp cells congest pin access
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core fixed at RTL freeze, where the netlist at its scan-flop area plus the
# twelve macros filled 56% of a 1.6:1 core. The die adds core_margin on
# each side.
set core_size        {237.006 148.230}
set core_margin      1.08
set macro_halo       1.08

# Edge of each interface
set pin_sides {
    desc_*      west
    resp_*      west
    m_axis_*    east
    h*          south
    clk_*       south
    rst_*       south
    tclk        south
    test_*      south
    scan_*      south
}
set signal_layers {M1 M7}
set supply_layers {M1 M9}

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# Planned power of each active macro, in W
set macro_power {
    fakeram_256x128     3e-3
    fakeregfile_64x64   1e-3
}

# M8 and M9 have no resistance in the platform, which stops the drop analysis
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Only plain rising-edge flops get a scan twin. The reset synchronizers use
# DFFASRHQNx1, which has none, and test_mode bypasses them instead.
set scan_flop_pattern  {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$}
set scan_flop_format   {SDFH%s_ASAP7_75t_%s}
set clock_gate_pattern {^ICG}
set scan_clock_ports   {clk_core clk_line hclk}
set scan_test_clock    tclk
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chain_count   16
set scan_chain_limit   700
set async_input_ports  {rst_core_n rst_line_n hresetn}

# scan_en tree of repair_design, spans in um
set enable_leaf_buffer  BUFx4f_ASAP7_75t_R
set enable_trunk_buffer BUFx8_ASAP7_75t_R
set enable_leaf_count   24
set enable_leaf_span    30.0
set enable_fanout       8
set enable_spans        {60.0 120.0 1000.0}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One group, master and count. The kit has no two-input multiplexer, so an
# AO22 with one of the group's inverters stands in for it. The flop is a scan
# flop kept out of the chains, so that an ECO can take it into a chain.
set spare_group {
    INVx2_ASAP7_75t_R     2
    NAND2x1_ASAP7_75t_R   2
    NOR2x1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    AO22x1_ASAP7_75t_R    1
    BUFx2_ASAP7_75t_R     2
    SDFHx1_ASAP7_75t_R    1
}
set spare_tie_low   TIELOx1_ASAP7_75t_R
set spare_tie_high  TIEHIx1_ASAP7_75t_R
set spare_prefix    spare_
# Share of the placed logic cells, and the strip along the core edges, in um,
# that is left to the port buffers
set spare_share     0.02
set spare_edge      3.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60

# ------------------------------------------------------------------------------
# Timing and repair
# ------------------------------------------------------------------------------

# Slew and capacitance margins and utilization in %, setup margin in ps
set slew_margin       20
set cap_margin        20
set setup_margin      0.0
set max_utilization   85
