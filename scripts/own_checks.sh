#!/bin/bash
# ============================================================================
# own_checks.sh    The project's own checks on a finished build
# ============================================================================
cd "$(dirname "$0")/.."

build=${1:-build/rupa}
passed=0
failed=0
failures=()
mkdir -p build/own_checks

check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/own_checks/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED, last lines of build/own_checks/$name.log:"
        tail -n 15 "build/own_checks/$name.log" | sed 's/^/    | /'
    fi
}

check four_state_reset scripts/four_state_reset.sh
check scan_shift       scripts/scan_shift.sh "$build/final.v"
check physical         openroad -python -exit scripts/check_physical.py "$build/final.odb" --spef "$build/final.spef"
check floorplan_routed openroad -python -exit scripts/check_floorplan.py "$build/final.odb" flow/config.mk
check network_route    openroad -python -exit scripts/network_route.py "$build/final.odb"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
