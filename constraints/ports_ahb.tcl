# ==============================================================================
# ports_ahb.tcl    AHB-Lite slave ports on the AHB domain clock
# ==============================================================================

# The mode sets ahb_clock_name: hclk in func, tclk in capture and shift, where
# the clock mux hands the domain to tclk.
source /opt/signoff/sdc.tcl
set ahb_clock [at_mean_arrival $ahb_clock_name]

# hresetn is released synchronously by the fabric, so it is an AHB input
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay  {*}$ahb_clock -max 2000 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0    $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_clock -max 2000 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0    $ahb_outputs
