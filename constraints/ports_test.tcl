# ==============================================================================
# ports_test.tcl    Scan and test control ports on tclk
# ==============================================================================

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tclk]

set test_inputs [get_ports {test_mode scan_en scan_in[*] test_occ_core test_occ_line test_occ_double}]
set_input_delay  {*}$test_clock -max 4000 $test_inputs
set_input_delay  {*}$test_clock -min 0    $test_inputs

set_output_delay {*}$test_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0    [get_ports {scan_out[*]}]
