#!/bin/bash
# =============================================================================
# zero_start.sh    Bench run with every flip-flop and latch starting at 0
# =============================================================================

# Every clock-gate enable then starts closed, so the run passes only if each
# gate opens for the synchronous reset. A four-state simulation would hide this,
# because it treats an unknown gated clock as toggling.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
case_name=${1:-he_tb}
folder=${RUPA_ZERO_DIR:-$root/build/zero_start}

RUPA_BENCH_DIR=$folder \
RUPA_VFLAGS="--x-initial 0 --x-assign 0" \
RUPA_RUNARGS="+verilator+rand+reset+0" \
  "$root/scripts/run_bench.sh" "$case_name"
code=$?

if [ $code -eq 0 ]; then
  echo "PASS: zero start, case $case_name"
else
  echo "FAIL: zero start, case $case_name"
fi
exit $code
