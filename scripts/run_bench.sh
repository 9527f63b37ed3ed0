#!/bin/bash
# =============================================================================
# run_bench.sh    Build and run the rupa testbench in Verilator
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${RUPA_BENCH_DIR:-$root/build/bench}
jobs=${RUPA_JOBS:-2}
period=${RUPA_PERIOD_NS:-0.8333}
vflags=${RUPA_VFLAGS:-}
runargs=${RUPA_RUNARGS:-}

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(workload he_tb he_mu eht_tb eht_mu reject live_backpressure saturation table_write grid_conflict reset record_queue)
fi

mkdir -p "$folder"
cd "$root" || exit 2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

sources=(rtl/*.sv)
if [ ! -e "${sources[0]}" ]; then
  echo "FAIL: no RTL in rtl/"
  exit 1
fi
models=()
for model in tb/models/*.sv tb/models/*.v; do
  [ -e "$model" ] && models+=("$model")
done
bench=(tb/rupa_tb_*.sv tb/rupa_tb.sv)
bench=($(for file in "${bench[@]}"; do [ -e "$file" ] && echo "$file"; done))

# The kit's clock-gate model is written for timing simulators, so the bench
# uses this functional one (latch open while CLK is low) unless a model exists.
cells=()
if ! grep -qs "module *ICGx1_ASAP7_75t_R" "${sources[@]}" "${models[@]}"; then
  cat > "$folder/kit_cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  cells=("$folder/kit_cells.sv")
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

echo "building in $folder"
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique $vflags \
  --top-module rupa_tb --Mdir "$folder/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Irtl \
  "${sources[@]}" "${models[@]}" "${cells[@]}" "${bench[@]}" > "$folder/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
  grep -m5 "%Error" "$folder/build.log"
  echo "FAIL: the bench does not build, see $folder/build.log"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

run_case() {
  local name=$1
  local log="$folder/run.$name.log"
  local start=$(date +%s%N)
  "$folder/obj/bench" +verilator+seed+1 $runargs +test="$name" +period_ns="$period" > "$log" 2>&1
  local code=$?
  local milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  local seconds=$(printf "%d.%03d" $((milliseconds / 1000)) $((milliseconds % 1000)))
  local verdict=$(grep -v -E "^(FIGURE |- )" "$log" | grep -v "^\s*$" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    printf "%-20s PASS  %6.1f s  %s\n" "$name" "$seconds" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  else
    local reason=$(grep -m1 "BENCH FAIL" "$log" || grep -m1 "%Error" "$log" || echo "exit $code, last line: $verdict")
    printf "%-20s FAIL  %6.1f s  %s\n" "$name" "$seconds" "$reason"
  fi
}
export -f run_case
export folder runargs period

printf "%s\n" "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case {}' | tee "$folder/summary.txt"

failed=$(grep -c " FAIL " "$folder/summary.txt")
echo "${#cases[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
