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

# A step that runs beside the others; its result is counted at finish
start_background() {
    local name=$1
    shift
    echo "=== $name (started beside the next steps)"
    background_start=$SECONDS
    "$@" > "$log_folder/$name.log" 2>&1 &
    background_pid=$!
    background_name=$name
}

finish_background() {
    echo "=== $background_name"
    if wait "$background_pid"; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - background_start)) s"
    else
        failed=$((failed + 1))
        failures+=("$background_name")
        echo "    FAILED in $((SECONDS - background_start)) s, last lines of $log_folder/$background_name.log:"
        tail -n 25 "$log_folder/$background_name.log" | sed 's/^/    | /'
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
# Flow through placement, beside the model and bench checks
# ----------------------------------------------------------------------------
# Placement here is not timing-driven and skips the resizer's design repair
# (scripts/ci_resize.tcl), which saves most of its time. Its own build folder
# keeps it apart from the implementation runs. A variable given on make's
# command line reaches the flow's own make and overrides flow/config.mk.
placed=$PWD/build/ci_flow/placed.odb
start_background place make flow-place RUPA_CI=1 RUPA_BUILD=$PWD/build/ci_flow \
    PRE_RESIZE_TCL=$PWD/scripts/ci_resize.tcl

# ----------------------------------------------------------------------------
# Model, vectors and bench
# ----------------------------------------------------------------------------
step model       python3 -m model.selftest
step vectors     vectors_current
step signoff     signoff_partial signoff run signoff/rupa.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step zero_start  scripts/zero_start.sh
step four_state  scripts/four_state_reset.sh

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
finish_background
step early       signoff_partial scripts/check_early.sh "$placed"
step floorplan   openroad -python -exit scripts/check_floorplan.py "$placed" flow/config.mk

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
