#!/bin/bash
# ============================================================================
# ci.sh    Landing checks, each counted as passed or failed
# ============================================================================
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build
log_folder=build/ci
mkdir -p "$log_folder"

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_folder/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED in $((SECONDS - start)) s, last lines of $log_folder/$name.log:"
        tail -n 25 "$log_folder/$name.log" | sed 's/^/    | /'
    fi
}

# Vectors must be what their generator writes today
vectors_current() {
    python3 -m model.cases && git diff --exit-code --stat -- tests/cases
}

# A run with --only ends SIGNOFF PARTIAL at best; anything else fails
signoff_partial() {
    "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# ----------------------------------------------------------------------------
# Model, vectors and bench
# ----------------------------------------------------------------------------
step model       python3 -m model.selftest
step vectors     vectors_current
step signoff     signoff_partial signoff run signoff/rupa.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step zero_start  scripts/zero_start.sh

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
step place       make flow-place
step early       signoff_partial scripts/check_early.sh build/rupa/placed.odb
step floorplan   openroad -python -exit scripts/check_floorplan.py build/rupa/placed.odb flow/config.mk

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
