# ==============================================================================
# slvt_share.tcl    SLVT share of the placed cells
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : "$build_dir/final/$design_name.odb"}]
set limit    32.0

if {![file exists $database]} {
    puts "FAIL  SLVT share: $database is missing"
    exit 1
}
read_db $database

# Every standard cell counts except taps, fillers and decaps, which carry no
# logic. Their own threshold voltage follows the tap cell.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL  SLVT share: $database holds no standard cells"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set line  [format "SLVT share %5.1f %% (%d of %d cells), limit %.0f %%" $share $slvt $cells $limit]
if {$share > $limit} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
