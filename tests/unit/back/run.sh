#!/bin/bash
# ============================================================================
# run.sh    Builds and runs the power, grid and output unit tests
# ============================================================================
# usage: tests/unit/back/run.sh OUTDIR
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
mkdir -p "$out"
cd "$root" || exit 2

flags=(--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT)
units=(rtl/rupa_power*.sv rtl/rupa_grid*.sv rtl/rupa_output.sv rtl/rupa_clock_gate.sv
       rtl/rupa_sram_256x64.sv rtl/rupa_sram_256x32.sv tb/models/*.sv)
failed=0

# Vectors
python3 tests/unit/back/back_vectors.py "$out/vectors" || exit 1

# Builds
verilator "${flags[@]}" --top-module back_tb -Mdir "$out/back" -o back_tb \
    tests/unit/back/back_tb.sv "${units[@]}" > "$out/back.build.log" 2>&1 || failed=1
verilator "${flags[@]}" --top-module grid_tb -Mdir "$out/grid" -o grid_tb \
    tests/unit/back/grid_tb.sv rtl/rupa_grid*.sv rtl/rupa_clock_gate.sv rtl/rupa_sram_256x64.sv \
    tb/models/*.sv > "$out/grid.build.log" 2>&1 || failed=1
verilator "${flags[@]}" --top-module top_reset_tb -Mdir "$out/top" -o top_reset_tb \
    tests/unit/back/top_reset_tb.sv rtl/*.sv tb/models/*.sv > "$out/top.build.log" 2>&1 || failed=1
if [ $failed -ne 0 ]; then
    echo "FAIL: a unit test does not build, see $out/*.build.log"
    exit 1
fi

# Runs
run() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    if tail -n 5 "$out/$name.log" | grep -q "BENCH PASS"; then
        printf "%-10s PASS  %s\n" "$name" "$(grep -v -E '^(- |BENCH)' "$out/$name.log" | tail -n 1)"
    else
        printf "%-10s FAIL  %s\n" "$name" "$(grep -m1 ERROR "$out/$name.log")"
        failed=1
    fi
}

for scenario in walk records cases; do
    run "$scenario" "$out/back/back_tb" +vectors="$out/vectors/$scenario"
done
run grid "$out/grid/grid_tb" +vectors="$out/vectors/grid"
run reset "$out/top/top_reset_tb" +case="$root/tests/cases/he_tb"

exit $failed
