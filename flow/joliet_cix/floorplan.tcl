# ==============================================================================
# floorplan.tcl    Joliet-CIX macro band, pins, keep-outs and grid
# ==============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x0    [ord::dbu_to_microns [$core xMin]]
set core_y0    [ord::dbu_to_microns [$core yMin]]
set core_x1    [ord::dbu_to_microns [$core xMax]]
set core_y1    [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

# Macros stand on the site grid in x and on a 2.16 um grid in y, where the
# row grid (0.27 um) meets the M4 track grid (0.048 um) of their pins
set site_width 0.054
set macro_step 2.16

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "Expected one $master matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

proc snap {value step origin} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Core straps of the power grid, each a VSS and VDD pair from the west edge
# of the core: offset, pitch, width and spacing in um
set straps {
    M5 {0.300  5.40 0.120 0.072}
    M6 {0.513  5.40 0.288 0.096}
    M7 {2.000 21.60 0.544 0.480}
    M8 {4.000 21.60 1.600 1.600}
    M9 {2.000 21.60 1.600 1.600}
}

# ------------------------------------------------------------------------------
# Macro band
# ------------------------------------------------------------------------------

# Five facing pairs from west to east, in data-path order. The west macro of
# each pair is mirrored, so both macros' pins face a shared channel.
set pairs {
    *u_bank0*   *u_bank1*
    *u_bank2*   *u_bank3*
    *u_leaf_a0* *u_leaf_a1*
    *u_leaf_b0* *u_leaf_b1*
    *u_level1*  *u_level2*
}
set channel_width 10.0
set pair_gap      1.0
set ram_width     16.72
set ram_height    84.0

set band_y [expr {floor(($core_y1 - $ram_height) / $macro_step) * $macro_step}]
set x      $core_x0
set channels {}
foreach {west east} $pairs {
    set west_inst [find_macro fakeram_256x128 $west]
    set east_inst [find_macro fakeram_256x128 $east]
    set east_x    [snap [expr {$x + $ram_width + $channel_width}] $site_width $core_x0]
    place_macro -macro_name [$west_inst getName] -location [list $x $band_y] -orientation MY
    place_macro -macro_name [$east_inst getName] -location [list $east_x $band_y] -orientation R0
    lappend channels [expr {$x + $ram_width}] $east_x
    set x [snap [expr {$east_x + $ram_width + $pair_gap}] $site_width $core_x0]
}
set band_x1 [expr {$x - $pair_gap}]
if {$band_x1 > $core_x1} {
    utl::error FLW 21 [format "Macro band is %.2f um wide, the core only %.2f um." [expr {$band_x1 - $core_x0}] $core_width]
}
puts [format "Macro band %.2f um wide at y %.2f, %.2f um left at its east end" \
    [expr {$band_x1 - $core_x0}] $band_y [expr {$core_x1 - $band_x1}]]

# Descriptor FIFO at the line/core boundary, a facing pair like the RAMs: the
# low macro mirrored on the west, the high one on the east, their pin edges
# across a channel that holds the registers of both ports. The channel is
# centred on the M7 strap pair nearest the planned position, so that each
# macro's supply current reaches M7 within half an M7 pitch.
set fifo_width   8.36
set fifo_height  28.0
set m7_offset    [lindex [dict get $straps M7] 0]
set m7_pitch     [lindex [dict get $straps M7] 1]
set m7_pair      [expr {2 * [lindex [dict get $straps M7] 2] + [lindex [dict get $straps M7] 3]}]
set fifo_centre  [expr {$core_x0 + $m7_offset + $m7_pair / 2 + round((25.0 - $m7_offset) / $m7_pitch) * $m7_pitch}]
set fifo_x       [snap [expr {$fifo_centre - $channel_width / 2 - $fifo_width}] $site_width $core_x0]
set fifo_east_x  [snap [expr {$fifo_x + $fifo_width + $channel_width}] $site_width $core_x0]
set fifo_y       [expr {round(($core_y0 + ($band_y - $core_y0 - $fifo_height) / 2) / $macro_step) * $macro_step}]
place_macro -macro_name [[find_macro fakeregfile_64x64 *u_desc_fifo*low*] getName] -location [list $fifo_x $fifo_y] -orientation MY
place_macro -macro_name [[find_macro fakeregfile_64x64 *u_desc_fifo*high*] getName] -location [list $fifo_east_x $fifo_y] -orientation R0
lappend fifo_channel [expr {$fifo_x + $fifo_width}] $fifo_east_x

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Halo on every macro, in database units
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Soft blockages keep the global placer out of the channels, which it fills
# with logic otherwise, so that global routing overflows at their mouths. The
# legalizer ignores them, and only the registers on the macro pins are moved
# in after global placement.
foreach {west_edge east_edge} $channels {
    create_blockage -region [list [expr {$west_edge + $macro_halo}] $band_y [expr {$east_edge - $macro_halo}] $core_y1] -soft
}
lassign $fifo_channel west_edge east_edge
create_blockage -region [list [expr {$west_edge + $macro_halo}] $fifo_y [expr {$east_edge - $macro_halo}] [expr {$fifo_y + $fifo_height}]] -soft

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Descriptor and response on the west edge, egress on the east edge, both
# below the macro band
set side_y1 [expr {$band_y - $macro_halo}]
set_io_pin_constraint -pin_names {desc_* resp_*} -region left:$core_y0-$side_y1
set_io_pin_constraint -pin_names {m_axis_*}      -region right:$core_y0-$side_y1

# The placed pins sit on a routing track that no vertical strap of their
# layer covers, since the straps start just inside the core and would cut
# the pin off from it
proc clear_track {layer x {taken {}}} {
    lassign [dict get $::straps $layer] offset pitch width spacing
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set keep_out   [expr {[ord::dbu_to_microns [$tech_layer getWidth]] / 2 + [ord::dbu_to_microns [$tech_layer getSpacing]]}]
    set pair_width [expr {2 * $width + $spacing}]
    set best ""
    foreach track [[[ord::get_db_block] findTrackGrid $tech_layer] getGridX] {
        set track_x [ord::dbu_to_microns $track]
        if {abs($track_x - $x) > $pitch || $track_x in $taken} {
            continue
        }
        set phase [expr {fmod($track_x - $::core_x0 - $offset + $width / 2 + 10 * $pitch, $pitch)}]
        if {$phase < $pair_width + $keep_out || $phase > $pitch - $keep_out} {
            continue
        }
        if {$best eq "" || abs($track_x - $x) < abs($best - $x)} {
            set best $track_x
        }
    }
    if {$best eq ""} {
        utl::error FLW 22 "No clear $layer track near x = $x um."
    }
    return $best
}

# South edge, west to east: line clock and reset, AHB, core clock and test
# control, with one scan-in/scan-out pair every sixteenth of the width.
# place_pin takes the pin's centre, so a pin half its depth above the edge
# lies wholly inside the die.
proc south_x {fraction} {
    return [expr {$::core_x0 + $fraction * $::core_width}]
}
set pin_depth 0.2
set pin_y     [expr {$pin_depth / 2}]

foreach {clock fraction} {clk_line 0.06 hclk 0.25 clk_core 0.50 tclk 0.52} {
    place_pin -pin_name $clock -layer M5 -location [list [clear_track M5 [south_x $fraction]] $pin_y] -pin_size [list 0.024 $pin_depth]
}

set chains [llength [get_ports scan_in*]]
for {set i 0} {$i < $chains} {incr i} {
    set x        [south_x [expr {($i + 0.5) / $chains}]]
    set in_x     [clear_track M7 [expr {$x - 0.32}]]
    set out_x    [clear_track M7 [expr {$x + 0.32}] [list $in_x]]
    place_pin -pin_name scan_in\[$i\]  -layer M7 -location [list $in_x  $pin_y] -pin_size [list 0.032 $pin_depth]
    place_pin -pin_name scan_out\[$i\] -layer M7 -location [list $out_x $pin_y] -pin_size [list 0.032 $pin_depth]
}

set ahb_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* hresetn}
set_io_pin_constraint -pin_names rst_line_n                    -region bottom:[south_x 0.03]-[south_x 0.09]
set_io_pin_constraint -pin_names $ahb_ports                    -region bottom:[south_x 0.12]-[south_x 0.40]
set_io_pin_constraint -pin_names {rst_core_n test_* scan_en}   -region bottom:[south_x 0.44]-[south_x 0.58]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# Rails and core straps, with the M8 and M9 mesh as the block pins
proc core_strap {layer} {
    lassign [dict get $::straps $layer] offset pitch width spacing
    return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
}

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[core_strap M5]
add_pdn_stripe -grid core -layer M6 {*}[core_strap M6]
add_pdn_stripe -grid core -layer M7 {*}[core_strap M7]
add_pdn_stripe -grid core -layer M8 {*}[core_strap M8]
add_pdn_stripe -grid core -layer M9 {*}[core_strap M9]

# pdngen's default V6 and V8 arrays break the kit's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each macro supply is a set of thin horizontal M4 strips, 110 a rail on a
# RAM and 19 or 20 on a FIFO macro. The strips would lose under 0.1 mV at the
# core pitch, but the M5 straps at 2.16 um also take the macro's whole
# current up, and on a FIFO macro they halve that drop to about 1 mV.
#
# The grid keeps half a halo below each macro. Macros stand on the 2.16 um
# grid and the halo is four rows, so the last rail under every macro is VSS,
# and with a full halo pdngen stops the core M5 straps one rail short of it.
# That rail then fed its row only through the M1 and M2 rails, over up to
# 43 um, and doubled the VSS drop (R006).
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
