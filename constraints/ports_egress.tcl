# ==============================================================================
# ports_egress.tcl    AXI4-Stream egress to the storage DMA on clk_core
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set_input_delay  {*}$core_clock -max 450 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]

set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*]}]
set_output_delay {*}$core_clock -max 450 $egress_outputs
set_output_delay {*}$core_clock -min 0   $egress_outputs
