# ==============================================================================
# wire_raise.tcl    Final database with one signal net rerouted on M8
# ==============================================================================

read_db $::env(NEGATIVE_INPUT)

# scan_en loses its wire for a single M8 segment of 20 um from its first load
set block [ord::get_db_block]
set net   [$block findNet scan_en]
if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] == 0} {
    puts "wire_raise: scan_en has no routed wire"
    exit 1
}
lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
odb::dbWire_destroy [$net getWire]

set layer   [[ord::get_db_tech] findLayer M8]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20.0]}] $y
$encoder end
puts "scan_en routed on M8 from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

write_db $::env(NEGATIVE_OUTPUT)
