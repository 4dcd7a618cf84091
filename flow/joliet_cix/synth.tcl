# ==============================================================================
# synth.tcl    Joliet-CIX synthesis settings
# ==============================================================================

set design_name    joliet_cix
set top_parameters {}
set rtl_files      [lsort [glob rtl/*.v]]
set netlist_file   $::env(SYNTH_NETLIST)
set report_dir     [file dirname $netlist_file]
set thread_count   $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries at SS, 0.63 V, 100 C
# ------------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SLVT is held back for repair, since it may take at most 32% of the cells
set cell_liberty {}
foreach vt {RVT LVT} {
    foreach family {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                    OA_%_SS_nldm_211120.lib.gz  SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend cell_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $family]
    }
}

# The first flop library gives every register, so all flops are RVT
set flop_liberty  [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set macro_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# DFFHQx4 and DFFLQx4 have no scan twin. SDF and ICG cells come only from
# clock gating and from the scan step.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

set clock_gate_cell      ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set raw_clock_ports      {clk_core clk_line}

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

set clock_period_ps  1120

# An internal net is taken as a BUFx2 driving four BUFx2 inputs
set abc_driver_cell  {BUFx2_ASAP7_75t_R A Y}
set abc_load_ff      3.898

# Mapping with buffering and sizing for delay. ABC's own &nf script left the
# 32-bit counters with 29 ps of slack at SS before placement. This script
# leaves about 290 ps on the worst path, for 11% more cells.
set abc_script       {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

set tie_high_cell    {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell     {TIELOx1_ASAP7_75t_R L}
set pass_buffer_cell {BUFx2_ASAP7_75t_R A Y}

source flow/lib/synth.tcl
