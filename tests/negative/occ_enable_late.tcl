# ==============================================================================
# occ_enable_late.tcl    Final database with delay cells before the OCC gate
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

# Sixteen delay cells in series between u_occ_core.u_fast_enable/QN and the
# enable pin of the output gate, placed at the enable flop
set block  [ord::get_db_block]
set flop   [$block findInst u_occ_core.u_fast_enable]
set gate   [$block findInst u_occ_core.u_clock_out]
if {$flop eq "NULL" || $gate eq "NULL"} {
    puts "occ_enable_late: u_occ_core.u_fast_enable or u_occ_core.u_clock_out not found"
    exit 1
}
set enable [$gate findITerm A2]
set net    [[$flop findITerm QN] getNet]
if {$net eq "NULL" || [$enable getNet] ne $net} {
    puts "occ_enable_late: u_occ_core.u_clock_out/A2 is not on the net of u_fast_enable/QN"
    exit 1
}

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set i 0} {$i < 16} {incr i} {
    set cell [odb::dbInst_create $block $master occ_enable_delay_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block occ_enable_delay_net_$i]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
}
$enable disconnect
$enable connect $net
puts "occ_enable_late: 16 HB4xp67 cells between u_occ_core.u_fast_enable/QN and u_clock_out/A2"

write_db $::env(NEGATIVE_OUTPUT)
