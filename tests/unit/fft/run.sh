#!/bin/bash
# ============================================================================
# run.sh    Builds and runs the FFT unit bench at both lane counts
# ============================================================================
# Usage: tests/unit/fft/run.sh [build folder]   (default build/unit_fft)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_fft}
cd "$root"

mkdir -p "$build"
for set in mixed thresholds sustained sustained1024; do
    python3 tests/unit/fft/make_vectors.py $set "$build/vectors/$set" > "$build/vectors_$set.txt"
done

sources="rtl/rupa_fft.sv rtl/rupa_network.sv rtl/rupa_fft_butterfly.sv rtl/rupa_fft_multiplier.sv
         rtl/rupa_fft_twiddle.sv rtl/rupa_sram_256x256.sv rtl/rupa_clock_gate.sv
         tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv"

status=0
for lanes in 4 2; do
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$build/lanes$lanes" -o bench \
        -GLANES=$lanes --top-module rupa_fft_unit_tb tests/unit/fft/rupa_fft_unit_tb.sv $sources > "$build/build$lanes.log" 2>&1
    bench="$build/lanes$lanes/bench"
    runs=("mixed +stall=25"
          "thresholds +stall=10"
          "sustained +pace=8 +guard=256"
          "sustained +pace=8 +guard=256 +stall=30"
          "sustained1024 +pace=1 +guard=0"
          "mixed +reset_at=20000 +reset_cycles=1 +stall=20"
          "mixed +reset_at=9001 +reset_cycles=5")
    for run in "${runs[@]}"; do
        set -- $run
        vectors=$1
        shift
        log="$build/lanes${lanes}_${vectors}_$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
        "$bench" +vectors="$build/vectors/$vectors" "$@" > "$log" 2>&1 || true
        result=$(grep -E "UNIT (PASS|FAIL)" "$log" || echo "UNIT FAIL no result")
        echo "LANES=$lanes $vectors $*: $result"
        grep -q "UNIT PASS" "$log" && ! grep -q "Assertion failed" "$log" || status=1
        if [[ $vectors == sustained* && $# -le 2 ]]; then
            grep -E "^symbol [0-9]+:" "$log" | tail -1
        fi
    done
done
exit $status
