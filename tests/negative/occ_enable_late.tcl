# ==============================================================================
# occ_enable_late.tcl    Final database with delay cells before OCC enables
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Delay cells in series between a driver pin and one input of an OCC output
# gate, placed at the driver
proc delay_enable {occ driver output input count} {
    set block  $::block
    set source [$block findInst $occ.$driver]
    set gate   [$block findInst $occ.u_clock_out]
    if {$source eq "NULL" || $gate eq "NULL"} {
        puts "occ_enable_late: $occ.$driver or $occ.u_clock_out not found"
        exit 1
    }
    set enable [$gate findITerm $input]
    set net    [[$source findITerm $output] getNet]
    if {$net eq "NULL" || [$enable getNet] ne $net} {
        puts "occ_enable_late: $occ.u_clock_out/$input is not on the net of $driver/$output"
        exit 1
    }

    set prefix [string map {u_occ_ {}} $occ]_[string tolower $input]
    lassign [$source getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set cell [odb::dbInst_create $block $::master occ_delay_${prefix}_$i]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block occ_delay_${prefix}_net_$i]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $next
        set net $next
    }
    $enable disconnect
    $enable connect $net
    puts "occ_enable_late: $count HB4xp67 cells between $occ.$driver/$output and u_clock_out/$input"
}

# The fast enable of the core OCC, which func and capture share
delay_enable u_occ_core u_fast_enable QN A2 16

# The tclk enable of the line OCC, which shift and capture share
delay_enable u_occ_line u_tclk_enable Y B2 16

write_db $::env(NEGATIVE_OUTPUT)
