#!/usr/bin/env bash
# =============================================================================
# run_negatives.sh    Own checks run once on deliberately bad inputs
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/negative
out=${NEGATIVE_DIR:-$root/build/negatives}
placed_db=${NEGATIVE_PLACED_DB:-$root/build/joliet_cix/3_place/3_5_repair_timing.odb}
floorplan_db=${NEGATIVE_FLOORPLAN_DB:-$root/build/joliet_cix/2_floorplan/2_2_scan_replace.odb}
chains=${NEGATIVE_CHAINS:-$root/build/joliet_cix/3_place/scan_chains.rpt}
netlist=${NEGATIVE_NETLIST:-$root/build/joliet_cix/1_synth/joliet_cix.v}
final_db=${NEGATIVE_FINAL_DB:-$root/build/joliet_cix/final/joliet_cix.odb}
final_spef=${NEGATIVE_FINAL_SPEF:-}
final_log=${NEGATIVE_FINAL_LOG:-${final_db%.odb}.log}
spare_list=${NEGATIVE_SPARE_LIST:-$root/build/joliet_cix/3_place/spare_cells.txt}
cases=${NEGATIVE_CASES:-"occ slvt floorplan route_layers scan reset_x clock c_loop ir port_slack readback clock_routes scan_enable occ_gating spare_cells"}

# The checks source the flow settings by relative path
cd "$root"
mkdir -p "$out"

openroad_run() {
    openroad -no_init -no_splash -exit -threads 2 "$@"
}

require() {
    local file
    for file in "$@"; do
        [ -s "$file" ] || { echo "$file is missing"; return 1; }
    done
}

# =============================================================================
# Cases
# =============================================================================

# Each case has a prepare step that writes the bad input into its folder, a
# check step that runs the own check on it, and the lines that the check must
# print: its verdict and the lines naming the faults that were put in, one
# pattern a line.

# -----------------------------------------------------------------------------
# OCC simulation
# -----------------------------------------------------------------------------

# u_fast_enable loses test_mode_sync, so the fast clock stops in func
prepare_occ() {
    require rtl/cix_occ.v || return 1
    sed '/wire fast_stop *=/s/test_mode_sync & //' rtl/cix_occ.v > "$1/cix_occ.v"
    if cmp -s rtl/cix_occ.v "$1/cix_occ.v"; then
        echo "the fast_stop assignment was not found in rtl/cix_occ.v"
        return 1
    fi
    diff rtl/cix_occ.v "$1/cix_occ.v"
    return 0
}

check_occ() {
    OCC_SOURCE="$1/cix_occ.v" tests/cases/occ/run_occ.sh "$1/run"
}

verdict_occ='^OCC FAIL: '
cause_occ='u_fast_enable/QN is not 1 in func'

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

prepare_slvt() {
    require "$placed_db" || return 1
    NEGATIVE_INPUT=$placed_db NEGATIVE_OUTPUT=$1/slvt.odb openroad_run "$here/slvt_swap.tcl"
}

check_slvt() {
    SLVT_DB=$1/slvt.odb openroad_run scripts/slvt_share.tcl
}

verdict_slvt='^FAIL  SLVT share +[0-9.]+ %'
cause_slvt=$verdict_slvt

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

prepare_floorplan() {
    require "$placed_db" "$floorplan_db" || return 1
    NEGATIVE_INPUT=$placed_db NEGATIVE_OUTPUT=$1/floorplan.odb openroad_run "$here/macro_move.tcl"
}

check_floorplan() {
    FLOORPLAN_DB=$floorplan_db PLACED_DB=$1/floorplan.odb openroad_run scripts/check_floorplan.tcl
}

verdict_floorplan='^check_floorplan: [0-9]+ failed'
cause_floorplan='^FAIL  macro order '

# -----------------------------------------------------------------------------
# Routing layers of the final database
# -----------------------------------------------------------------------------

prepare_route_layers() {
    require "$final_db" "$floorplan_db" || return 1
    NEGATIVE_INPUT=$final_db NEGATIVE_OUTPUT=$1/route_layers.odb openroad_run "$here/wire_raise.tcl"
}

check_route_layers() {
    FLOORPLAN_DB=$floorplan_db PLACED_DB=$1/route_layers.odb openroad_run scripts/check_floorplan.tcl
}

verdict_route_layers='^check_floorplan: [0-9]+ failed'
cause_route_layers='^FAIL  signal layers +none above M7: 1 found'

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------

scan_chain=3

prepare_scan() {
    require "$placed_db" "$chains" || return 1
    NEGATIVE_INPUT=$placed_db NEGATIVE_OUTPUT=$1/scan.odb NEGATIVE_CHAIN=$scan_chain \
        openroad_run "$here/chain_break.tcl"
}

check_scan() {
    SCAN_DB=$1/scan.odb SCAN_REPORT=$chains tests/cases/scan/run_scan.sh "$1/run"
}

verdict_scan='^SCAN FAIL: [0-9]+ of [0-9]+ chains failed'
cause_scan="^SCAN FAIL chain +$scan_chain "

# -----------------------------------------------------------------------------
# Four-state reset on the netlist
# -----------------------------------------------------------------------------

reset_port=desc_ready

prepare_reset_x() {
    require "$netlist" || return 1
    python3 "$here/reset_drop.py" --netlist "$netlist" --output "$1/joliet_cix.v" --port $reset_port
}

check_reset_x() {
    RESET_X_NETLIST=$1/joliet_cix.v tests/cases/reset_x/run_reset_x.sh netlist "$1/run"
}

verdict_reset_x='^RESET-X FAIL: '
cause_reset_x="^RESET-X FAIL $reset_port +unknown"

# -----------------------------------------------------------------------------
# Clock skew and insertion delay
# -----------------------------------------------------------------------------

# A clk_line sink. Only that domain's row counts, so a domain that already
# fails on the good database proves nothing here.
clock_register=desc_ready_reg
clock_domain=clk_line

# The bad database is extracted again, as the finish stage does. A SPEF given
# in NEGATIVE_FINAL_SPEF is read as it is instead. The new buffer nets then
# have no parasitics, and read_spef warns (STA-1651) that the register has
# left its leaf net.
prepare_clock() {
    require "$final_db" || return 1
    local spef=$1/clock.spef
    if [ -n "$final_spef" ]; then
        require "$final_spef" || return 1
        spef=
    fi
    FLOW_SETUP=flow/joliet_cix/setup.tcl FLOW_THREADS=2 NEGATIVE_INPUT=$final_db \
        NEGATIVE_OUTPUT=$1/clock.odb NEGATIVE_SPEF=$spef NEGATIVE_REGISTER=$clock_register \
        openroad_run "$here/clock_delay.tcl"
}

check_clock() {
    CLOCK_DB=$1/clock.odb CLOCK_SPEF=${final_spef:-$1/clock.spef} openroad_run scripts/clock_report.tcl
}

verdict_clock='^FAIL  clock report: '
cause_clock="^$clock_domain +SS .* FAIL\$
^FAIL  clock cells: [0-9]+ of [0-9]+ cells .*negative_clock_delay_"

# -----------------------------------------------------------------------------
# Bucket loop
# -----------------------------------------------------------------------------

# A late clock at one C stage register launches the loop late. The database
# keeps the brackets of a register name escaped.
loop_register='u_bucket_engine.c_tag\[15\]_reg'

prepare_c_loop() {
    require "$final_db" || return 1
    FLOW_SETUP=flow/joliet_cix/setup.tcl FLOW_THREADS=2 NEGATIVE_INPUT=$final_db \
        NEGATIVE_OUTPUT=$1/c_loop.odb NEGATIVE_SPEF=$1/c_loop.spef NEGATIVE_REGISTER=$loop_register \
        openroad_run "$here/clock_delay.tcl"
}

check_c_loop() {
    LOOP_DB=$1/c_loop.odb LOOP_SPEF=$1/c_loop.spef openroad_run scripts/c_loop_report.tcl
}

verdict_c_loop='^FAIL  C loop setup slack -'
cause_c_loop='^Startpoint: u_bucket_engine\.c_tag\[15\]_reg'

# -----------------------------------------------------------------------------
# Static drop
# -----------------------------------------------------------------------------

prepare_ir() {
    require scripts/ir_report.py "$final_log" || return 1
    python3 "$here/ir_raise.py" --log "$final_log" --output "$1/finish.log"
}

check_ir() {
    python3 scripts/ir_report.py --flow-log "$1/finish.log"
}

verdict_ir='^IR FAIL'
cause_ir='^FAIL  VDD: flow drop'

# -----------------------------------------------------------------------------
# Port slack report
# -----------------------------------------------------------------------------

# The final database copied without its parasitics, which the report must not
# replace with estimates
prepare_port_slack() {
    require "$final_db" || return 1
    cp "$final_db" "$1/joliet_cix.odb"
}

check_port_slack() {
    PORT_DB=$1/joliet_cix.odb openroad_run scripts/port_slack_report.tcl
}

verdict_port_slack='^FAIL  port slack report: '
cause_port_slack='^FAIL  port slack report: .*/joliet_cix\.spef is missing'

# -----------------------------------------------------------------------------
# View read-back
# -----------------------------------------------------------------------------

# The committed views with one output renamed in the slow timing model
readback_pin=m_axis_tlast

prepare_readback() {
    require views/joliet_cix_slow.lib "$final_db" || return 1
    mkdir -p "$1/views"
    cp views/* "$1/views/"
    sed -i "s/pin(\"$readback_pin\")/pin(\"${readback_pin}_lost\")/" "$1/views/joliet_cix_slow.lib"
    if cmp -s views/joliet_cix_slow.lib "$1/views/joliet_cix_slow.lib"; then
        echo "pin $readback_pin was not found in views/joliet_cix_slow.lib"
        return 1
    fi
    diff views/joliet_cix_slow.lib "$1/views/joliet_cix_slow.lib"
    return 0
}

check_readback() {
    READBACK_VIEWS=$1/views READBACK_FINAL=${final_db%.odb} scripts/view_readback.sh "$1/run"
}

verdict_readback='^READBACK FAIL: [0-9]+ of [0-9]+ checks'
cause_readback='^READBACK FAIL sta .*joliet_cix_slow\.lib: ports differ'

# -----------------------------------------------------------------------------
# Clock tree routes
# -----------------------------------------------------------------------------

# The report measures routed wires, so a tree net without one stops it
prepare_clock_routes() {
    require "$final_db" || return 1
    NEGATIVE_INPUT=$final_db NEGATIVE_OUTPUT=$1/routes.odb openroad_run "$here/wire_drop.tcl"
}

check_clock_routes() {
    CLOCK_DB=$1/routes.odb CLOCK_ROUTE_REPORT=$1/clock_routes.rpt \
        openroad -python -no_init -no_splash -exit scripts/clock_route_report.py
}

verdict_clock_routes='^FAIL  clock routes: '
cause_clock_routes='1 of [0-9]+ tree nets have no routed wire, the first clock_trunk_[0-9]+_[0-9]+_clk_core_macro_net'

# -----------------------------------------------------------------------------
# Scan enable delay
# -----------------------------------------------------------------------------

prepare_scan_enable() {
    require "$final_db" || return 1
    NEGATIVE_INPUT=$final_db NEGATIVE_OUTPUT=$1/enable.odb openroad_run "$here/enable_chain.tcl"
}

# The delay cells have no extracted parasitics, only their cell delays
check_scan_enable() {
    ENABLE_DB=$1/enable.odb ENABLE_SPEF=${final_db%.odb}.spef openroad_run scripts/scan_enable_report.tcl
}

verdict_scan_enable='^FAIL  scan enable: '
cause_scan_enable='^FAIL  scan enable: [0-9]+ SE pins, latest [0-9.]+ ps at '

# -----------------------------------------------------------------------------
# OCC enable at the output gate
# -----------------------------------------------------------------------------

prepare_occ_gating() {
    require "$final_db" || return 1
    NEGATIVE_INPUT=$final_db NEGATIVE_OUTPUT=$1/occ_enable_late.odb openroad_run "$here/occ_enable_late.tcl"
}

check_occ_gating() {
    OCC_DB=$1/occ_enable_late.odb OCC_SPEF=${final_db%.odb}.spef openroad_run scripts/occ_gating_report.tcl
}

# Delay cells on the core OCC fast enable and on the line OCC tclk enable
verdict_occ_gating='^occ_gating: [0-9]+ failed'
cause_occ_gating='^FAIL  func +u_occ_core +clk_core +SS .*setup slack -
^FAIL  capture +u_occ_core +clk_core +SS .*setup slack -
^FAIL  capture +u_occ_line +tclk +SS .*setup slack -
^FAIL  shift +u_occ_line +tclk +SS .*setup slack -'

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

prepare_spare_cells() {
    require "$final_db" "$spare_list" || return 1
    NEGATIVE_INPUT=$final_db NEGATIVE_OUTPUT=$1/spare_cells.odb openroad_run "$here/spare_touch.tcl"
}

check_spare_cells() {
    SPARE_DB=$1/spare_cells.odb SPARE_LIST=$spare_list openroad_run scripts/spare_cell_report.tcl
}

verdict_spare_cells='^spare_cells: [0-9]+ failed'
cause_spare_cells='^FAIL  cells present +[0-9]+ of [0-9]+ spare_07_inv_1'

# =============================================================================
# Runs
# =============================================================================

failures=0
timing=()

for name in $cases; do
    if ! declare -F "prepare_$name" > /dev/null; then
        echo "NEGATIVE FAIL $name: could not run, no such case"
        failures=$((failures + 1))
        continue
    fi
    folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    start=$(date +%s)

    verdict_pattern=verdict_$name
    cause_pattern=cause_$name
    if ! "prepare_$name" "$folder" > "$folder/prepare.log" 2>&1; then
        echo "NEGATIVE FAIL $name: could not run, $(tail -n 1 "$folder/prepare.log")"
        failures=$((failures + 1))
    else
        "check_$name" "$folder" > "$folder/check.log" 2>&1
        status=$?
        verdict=$(grep -E -m 1 "${!verdict_pattern}" "$folder/check.log" | tr -s ' ')
        causes=()
        missing=0
        while IFS= read -r pattern; do
            cause=$(grep -E -m 1 "$pattern" "$folder/check.log" | tr -s ' ')
            [ -n "$cause" ] || missing=1
            causes+=("$cause")
        done <<< "${!cause_pattern}"
        if [ $status -eq 0 ]; then
            echo "NEGATIVE FAIL $name: check passed on a bad input"
            failures=$((failures + 1))
        elif [ -z "$verdict" ] || [ $missing -ne 0 ]; then
            echo "NEGATIVE FAIL $name: could not run, the check stopped without its expected FAIL lines, see $folder/check.log"
            failures=$((failures + 1))
        elif [ ${#causes[@]} -gt 1 ]; then
            echo "NEGATIVE PASS $name: $verdict"
            printf '  %s\n' "${causes[@]}"
        elif [ "$verdict" = "${causes[0]}" ]; then
            echo "NEGATIVE PASS $name: $verdict"
        else
            echo "NEGATIVE PASS $name: $verdict; ${causes[0]}"
        fi
    fi
    timing+=("$(printf '  %-10s %5d s' "$name" $(( $(date +%s) - start )))")
done

echo "Time by case:"
printf '%s\n' "${timing[@]}"

count=$(echo $cases | wc -w)
if [ $failures -gt 0 ]; then
    echo "NEGATIVES FAIL: $failures of $count cases"
    exit 1
fi
echo "NEGATIVES PASS: $count of $count cases"
