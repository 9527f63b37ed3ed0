#!/bin/bash
# ============================================================================
# run.sh    Builds and runs the SIG decoder unit test
# ============================================================================
# usage: tests/unit/sig/run.sh OUTDIR [TRACE_FOLDER ...]
# Without trace folders the vectors come from the test's own encoder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
shift
mkdir -p "$out"

if [ $# -gt 0 ]; then
    python3 "$root/tests/unit/sig/sig_vectors.py" "$out/vectors" --trace "$@"
else
    python3 "$root/tests/unit/sig/sig_vectors.py" "$out/vectors"
fi

verilator --binary --timing -j 2 -Wno-fatal --top-module rupa_sig_tb -Mdir "$out/obj" -o rupa_sig_tb \
    "$root/tests/unit/sig/rupa_sig_tb.sv" "$root/rtl/rupa_sig.sv" "$root"/rtl/rupa_sig_*.sv > "$out/build.log" 2>&1

"$out/obj/rupa_sig_tb" +vectors="$out/vectors" | tee "$out/run.log"
tail -n 1 "$out/run.log" | grep -q "BENCH PASS"
