#!/usr/bin/env bash
# ==============================================================================
# view_readback.sh    Read each hand-off view back, outside the flow
# ==============================================================================
#
# Reads the committed views the way a chip team would, in plain sessions that
# source nothing of the flow, and compares what they hold with the final
# database:
#
#   Liberty  sta read_liberty: no warning, one cell joliet_cix, the ports and
#            signal bits of the database; yosys read_liberty -lib: no warning,
#            the same port names
#   LEF      openroad read_lef after the kit's technology LEF: one macro of the
#            die's size, the database's signal pins and two supply pins
#   SDC      sta on the final netlist with the kit's SS Liberty and the final
#            SPEF: read without warning or error; worst setup and hold at SS,
#            compared with the sign-off command's reports for func and capture
#            (within 0.5 ps). The shift view counts its budgets from the
#            reference pin that the view's session resolved, so its figures
#            are printed beside the sign-off's and not compared.
#
# Usage: scripts/view_readback.sh [OUT_DIR]
# Inputs: READBACK_VIEWS (views), READBACK_FINAL (build/joliet_cix/final/joliet_cix,
# without extension), READBACK_SIGNOFF (build/signoff/joliet_cix).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/checks/view_readback}
views=${READBACK_VIEWS:-views}
final=${READBACK_FINAL:-build/joliet_cix/final/joliet_cix}
signoff_dir=${READBACK_SIGNOFF:-build/signoff/joliet_cix}
design=joliet_cix
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
tolerance_ps=0.5

mkdir -p "$out"
failures=0
checks=0

fail() {
    echo "READBACK FAIL $*"
    failures=$((failures + 1))
}

pass() {
    echo "READBACK PASS $*"
}

count() {
    checks=$((checks + 1))
}

# Warning and error lines of a tool log, but for the kit's own Liberty files,
# which the SDC sessions read and which warn on their own
tool_warnings() {
    grep -E -i '^(\[?warning|\[?error|error:|warning:)' "$1" | grep -v -E 'asap7sc7p5t_|fakeram_|fakeregfile_' || true
}

for file in "$final.odb" "$final.v" "$final.spef" "$platform/lef/asap7_tech_1x_201209.lef"; do
    [ -s "$file" ] || { echo "READBACK FAIL $file is missing"; echo "READBACK FAIL: could not run"; exit 1; }
done

# ------------------------------------------------------------------------------
# Reference figures from the final database
# ------------------------------------------------------------------------------

cat > "$out/database.tcl" <<EOF
read_db $final.odb
set block [ord::get_db_block]
set die [\$block getDieArea]
set signal 0
set supply 0
set names {}
foreach bterm [\$block getBTerms] {
    if {[\$bterm getSigType] in {POWER GROUND}} {
        incr supply
        continue
    }
    incr signal
    lappend names [regsub {\[[0-9]+\]\$} [\$bterm getName] {}]
}
puts "DIE [expr {[\$die dx] / 1000.0}] [expr {[\$die dy] / 1000.0}]"
puts "SIGNAL \$signal"
puts "SUPPLY \$supply"
puts "PORTS [lsort -unique \$names]"
EOF
openroad -no_init -no_splash -exit "$out/database.tcl" > "$out/database.log" 2>&1
die=$(awk '/^DIE /{print $2, $3}' "$out/database.log")
signal_bits=$(awk '/^SIGNAL /{print $2}' "$out/database.log")
supply_pins=$(awk '/^SUPPLY /{print $2}' "$out/database.log")
ports=$(sed -n 's/^PORTS //p' "$out/database.log")
if [ -z "$die" ] || [ -z "$signal_bits" ] || [ -z "$ports" ]; then
    echo "READBACK FAIL the final database was not read, see $out/database.log"
    echo "READBACK FAIL: could not run"
    exit 1
fi
echo "database: die $die um, $signal_bits signal bits, $supply_pins supply pins, $(echo $ports | wc -w) ports"

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

for corner in slow typical fast; do
    lib=$views/${design}_$corner.lib
    count
    if [ ! -s "$lib" ]; then
        fail "$lib is missing"
        continue
    fi
    cat > "$out/lib_$corner.tcl" <<EOF
read_liberty $lib
set cells [get_lib_cells */*]
puts "CELLS [llength \$cells] [get_name [lindex \$cells 0]]"
set names {}
set buses {}
set bits 0
foreach pin [get_lib_pins */$design/*] {
    set name [get_name \$pin]
    if {[regexp {^(.*)\[[0-9]+\]\$} \$name -> base]} {
        incr bits
        lappend buses \$base
        lappend names \$base
    } else {
        lappend names \$name
    }
}
set scalars [expr {[llength [lsort -unique \$names]] - [llength [lsort -unique \$buses]]}]
puts "BITS [expr {\$bits + \$scalars}]"
puts "PORTS [lsort -unique \$names]"
EOF
    sta -no_init -no_splash -exit "$out/lib_$corner.tcl" > "$out/lib_$corner.log" 2>&1
    warnings=$(tool_warnings "$out/lib_$corner.log")
    cells=$(sed -n 's/^CELLS //p' "$out/lib_$corner.log")
    bits=$(sed -n 's/^BITS //p' "$out/lib_$corner.log")
    lib_ports=$(sed -n 's/^PORTS //p' "$out/lib_$corner.log")
    if [ -n "$warnings" ]; then
        fail "sta $lib: $(echo "$warnings" | head -n 1)"
    elif [ "$cells" != "1 $design" ]; then
        fail "sta $lib: cells '$cells', expected one cell $design"
    elif [ "$bits" != "$signal_bits" ]; then
        fail "sta $lib: $bits signal bits, the database has $signal_bits"
    elif [ "$lib_ports" != "$ports" ]; then
        fail "sta $lib: ports differ from the database's"
    else
        pass "sta $lib: one cell, $bits signal bits in $(echo $lib_ports | wc -w) ports"
    fi

    count
    yosys -q -l "$out/yosys_$corner.log" -p "read_liberty -lib $lib; write_json $out/yosys_$corner.json" > /dev/null 2>&1
    status=$?
    warnings=$(tool_warnings "$out/yosys_$corner.log")
    yosys_ports=$(python3 -c "
import json, sys
modules = json.load(open('$out/yosys_$corner.json'))['modules']
print(' '.join(sorted(modules['$design']['ports'])) if '$design' in modules else '')
" 2>/dev/null)
    yosys_ports=$(echo $yosys_ports | tr ' ' '\n' | LC_ALL=C sort | tr '\n' ' ' | sed 's/ $//')
    sorted_ports=$(echo $ports | tr ' ' '\n' | LC_ALL=C sort | tr '\n' ' ' | sed 's/ $//')
    if [ $status -ne 0 ]; then
        fail "yosys $lib: exit $status"
    elif [ -n "$warnings" ]; then
        fail "yosys $lib: $(echo "$warnings" | head -n 1)"
    elif [ "$yosys_ports" != "$sorted_ports" ]; then
        fail "yosys $lib: ports differ from the database's"
    else
        pass "yosys $lib: module $design with the database's $(echo $yosys_ports | wc -w) ports"
    fi
done

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

lef=$views/$design.lef
count
if [ ! -s "$lef" ]; then
    fail "$lef is missing"
else
    cat > "$out/lef.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        lappend masters \$master
    }
}
puts "MASTERS [llength \$masters]"
set master [lindex \$masters 0]
set signal 0
set supply 0
foreach mterm [\$master getMTerms] {
    if {[\$mterm getSigType] in {POWER GROUND}} {
        incr supply
    } else {
        incr signal
    }
}
puts "MACRO [\$master getName] [expr {[\$master getWidth] / 1000.0}] [expr {[\$master getHeight] / 1000.0}]"
puts "PINS \$signal \$supply"
EOF
    openroad -no_init -no_splash -exit "$out/lef.tcl" > "$out/lef.log" 2>&1
    warnings=$(tool_warnings "$out/lef.log")
    masters=$(sed -n 's/^MASTERS //p' "$out/lef.log")
    macro=$(sed -n 's/^MACRO //p' "$out/lef.log")
    pins=$(sed -n 's/^PINS //p' "$out/lef.log")
    if [ -n "$warnings" ]; then
        fail "openroad $lef: $(echo "$warnings" | head -n 1)"
    elif [ "$masters" != 1 ]; then
        fail "openroad $lef: '$masters' macros, expected one"
    elif [ "$macro" != "$design $die" ]; then
        fail "openroad $lef: macro '$macro', expected $design of $die um"
    elif [ "$pins" != "$signal_bits $supply_pins" ]; then
        fail "openroad $lef: signal and supply pins '$pins', expected $signal_bits $supply_pins"
    else
        pass "openroad $lef: one macro of $die um, $signal_bits signal and $supply_pins supply pins"
    fi
fi

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

libs=""
for vt in R L SL; do
    for family in AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                  OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
                  SEQ_%VT_SS_nldm_220123.lib; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_${family//%VT/${vt}VT}"
    done
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib"

# Worst slack of a sign-off report, in ps
signoff_slack() {
    local report=$signoff_dir/timing/$1/SS/$2.rpt
    [ -s "$report" ] || return 1
    awk '/slack \(/{ if (min == "" || $1 < min) min = $1 } END { if (min == "") exit 1; printf "%.1f", min * 1000 }' "$report"
}

for mode in func capture shift; do
    sdc=$views/${design}_$mode.sdc
    count
    if [ ! -s "$sdc" ]; then
        fail "$sdc is missing"
        continue
    fi
    cat > "$out/sdc_$mode.tcl" <<EOF
foreach lib {$libs} {
    read_liberty \$lib
}
read_verilog $final.v
link_design $design
read_spef $final.spef
puts "READ SDC"
read_sdc $sdc
puts "READ DONE"
check_setup -verbose > $out/sdc_${mode}_check_setup.txt
puts "SETUP [format %.1f [sta::worst_slack -max]]"
puts "HOLD [format %.1f [sta::worst_slack -min]]"
EOF
    sta -no_init -no_splash -exit "$out/sdc_$mode.tcl" > "$out/sdc_$mode.log" 2>&1
    warnings=$(sed -n '/^READ SDC/,/^READ DONE/p' "$out/sdc_$mode.log" | grep -E -i 'warning|error' || true)
    done_line=$(grep -c '^READ DONE' "$out/sdc_$mode.log")
    setup=$(sed -n 's/^SETUP //p' "$out/sdc_$mode.log")
    hold=$(sed -n 's/^HOLD //p' "$out/sdc_$mode.log")
    signoff_setup=$(signoff_slack $mode setup)
    signoff_hold=$(signoff_slack $mode hold)
    if [ "$done_line" != 1 ] || [ -n "$warnings" ]; then
        fail "sta $sdc: $(echo "$warnings" | head -n 1)${warnings:-not read, see $out/sdc_$mode.log}"
    elif [ -z "$setup" ] || [ -z "$hold" ]; then
        fail "sta $sdc: no slack, see $out/sdc_$mode.log"
    elif [ -z "$signoff_setup" ] || [ -z "$signoff_hold" ]; then
        fail "sta $sdc: no sign-off report of $mode at SS under $signoff_dir/timing"
    elif [ $mode = shift ]; then
        pass "sta $sdc: read; setup $setup ps, hold $hold ps at SS (sign-off $signoff_setup and $signoff_hold ps, not compared)"
    elif awk -v a="$setup" -v b="$signoff_setup" -v c="$hold" -v d="$signoff_hold" -v t=$tolerance_ps \
             'BEGIN { exit !((a - b) <= t && (b - a) <= t && (c - d) <= t && (d - c) <= t) }'; then
        pass "sta $sdc: read; setup $setup ps, hold $hold ps at SS, as sign-off ($signoff_setup, $signoff_hold)"
    else
        fail "sta $sdc: setup $setup ps, hold $hold ps at SS, sign-off $signoff_setup and $signoff_hold ps"
    fi
done

if [ $failures -gt 0 ]; then
    echo "READBACK FAIL: $failures of $checks checks"
    exit 1
fi
echo "READBACK PASS: $checks of $checks checks"
