# ==============================================================================
# spare_touch.tcl    Final database with two spare cells touched
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]

proc find_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "spare_touch: no cell $name"
        exit 1
    }
    return $inst
}

# One NAND2 takes a stronger size, and one inverter is removed
set nand [find_spare spare_05_nand2_1]
set master [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
$nand setDoNotTouch 0
$nand swapMaster $master
puts "spare_touch: [$nand getName] now [[$nand getMaster] getName]"

set inverter [find_spare spare_07_inv_1]
set tie_net  [$block findNet spare_07_tie]
$inverter setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $inverter
$tie_net setDoNotTouch 1
puts "spare_touch: spare_07_inv_1 removed"

write_db $::env(NEGATIVE_OUTPUT)
