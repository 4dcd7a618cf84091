# ==============================================================================
# clock_delay.tcl    Routed database with one late clock leaf
# ==============================================================================

source flow/lib/common.tcl

set register      $::env(NEGATIVE_REGISTER)
set buffer_cell   BUFx2_ASAP7_75t_R
set buffer_count  8

load_stage $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Buffer chain ahead of one register clock pin
# ------------------------------------------------------------------------------

set inst [$block findInst $register]
if {$inst eq "NULL"} {
    puts "clock_delay: no register $register"
    exit 1
}
set clock_pin "$register/CLK"
set location  [[$inst findITerm CLK] getAvgXY]

# The flow may leave the tree nets marked do-not-touch, which blocks the
# insertion
[[$inst findITerm CLK] getNet] setDoNotTouch 0

# Each buffer goes between the pin and its current driver, so the chain
# grows towards the register
for {set index 0} {$index < $buffer_count} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $clock_pin] \
        -location [lmap value [lrange $location 1 2] {ord::dbu_to_microns $value}] \
        -buffer_name negative_clock_delay_$index
}
puts "clock_delay: $buffer_count x $buffer_cell ahead of $clock_pin, net [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]"

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
# The new nets have no wires and are extracted as pin loads only.
write_db $::env(NEGATIVE_OUTPUT)
if {$::env(NEGATIVE_SPEF) eq ""} {
    exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(NEGATIVE_SPEF)
if {![file exists $::env(NEGATIVE_SPEF)]} {
    puts "clock_delay: extraction wrote no parasitics, the database may not be routed"
    exit 1
}
