# ==============================================================================
# floorplan.tcl    Die, rows and tracks, then the block floorplan
# ==============================================================================

source flow/lib/common.tcl

read_libraries
read_verilog $::env(FLOW_INPUT)
link_design $design_name

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The core is fixed (core_size). Starting utilization is reported with flops
# at the area of the scan flop that replaces them after this stage.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
        set master [$db findMaster [format $scan_flop_format $drive $vt]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $core_size core_width core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Cell area %.1f um2, macro area %.1f um2, starting utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Block floorplan and power grid
# ------------------------------------------------------------------------------

source $block_dir/floorplan.tcl
check_macros
source flow/lib/pdn.tcl

save_stage $::env(FLOW_OUTPUT)
