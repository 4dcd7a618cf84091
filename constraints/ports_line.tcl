# ==============================================================================
# ports_line.tcl    Descriptor and response streams on clk_line
# ==============================================================================

source /opt/signoff/sdc.tcl
set line_clock [at_mean_arrival clk_line]

# ------------------------------------------------------------------------------
# Descriptor stream from the front end
# ------------------------------------------------------------------------------

set_input_delay  {*}$line_clock -max 560 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$line_clock -min 0   [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$line_clock -max 580 [get_ports desc_ready]
set_output_delay {*}$line_clock -min 0   [get_ports desc_ready]

# ------------------------------------------------------------------------------
# Response stream to the writer
# ------------------------------------------------------------------------------

# resp_ready comes from the same neighbour as the descriptors
set_input_delay  {*}$line_clock -max 560 [get_ports resp_ready]
set_input_delay  {*}$line_clock -min 0   [get_ports resp_ready]
set_output_delay {*}$line_clock -max 640 [get_ports {resp_valid resp_data[*]}]
set_output_delay {*}$line_clock -min 0   [get_ports {resp_valid resp_data[*]}]
