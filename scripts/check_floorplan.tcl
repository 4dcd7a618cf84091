# ==============================================================================
# check_floorplan.tcl    Floorplan and scan targets on the placed design
# ==============================================================================

source flow/joliet_cix/setup.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan/2_2_scan_replace.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)]    ? $::env(PLACED_DB)    : "$build_dir/3_place/3_5_repair_timing.odb"}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization  56.0
set utilization_margin  1.0
set target_aspect       1.6
set aspect_margin       0.02
set target_chain_limit  700
set target_chain_count  16
set target_signal_top   M7
set target_supply_top   M9
set channel_range       {8.0 12.0}

# Die outline fixed at RTL freeze, width and height in um
set frozen_die          {239.166 150.390}

# Macro pairs from west to east, west macro first
set macro_order {
    u_bank0   u_bank1
    u_bank2   u_bank3
    u_leaf_a0 u_leaf_a1
    u_leaf_b0 u_leaf_b1
    u_level1  u_level2
}

set failures 0
proc result {passed item detail} {
    if {$passed} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        puts [format "FAIL  %-28s %s" $item $detail]
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

foreach file [list $floorplan_db $placed_db] {
    if {![file exists $file]} {
        puts "FAIL  database                     $file is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

lassign $core_size setting_width setting_height
result [expr {abs($setting_width + 2 * $core_margin - [lindex $frozen_die 0]) < 1e-3
              && abs($setting_height + 2 * $core_margin - [lindex $frozen_die 1]) < 1e-3}] "setting core" \
    [format "%.3f x %.3f um, margin %.3f um" $setting_width $setting_height $core_margin]
result [expr {$scan_chain_limit <= $target_chain_limit}] "setting chain limit" $scan_chain_limit
result [expr {[lindex $signal_layers 1] eq $target_signal_top}] "setting signal layers" [join $signal_layers ..]
result [expr {[lindex $supply_layers 1] eq $target_supply_top}] "setting supply layers" [join $supply_layers ..]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $placed_db
set block [ord::get_db_block]
set die   [$block getDieArea]

set rams {}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend rams [list $inst [[$inst getBBox] xMin]]
        }
    }
}
set rams [lmap entry [lsort -integer -index 1 $rams] {lindex $entry 0}]

# Descriptor FIFO pair, low macro on the west
set fifos {}
foreach half {low high} {
    foreach inst $macros {
        if {[string match *u_desc_fifo.u_regfile_$half.* [$inst getName]]} {
            lappend fifos $inst
        }
    }
}

# ------------------------------------------------------------------------------
# Floorplan stage: utilization and aspect
# ------------------------------------------------------------------------------

# Starting utilization counts cells with their scan flops and the macros,
# without taps, as the netlist enters placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set core  [[[$floorplan getChip] getBlock] getCoreArea]
set used  0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]
result [expr {abs($utilization - $target_utilization) <= $utilization_margin}] "starting utilization" [format "%.2f %%" $utilization]
result [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] "core aspect" \
    [format "%.3f (%.3f x %.3f um)" $aspect $core_width $core_height]
odb::dbDatabase_destroy $floorplan

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
result [expr {abs($die_width - [lindex $frozen_die 0]) < 1e-3 && abs($die_height - [lindex $frozen_die 1]) < 1e-3}] \
    "frozen die outline" [format "%.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# ------------------------------------------------------------------------------
# Macro order and orientation
# ------------------------------------------------------------------------------

set placed_order [lmap ram $rams {$ram getName}]
set order_ok [expr {[llength $rams] == [llength $macro_order]}]
foreach name $placed_order unit $macro_order {
    if {![string match *$unit.* $name] && ![string match *$unit/* $name]} {
        set order_ok 0
    }
}
result $order_ok "macro order" "[llength $rams] macros west to east"

if {[llength $fifos] != 2} {
    result 0 "FIFO macros" "[llength $fifos] found"
    set fifos {}
}
foreach {west east} [concat $rams $fifos] {
    set pair "[$west getName] / [$east getName]"
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "macro orientation" \
        "$pair: [$west getOrient] [$east getOrient]"
    result [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] "pin channel" \
        [format "%s: %.2f um" $pair $channel]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_missing {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
        lappend halo_missing [$inst getName]
    }
}
result [expr {[llength $halo_missing] == 0}] "macro halos" "[llength $macros] macros, without halo: [llength $halo_missing] $halo_missing"

foreach {west east} [concat $rams $fifos] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box getDY] >= [[$west getBBox] getDY]} {
            set covered 1
        }
    }
    result $covered "channel blockage" "[$west getName] / [$east getName]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set band_bottom [tcl::mathfunc::min {*}[lmap ram $rams {[$ram getBBox] yMin}]]
set wrong {}
set counts [dict create]
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box  [$bterm getBBox]
    set side "none"
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set layer_ok [expr {$side in {west east} ? $layer in {M4 M6} : $layer in {M5 M7}}]
    set below_ok [expr {$side ni {west east} || [$box yMax] <= $band_bottom}]
    set inside_ok [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    dict incr counts $expected
    if {$side ne $expected || !$layer_ok || !$below_ok || !$inside_ok} {
        lappend wrong "$name ($side $layer)"
    }
}
result [expr {[llength $wrong] == 0}] "pin sides" "[join [lmap {side count} $counts {string cat $side " " $count}] {, }]; misplaced [llength $wrong] [lrange $wrong 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $target_signal_top] getRoutingLevel]
set supply_top [[$tech findLayer $target_supply_top] getRoutingLevel]
set high_signals {}
set high_supplies {}
set supply_layers_found {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL" || [$wire isVia]} {
                continue
            }
            set level [$layer getRoutingLevel]
            if {$supply} {
                lappend supply_layers_found [$layer getName]
                if {$level > $supply_top} {
                    lappend high_supplies [$net getName]
                }
            } elseif {$level > $signal_top} {
                lappend high_signals [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
                lappend high_signals [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $signal_top} {
                lappend high_signals [$bterm getName]
            }
        }
    }
}
set supply_layers_found [lsort -unique $supply_layers_found]
result [expr {[llength $high_signals] == 0}] "signal layers" "none above $target_signal_top: [llength [lsort -unique $high_signals]] found"
result [expr {[llength $high_supplies] == 0 && "M8" in $supply_layers_found && "M9" in $supply_layers_found}] \
    "supply layers" "[join $supply_layers_found { }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Clock input ports reaching a net through logic and clock gates; registers
# (cells with a CLK pin and no GCLK) end the trace
proc roots {net} {
    if {[info exists ::roots_of($net)]} {
        return $::roots_of($net)
    }
    set ::roots_of($net) {}
    set found [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [string map {\\ ""} [$bterm getName]] : [continue]}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {[$inst findITerm CLK] ne "NULL" && !$gate} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && (!$gate || [[$input getMTerm] getName] eq "CLK")} {
                lappend found {*}[roots [$input getNet]]
            }
        }
    }
    set ::roots_of($net) [lsort -unique $found]
    return $::roots_of($net)
}

proc domain {inst} {
    set found [roots [[$inst findITerm CLK] getNet]]
    set clocks [lmap port $::scan_clock_ports {expr {$port in $found ? $port : [continue]}}]
    if {[llength $clocks] == 0 && $::scan_test_clock in $found} {
        return $::scan_test_clock
    }
    return [join $clocks +]
}

# Scan inputs and scan outputs reached from a net through buffers
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match $::scan_out_port* [$bterm getName]]} {
            lappend loads port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend loads flop $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $loads
}

# Spare flops stay out of the chains until an ECO takes one
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match ${spare_prefix}* [$inst getName]]} {
        incr scan_flops
    }
}

set chains 0
set chained 0
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> port index] || $port ne $scan_in_port} {
        continue
    }
    incr chains
    set length  0
    set domains {}
    set end     ""
    set net     [$bterm getNet]
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 2} {
            set end "branches or stops after $length flops"
            break
        }
        lassign $loads kind target
        if {$kind eq "port"} {
            set end [string map {\\ ""} $target]
            break
        }
        incr length
        lappend domains [domain $target]
        if {$length > $scan_flops} {
            set end "loops"
            break
        }
        set net [[$target findITerm QN] getNet]
    }
    incr chained $length
    set domains [lsort -unique $domains]
    result [expr {$end eq "$scan_out_port\[$index\]" && $length <= $target_chain_limit && [llength $domains] == 1 && ![string match *+* $domains]}] \
        "chain $name" "$length flops, domain [join $domains {, }], ends at $end"
}
result [expr {$chains == $target_chain_count}] "chain count" "$chains chains"
result [expr {$chained == $scan_flops}] "scan flops chained" "$chained of $scan_flops"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
