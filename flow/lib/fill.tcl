# ==============================================================================
# fill.tcl    Decap and filler cells ahead of detailed routing
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/post_place.tcl
load_stage $::env(FLOW_INPUT)

# Decaps placed after routing could break spacing to the wires, so every gap
# is filled now. The taps stay where they are.
set fill_cells [fill_masters]
puts "Fill cells: $fill_cells"

filler_placement $fill_cells
check_placement -verbose

save_stage $::env(FLOW_OUTPUT)
