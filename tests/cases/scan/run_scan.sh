#!/usr/bin/env bash
# =============================================================================
# run_scan.sh    Scan flush simulation on the stitched netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/checks/scan}
database=${SCAN_DB:-$root/build/joliet_cix/3_place/3_5_repair_timing.odb}
netlist=${SCAN_NETLIST:-}
report=${SCAN_REPORT:-$root/build/joliet_cix/3_place/scan_chains.rpt}
order=${SCAN_ORDER:-${report%.rpt}.txt}
here=$root/tests/cases/scan

mkdir -p "$out"
start=$(date +%s)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    [ -s "$database" ] || { echo "SCAN FAIL: no database at $database"; exit 1; }
    netlist=$out/netlist.v
    env NETLIST_DB="$database" NETLIST_OUT="$netlist" \
        openroad -no_init -no_splash -exit "$root/scripts/write_netlist.tcl" \
        > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; echo "SCAN FAIL: netlist"; exit 1; }
    echo "SCAN database $database"
fi
[ -s "$netlist" ] || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }
echo "SCAN netlist $netlist"

# Without a chain report the lengths come from the netlist trace
report_options=()
if [ -s "$report" ]; then
    report_options+=(--report "$report")
    echo "SCAN chains $report"
else
    echo "SCAN note: no chain report at $report, lengths traced from the netlist"
fi
[ -s "$order" ] && report_options+=(--order "$order")

# -----------------------------------------------------------------------------
# Bench and models
# -----------------------------------------------------------------------------

python3 "$here/scan_bench.py" --netlist "$netlist" "${report_options[@]}" \
    --template "$here/scan_tb.sv.in" --output "$out/scan_tb.sv" \
    > "$out/trace.log" 2>&1 || { cat "$out/trace.log"; echo "SCAN FAIL: bench generation"; exit 1; }
cat "$out/trace.log"

python3 "$root/scripts/cell_models.py" --output "$out/cells.v" "$netlist" \
    > "$out/models.log" 2>&1 || { cat "$out/models.log"; echo "SCAN FAIL: cell models"; exit 1; }

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -s scan_tb -o "$out/scan.vvp" \
    "$out/scan_tb.sv" "$netlist" "$out/cells.v" \
    "$root/tb/fakeram_256x128.v" "$root/tb/fakeregfile_64x64.v" \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "SCAN FAIL: build"; exit 1; }

vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || true
grep "^SCAN" "$out/run.log" || true
echo "SCAN took $(( $(date +%s) - start )) s"

if ! grep -q "^SCAN PASS: " "$out/run.log"; then
    grep -q "^SCAN FAIL" "$out/run.log" || echo "SCAN FAIL: no verdict, see $out/run.log"
    exit 1
fi
