# ==============================================================================
# layout_image.tcl    Placed DEF and its picture through KLayout
# ==============================================================================

source flow/lib/common.tcl
load_stage $::env(FLOW_INPUT)

set def_file [file rootname $::env(FLOW_OUTPUT)].def
write_def $def_file

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/lib/layout_image.py $def_file $::env(FLOW_OUTPUT) $tech_lef {*}$cell_lefs {*}$macro_lefs]
