#!/bin/bash
# =============================================================================
# four_state_reset.sh    Icarus check for unknown outputs after reset
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${RUPA_FOUR_STATE_DIR:-$root/build/four_state}
patch_file=""

while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      patch_file=$(realpath "$2")
      shift 2
      ;;
    *)
      echo "usage: $0 [--patch FILE]"
      exit 2
      ;;
  esac
done

cd "$root" || exit 2
rm -rf "$folder"
mkdir -p "$folder/rtl"

# -----------------------------------------------------------------------------
# RTL copy
# -----------------------------------------------------------------------------

cp rtl/*.sv "$folder/rtl/" || { echo "FAIL: no RTL in rtl/"; exit 1; }

if [ -n "$patch_file" ]; then
  if ! patch -s -d "$folder" -p1 < "$patch_file"; then
    echo "FAIL: $patch_file does not apply to rtl/"
    exit 1
  fi
  echo "RTL patched with $patch_file"
fi

# Icarus 13 cannot pass a slice of an unpacked array through a port, nor
# select a member of an unpacked array of structs, so the copy declares the
# unpacked arrays of the power stage packed. Their elements, indices and
# whole-array assignments are the same.
packed_files=(rupa_power.sv rupa_power_square.sv rupa_power_compress.sv)
python3 - "${packed_files[@]/#/$folder/rtl/}" <<'EOF_PYTHON' || { echo "FAIL: the power stage files are missing"; exit 1; }
import re
import sys

declaration = re.compile(r"^(\s*(?:(?:input|output)\s+)?(?:logic|\w+_t)\s*)((?:\[[^\]]+\]\s*)*?)"
                         r"(\w+)((?:\s*\[[^\]:]+\])+)(\s*[;,]?\s*(?://.*)?)$")
for path in sys.argv[1:]:
    with open(path) as file:
        lines = file.read().split("\n")
    for number, line in enumerate(lines):
        found = declaration.match(line)
        if found:
            prefix, packed, name, sizes, rest = found.groups()
            dimensions = "".join(f"[{size.strip()}-1:0]" for size in re.findall(r"\[([^\]]+)\]", sizes))
            lines[number] = f"{prefix}{dimensions}{packed.strip()} {name}{rest}"
    with open(path, "w") as file:
        file.write("\n".join(lines))
EOF_PYTHON

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# Icarus drops the concurrent assertions (-gsupported-assertions), and warns
# that the always_comb blocks with constant part selects are sensitive to
# the whole vector, which changes no result.
iverilog -g2012 -gsupported-assertions -o "$folder/bench.vvp" -s rupa_four_state_tb \
  -I"$folder/rtl" "$folder"/rtl/*.sv tb/models/*.sv tb/rupa_four_state_tb.sv \
  > "$folder/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$folder/bench.vvp" ]; then
  grep -v "constant selects in always_" "$folder/build.log" | head -n 10
  echo "FAIL: Icarus does not build the bench, see $folder/build.log"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# One cycle is the shortest reset that the specification allows, and eight is
# the start-up reset of the top testbench. The sink is held not ready in half
# of the runs, because a ready sink reloads the output register and would
# clear an unknown valid one cycle after reset.
failed=0
runs=0
for reset_cycles in 1 8; do
  for sink_ready in 0 1; do
    name="reset_${reset_cycles}_ready_${sink_ready}"
    log="$folder/run.$name.log"
    start=$(date +%s%N)
    vvp -n "$folder/bench.vvp" +reset_cycles=$reset_cycles +sink_ready=$sink_ready +check_cycles=600 > "$log" 2>&1
    code=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    runs=$((runs + 1))
    figures=$(grep "^FIGURE" "$log" | cut -d' ' -f2- | tr '\n' ' ')
    if [ $code -eq 0 ] && grep -q "^FOUR-STATE PASS$" "$log" && ! grep -q -E "^(ERROR|FOUR-STATE FAIL)" "$log"; then
      printf "%-18s PASS  %5d ms  %s\n" "$name" "$milliseconds" "$figures"
    else
      failed=$((failed + 1))
      printf "%-18s FAIL  %5d ms  %s\n" "$name" "$milliseconds" "$figures"
      grep -m 5 "^ERROR" "$log" | sed 's/^/    /'
    fi
  done
done

echo "$runs runs, $failed failed"
[ "$failed" -eq 0 ]
