# ==============================================================================
# enable_chain.tcl    Final database with delay cells after the scan_en buffer
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

# Twelve delay cells in series between the scan_en port buffer and its loads
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffer   [[lindex [$port_net getITerms] 0] getInst]
set net      ""
foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
    }
}
if {$net eq "" || $net eq "NULL"} {
    puts "enable_chain: no net behind the scan_en port buffer"
    exit 1
}
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$buffer getLocation] x y
for {set i 0} {$i < 12} {incr i} {
    set cell [odb::dbInst_create $block $master enable_delay_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block enable_delay_net_$i]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $next
        }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
}
puts "enable_chain: 12 HB4xp67 cells after [$buffer getName]"

write_db $::env(NEGATIVE_OUTPUT)
