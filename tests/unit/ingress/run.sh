#!/bin/bash
# ============================================================================
# run.sh    Unit tests of the ingress and configuration units
# ============================================================================
# Usage: tests/unit/ingress/run.sh [build folder] [case ...]
# Builds each test with Verilator in the build folder (default build/unit),
# writes its vectors from the reference model there, and runs it. The case
# tests run every case in tests/cases with and without fill stalls.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(mkdir -p "${1:-$root/build/unit}" && cd "${1:-$root/build/unit}" && pwd)
shift $(( $# > 0 ? 1 : 0 ))
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  # bench cases only; other folders hold inputs of the own checks
  cases=($(cd "$root/tests/cases" && for folder in */; do [ -f "$folder/meta.hex" ] && echo "${folder%/}"; done))
fi
jobs=${RUPA_JOBS:-2}
unit=$root/tests/unit
rtl=$root/rtl
passed=0
failed=0

build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$out/$name"
  verilator --binary --timing -Wno-fatal -j "$jobs" --top-module "$top" -Mdir "$out/$name/obj" -o sim "$@" \
    > "$out/$name/build.log" 2>&1 || { echo "FAIL $name: build, see $out/$name/build.log"; return 1; }
}

check() {
  local name=$1 log=$2
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
    grep "^PASS" "$log"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
  fi
}

cd "$root" || exit 2

# NCO, correlator and CORDIC against the model's formulas
if build nco nco_tb "$unit/ingress/nco_tb.sv" "$rtl/rupa_ingress_nco.sv" "$rtl/rupa_ingress_table.sv"; then
  python3 "$unit/ingress/nco_vectors.py" "$out/nco"
  (cd "$out/nco" && ./obj/sim > run.log 2>&1)
  check nco "$out/nco/run.log"
else
  failed=$((failed + 1))
fi

if build correlator correlator_tb "$unit/ingress/correlator_tb.sv" "$rtl/rupa_ingress_correlator.sv"; then
  python3 "$unit/ingress/correlator_vectors.py" "$out/correlator" > /dev/null
  (cd "$out/correlator" && ./obj/sim > run.log 2>&1)
  check correlator "$out/correlator/run.log"
else
  failed=$((failed + 1))
fi

if build cordic cordic_tb "$unit/ingress/cordic_tb.sv" "$rtl/rupa_ingress_cordic.sv" "$rtl/rupa_ingress_angle.sv"; then
  python3 "$unit/ingress/cordic_vectors.py" "$out/cordic"
  (cd "$out/cordic" && ./obj/sim > run.log 2>&1)
  check cordic "$out/cordic/run.log"
else
  failed=$((failed + 1))
fi

# Configuration parser against the model's parser
if build config config_tb "$unit/config/config_tb.sv" "$rtl/rupa_config.sv"; then
  python3 "$unit/config/config_vectors.py" "$out/config" > /dev/null
  (cd "$out/config" && ./obj/sim > run.log 2>&1)
  check config "$out/config/run.log"
else
  failed=$((failed + 1))
fi

# Ingress and configuration units on the cases
if build ingress ingress_tb "$unit/ingress/ingress_tb.sv" "$rtl/rupa_ingress.sv" "$rtl/rupa_ingress_correlator.sv" \
     "$rtl/rupa_ingress_nco.sv" "$rtl/rupa_ingress_table.sv" "$rtl/rupa_ingress_cordic.sv" \
     "$rtl/rupa_ingress_angle.sv" "$rtl/rupa_config.sv" "$rtl/rupa_sram_256x128.sv" \
     "$root/tb/models/fakeram_256x128.sv"; then
  for name in "${cases[@]}"; do
    python3 "$unit/ingress/ingress_vectors.py" "$name" "$out/ingress/$name" > /dev/null
    for stall in 0 30; do
      "$out/ingress/obj/sim" +dir="$out/ingress/$name" +stall=$stall > "$out/ingress/$name/run_$stall.log" 2>&1
      echo -n "$name, fill stalls $stall%: "
      check "ingress $name" "$out/ingress/$name/run_$stall.log"
    done
  done
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
