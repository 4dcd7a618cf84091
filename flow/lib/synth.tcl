# ==============================================================================
# synth.tcl    Yosys synthesis to a flat ASAP7 netlist
# ==============================================================================

yosys -import

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Kit cells that the RTL instantiates, and the macros, stay black boxes
foreach lib [concat $cell_liberty $flop_liberty $macro_liberty] {
    read_liberty -lib $lib
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

set parameter_args {}
dict for {name value} $top_parameters {
    lappend parameter_args -G $name=$value
}
read_slang --threads $thread_count -D SYNTHESIS --top $design_name {*}$parameter_args {*}$rtl_files
hierarchy -check -top $design_name

# Assertions and prints serve simulation only
chformal -remove
delete t:\$print

# ------------------------------------------------------------------------------
# Coarse synthesis
# ------------------------------------------------------------------------------

# Memories become one register per word before synthesis can widen them,
# so that every register keeps its RTL name
yosys proc
memory -nowiden
synth -top $design_name -flatten -run :fine
opt -purge

synth -top $design_name -run fine:check -noabc
opt_clean -purge

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Registers on the raw clock ports build the test clocks inside the OCCs, so
# their enables stay in logic and no gate sits ahead of an OCC.
set raw_clock_flops {}
foreach port $raw_clock_ports {
    lappend raw_clock_flops w:$port
}
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x {*}$raw_clock_flops %co:+\[C\] t:\$_DFFE_* %i

# One gate per enable that loads enough registers. SE is tied low here and is
# joined to scan_en when the chains are stitched.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Remaining resets and enables go into logic before the registers are named,
# so that mapping keeps the names. Registers take the name of the net they
# drive, which keeps them readable in reports and pairs them with the RTL.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x -cell {$_DFFSR_PNN_} x
splitnets -driver
yosys rename -wire -suffix _reg t:\$_DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $flop_liberty 0] {*}$dont_use_args
opt -purge

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

setundef -zero

# ABC buffers and sizes against the driver and load of a typical internal net
set constraint_file $report_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell [lindex $abc_driver_cell 0]"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib $cell_liberty {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraint_file -script $abc_script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

splitnets
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
opt_clean -purge

check -assert -mapped

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach lib $flop_liberty {
    lappend liberty_args -liberty $lib
}
set cell_report [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for module [^:]*: ([0-9.]+)} $cell_report -> cell_area

foreach lib $macro_liberty {
    lappend liberty_args -liberty $lib
}
set stat_report [tee -s result.string stat {*}$liberty_args]
set file [open $report_dir/synth_stat.txt w]
puts $file $stat_report
close $file

proc count_cells {pattern} {
    return [lindex [tee -q -s result.string select -count t:$pattern] 0]
}
set macros   [count_cells fake*]
set cells    [expr {[count_cells *] - $macros}]
set flops    [count_cells DFF*]
set gates    [count_cells ICG*]
set buffers  [expr {[count_cells BUF*] + [count_cells INV*]}]
set ties     [count_cells TIE*]
regexp {Chip area for module [^:]*: ([0-9.]+)} $stat_report -> total_area

set file [open $report_dir/synth_summary.txt w]
puts $file [format "%-24s %10d" "cells"                  $cells]
puts $file [format "%-24s %10d" "  flops"                $flops]
puts $file [format "%-24s %10d" "  clock gates"          $gates]
puts $file [format "%-24s %10d" "  buffers, inverters"   $buffers]
puts $file [format "%-24s %10d" "  tie cells"            $ties]
puts $file [format "%-24s %10d" "  other logic"          [expr {$cells - $flops - $gates - $buffers - $ties}]]
puts $file [format "%-24s %10d" "macros"                 $macros]
puts $file [format "%-24s %10.1f um2" "cell area"        $cell_area]
puts $file [format "%-24s %10.1f um2" "area with macros" $total_area]
close $file

write_verilog -noattr -noexpr -nohex -nodec $netlist_file
