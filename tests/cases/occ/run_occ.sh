#!/usr/bin/env bash
# =============================================================================
# run_occ.sh    Build and run the OCC testbench over several seeds
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/occ}
occ_source=${OCC_SOURCE:-$root/rtl/cix_occ.v}
seeds=${OCC_SEEDS:-"1 2 3 4 5 6 7 8"}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

mkdir -p "$out"

# Kit cell models at their installed paths, read as libraries
iverilog -g2012 -s occ_tb -o "$out/occ_tb.vvp" \
    "$root/tests/cases/occ/occ_tb.sv" \
    "$root/tests/cases/occ/occ_monitor.sv" \
    "$occ_source" \
    "$root/rtl/cix_sync.v" \
    -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "OCC FAIL: build"; exit 1; }

failed=0
for seed in $seeds; do
    log="$out/seed_$seed.log"
    if vvp -n "$out/occ_tb.vvp" "+seed=$seed" > "$log" 2>&1 \
        && grep -q "^OCC TEST PASS" "$log"; then
        grep "^OCC TEST" "$log"
    else
        grep -E "^ERROR|^OCC TEST" "$log" | head -12 || true
        echo "seed $seed failed, see $log"
        failed=$((failed + 1))
    fi
done

count=$(echo $seeds | wc -w)
if [ "$failed" -eq 0 ]; then
    echo "OCC PASS: $count of $count seeds"
else
    echo "OCC FAIL: $failed of $count seeds"
    exit 1
fi
