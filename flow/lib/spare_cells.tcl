# ==============================================================================
# spare_cells.tcl    Spare gate groups over the placed logic
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ------------------------------------------------------------------------------
# Region and keep-outs
# ------------------------------------------------------------------------------

# Macros with their halos, and the pin channel of each facing pair, which
# holds only the registers on the macro pins
set halo      [ord::microns_to_dbu $macro_halo]
set keep_outs {}
set macros    {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The standard-cell region is the span of the placed logic below the macro
# band, less a strip along each core edge where the port buffers stand
set band_y [$core yMax]
foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 > [ord::microns_to_dbu 50.0]} {
        set band_y [expr {min($band_y, $y0 - $halo)}]
    }
}
set edge   [ord::microns_to_dbu $spare_edge]
set logic  0
set x_min  [$core xMax]
set x_max  [$core xMin]
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr logic
    lassign [$inst getLocation] x y
    lappend cells [list $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
}
set region [list [expr {max($x_min, [$core xMin] + $edge)}] [expr {[$core yMin] + $edge}] \
                 [expr {min($x_max, [$core xMax] - $edge)}] [expr {$band_y - $edge}]]
lassign $region region_x0 region_y0 region_x1 region_y1

# ------------------------------------------------------------------------------
# Group count and pitch
# ------------------------------------------------------------------------------

set group_masters {}
dict for {master count} $spare_group {
    for {set i 0} {$i < $count} {incr i} {
        lappend group_masters $master
    }
}
set group_size [expr {[llength $group_masters] + 2}]
# A full grid of groups, as near the planned share as the region's shape
# allows
set target     [expr {$spare_share * $logic / $group_size}]
set width      [expr {$region_x1 - $region_x0}]
set height     [expr {$region_y1 - $region_y0}]
set rows       [expr {max(1, round(sqrt($target * double($height) / $width)))}]
set columns    [expr {max(1, round($target / $rows))}]
set groups     [expr {$rows * $columns}]
set pitch_x    [expr {$width / $columns}]
set pitch_y    [expr {$height / $rows}]
puts [format "Spare groups: %d of %d cells for %d logic cells, %d x %d at %.2f x %.2f um" \
    $groups $group_size $logic $columns $rows [um $pitch_x] [um $pitch_y]]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Taps and macros are fixed. The logic is only globally placed, and the
# legalizer later moves it off the spare cells, which are FIRM.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![$inst isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_free {box} {
    foreach keep_out [concat $::keep_outs $::fixed] {
        if {[overlaps $box $keep_out]} {
            return 0
        }
    }
    return 1
}

# Row under a point, or the nearest one
proc row_at {y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set distance [expr {abs([[$row getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set tie_low  [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set record   [open [file dirname $::env(FLOW_OUTPUT)]/spare_cells.txt w]
puts $record [format "%-28s %-24s %10s %10s %s" name master x_um y_um orient]

# Rows from south to north
set row_list [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]

# A group takes up to five rows round its centre, each cell at the first
# free site east of the last one, within a span of 8 um
proc place_group {group centre_x centre_y masters} {
    set index  [lsearch $::row_list [row_at $centre_y]]
    set span   [ord::microns_to_dbu 8.0]
    set placed {}
    set queue  $masters
    foreach offset {0 1 -1 2 -2} {
        set row [lindex $::row_list [expr {$index + $offset}]]
        if {$row eq "" || [llength $queue] == 0} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set row_box    [$row getBBox]
        set origin_x   [$row_box xMin]
        set x          [expr {$origin_x + (($centre_x - $span / 2 - $origin_x) / $site_width) * $site_width}]
        set x_limit    [expr {$x + $span}]
        while {[llength $queue] > 0 && $x < $x_limit} {
            set master [$::db findMaster [lindex $queue 0]]
            set box    [list $x [$row_box yMin] [expr {$x + [$master getWidth]}] [$row_box yMax]]
            if {[lindex $box 2] > [$row_box xMax] || ![site_free $box]} {
                incr x $site_width
                continue
            }
            lappend placed [list [lindex $queue 0] $x [$row_box yMin] [$row getOrient]]
            lappend ::fixed $box
            set queue [lrange $queue 1 end]
            set x [lindex $box 2]
        }
    }
    if {[llength $queue] > 0} {
        utl::error FLW 40 "Spare group $group: no room for [llength $queue] cells near ([um $centre_x], [um $centre_y]) um."
    }
    return $placed
}

set search_offsets {}
for {set dx -30} {$dx <= 30} {incr dx} {
    for {set dy -30} {$dy <= 30} {incr dy} {
        lappend search_offsets [list [ord::microns_to_dbu $dx] [ord::microns_to_dbu $dy] [expr {$dx * $dx + $dy * $dy}]]
    }
}
set search_offsets [lsort -integer -index 2 $search_offsets]
set group_spans {}

set made 0
set held {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [expr {$row_index * $columns + $column}]
        set centre_x [expr {$region_x0 + round(($column + 0.5) * $pitch_x)}]
        set centre_y [expr {$region_y0 + round(($row_index + 0.5) * $pitch_y)}]

        # A centre on a keep-out or another group moves to the nearest point,
        # on a 1 um grid, from which the group's span is clear and inside the
        # region
        set half_x [ord::microns_to_dbu 4.5]
        set half_y [ord::microns_to_dbu 1.5]
        set found ""
        foreach offset $search_offsets {
            lassign $offset dx dy
            set x [expr {$centre_x + $dx}]
            set y [expr {$centre_y + $dy}]
            set span [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
            if {[lindex $span 0] < $region_x0 || [lindex $span 2] > $region_x1
                || [lindex $span 1] < $region_y0 || [lindex $span 3] > $region_y1} {
                continue
            }
            set clear 1
            foreach keep_out [concat $keep_outs $group_spans] {
                if {[overlaps $span $keep_out]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set found [list $x $y]
                lappend group_spans $span
                break
            }
        }
        if {$found eq ""} {
            utl::error FLW 41 "Spare group $group: no clear place within 30 um of ([um $centre_x], [um $centre_y]) um."
        }
        lassign $found centre_x centre_y

        set name [format "%s%02d" $spare_prefix $group]
        set kinds [dict create]
        set placements [place_group $group $centre_x $centre_y [concat $group_masters $spare_tie_low $spare_tie_high]]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        foreach placement $placements {
            lassign $placement master_name x y orient
            set master [$db findMaster $master_name]
            if {$master_name eq $spare_tie_low} {
                set inst_name ${name}_tie_low
            } elseif {$master_name eq $spare_tie_high} {
                set inst_name ${name}_tie_high
            } else {
                regexp {^([A-Z0-9]+?)x} $master_name -> kind
                dict incr kinds $kind
                set inst_name ${name}_[string tolower $kind]_[dict get $kinds $kind]
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {$master_name eq $spare_tie_low && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$master_name ni [list $spare_tie_low $spare_tie_high] && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }

            if {![$master isSequential]} {
                lappend held $inst
            }
            puts $record [format "%-28s %-24s %10.3f %10.3f %s" $inst_name $master_name [um $x] [um $y] $orient]
            incr made
        }
        $tie_net setDoNotTouch 1
    }
}
close $record
puts "Spare cells placed: $made in $groups groups"

# Supplies first, since global_connect skips dont_touch cells. A spare flop
# stays free, because a dont_touch flop stops the clock tree builder.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

save_stage $::env(FLOW_OUTPUT)
