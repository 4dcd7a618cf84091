# ==============================================================================
# macro_move.tcl    Placed database with two bank macros exchanged
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

proc find_macro {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [string match *$unit.* [$inst getName]]} {
            return $inst
        }
    }
    puts "macro_move: no macro of $unit"
    exit 1
}

# Bank 1 (east in its pair) and bank 2 (west in the next pair) exchange
# places. Each keeps its own orientation, so both pairs lose their facing pins.
set first  [find_macro u_bank1]
set second [find_macro u_bank2]
set first_box  [$first getBBox]
set second_box [$second getBBox]
set first_x  [$first_box xMin]
set first_y  [$first_box yMin]
set second_x [$second_box xMin]
set second_y [$second_box yMin]

# Macros are FIRM after placement, which locks their origin
foreach inst [list $first $second] {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
}
$first  setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach inst [list $first $second] {
    $inst setPlacementStatus $status($inst)
}

foreach inst [list $first $second] {
    set box [$inst getBBox]
    puts [format "macro_move: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
write_db $::env(NEGATIVE_OUTPUT)
