# ==============================================================================
# wire_drop.tcl    Final database with the routed wire of one clock net taken off
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

# The first trunk buffer of the clk_core macro branch loses its output wire
set block [ord::get_db_block]
set dropped ""
foreach inst [$block getInsts] {
    if {![regexp {^clock_trunk_[0-9]+_[0-9]+_clk_core_macro$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            set net [$iterm getNet]
            odb::dbWire_destroy [$net getWire]
            set dropped [$net getName]
            break
        }
    }
    if {$dropped ne ""} {
        break
    }
}
if {$dropped eq ""} {
    puts "wire_drop: no routed net of a clk_core macro trunk buffer"
    exit 1
}
puts "Wire taken off $dropped"
write_db $::env(NEGATIVE_OUTPUT)
