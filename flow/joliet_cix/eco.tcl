# ==============================================================================
# eco.tcl    Joliet-CIX ECO edits on the routed block
# ==============================================================================

# Sourced by flow/lib/eco.tcl between the snapshot and legalization, with
# the extracted parasitics of the routed nets. The standing round repairs
# slew, setup and hold at both corners. A functional patch adds its cells
# and connections here ahead of the repair.

# The clock nets are held through both repairs, as in placement. In R018
# the setup repair split the load of a clock gate's output net
# (clock_gate_clone_91_clk_core) with a BUFx2 of the data library named
# 'split', which put six registers 21.7 ps later at FF than the tree built
# them and left the hold of one of them at +2.9 ps.
hold_clock_nets

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

# Pin swaps are left out: in R022 the setup repair tried to swap the inputs
# of the core OCC's output gate, whose clock input net is held
# (ODB-0372 on u_occ_core.u_clock_out/A1).
# The routed result of this round has read 3 to 5 ps below its own estimate
# (R021 +6.7 to +3.6 ps, R022 +0.3 to -4.9 ps), so setup is repaired to a
# margin of 10 ps here.
set eco_setup_margin 10.0
repair_timing -setup -hold \
    -setup_margin $eco_setup_margin \
    -hold_margin $hold_margin \
    -max_utilization $max_utilization \
    -skip_pin_swap

release_clock_nets

# repair_design judges a net's slew at its driver, while on a long net of
# many loads the far pins see the wire's own slew. At R008's extraction two
# SE pins of a scan_en net of 31 pins read 322.5 ps at SS against the limit
# of 320 ps (the kit's default_max_transition), and the round above left
# them. Every data load pin within 5% of that limit gets a buffer of its own,
# shared by the pins of one net. The buffer stands halfway between the net's
# driver and the centroid of those pins, so that it splits the slow wire: in
# R017 a buffer at the centroid of the one slow pin (wire10537/A, a repeater
# at the far end of a long net, 328.6 ps) saw the same wire and read 329.3 ps
# at its own input. Without -buffer_name, insert_buffer -load_pins crashed
# (signal 11 in makeNewName).
set far_slew_limit 304
set far_slew_buffer BUFx4f_ASAP7_75t_R
set_max_transition $far_slew_limit [current_design]
report_check_types -max_slew -violators -no_line_splits > ${stage}_far_slew.rpt
set_max_transition 320 [current_design]

set handle [open ${stage}_far_slew.rpt r]
set far_pins {}
set far_nets {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} {
            continue
        }
        dict set far_nets [get_full_name $net] $net
        dict set far_pins [get_full_name $net] [get_full_name $pin] $pin
    }
}
close $handle
set far_buffers 0
dict for {net_name pins} $far_pins {
    set x 0.0
    set y 0.0
    dict for {pin_name pin} $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [dict size $pins]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    # The driver: an output pin of a cell, or the block's input port
    set db_net [sta::sta_to_db_net [dict get $far_nets $net_name]]
    set drivers {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            lappend drivers [list $dx $dy]
        }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 95 "Far-load net $net_name has [llength $drivers] drivers, not one."
    }
    lassign [lindex $drivers 0] dx dy
    set bx [expr {($x + $dx) / 2.0 / $dbu}]
    set by [expr {($y + $dy) / 2.0 / $dbu}]
    puts [format "Far-load buffer %d on %s: %d pins, driver (%.2f, %.2f), pins (%.2f, %.2f), buffer (%.2f, %.2f) um" \
              $far_buffers $net_name $count [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $bx $by]
    insert_buffer -buffer_cell $far_slew_buffer -net [dict get $far_nets $net_name] \
        -load_pins [dict values $pins] \
        -location [list $bx $by] \
        -buffer_name far_slew_$far_buffers -net_name far_slew_net_$far_buffers
    incr far_buffers
}
puts "Far-load slew buffers: $far_buffers on [dict size $far_pins] nets"
