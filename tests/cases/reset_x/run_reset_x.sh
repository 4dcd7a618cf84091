#!/usr/bin/env bash
# =============================================================================
# run_reset_x.sh    Four-state reset simulation on RTL or netlist
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
view=${1:-rtl}
out=${2:-$root/build/checks/reset_x_$view}
rtl_dir=${RESET_X_RTL:-$root/rtl}
netlist=${RESET_X_NETLIST:-$root/build/joliet_cix/1_synth/joliet_cix.v}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
bench=$root/tests/cases/reset_x/reset_x_tb.sv
macros=("$root/tb/fakeram_256x128.v" "$root/tb/fakeregfile_64x64.v")

mkdir -p "$out"
start=$(date +%s)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

case $view in
    rtl)
        sources=("$rtl_dir"/*.v)
        [ -e "${sources[0]}" ] || { echo "RESET-X FAIL: no RTL in $rtl_dir"; exit 1; }
        echo "RESET-X RTL $rtl_dir"
        iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" \
            "$bench" "${sources[@]}" "${macros[@]}" \
            -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
            -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
            -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
            -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "RESET-X FAIL: build"; exit 1; }
        ;;
    netlist)
        [ -s "$netlist" ] || { echo "RESET-X FAIL: no netlist at $netlist"; exit 1; }
        echo "RESET-X netlist $netlist"
        python3 "$root/scripts/cell_models.py" --output "$out/cells.v" "$netlist" \
            > "$out/models.log" 2>&1 || { cat "$out/models.log"; echo "RESET-X FAIL: cell models"; exit 1; }
        iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" \
            "$bench" "$netlist" "${macros[@]}" "$out/cells.v" \
            > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "RESET-X FAIL: build"; exit 1; }
        ;;
    *)
        echo "usage: run_reset_x.sh [rtl|netlist] [output folder]"
        exit 2
        ;;
esac

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
grep -E "^RESET-X|^resets released" "$out/run.log" || true
echo "RESET-X $view took $(( $(date +%s) - start )) s"

if ! grep -q "^RESET-X PASS: " "$out/run.log"; then
    grep -q "^RESET-X FAIL" "$out/run.log" || echo "RESET-X FAIL: no verdict, see $out/run.log"
    exit 1
fi
