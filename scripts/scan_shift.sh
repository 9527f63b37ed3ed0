#!/bin/bash
# =============================================================================
# scan_shift.sh    Shift a pattern through every scan chain
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${RUPA_SCAN_DIR:-$root/build/scan_shift}
netlist=""
edit=""

while [ $# -gt 0 ]; do
  case $1 in
    --edit)
      edit=$(realpath "$2")
      shift 2
      ;;
    -*)
      echo "usage: $0 NETLIST [--edit RECIPE]"
      exit 2
      ;;
    *)
      netlist=$(realpath "$1")
      shift
      ;;
  esac
done

if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "FAIL: no netlist at '${netlist}'"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
  echo "FAIL: FLOW_HOME does not hold the ASAP7 Liberty files"
  exit 1
fi

cd "$root" || exit 2
rm -rf "$folder"
mkdir -p "$folder"

elapsed() {
  echo "$(( SECONDS - $1 )) s"
}

# -----------------------------------------------------------------------------
# Chains traced from the netlist
# -----------------------------------------------------------------------------

# Cell functions are read from the slow corner, since every Vt flavour and
# corner of the kit has the same logic
liberty=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
models=(tb/models/*.sv)

start=$SECONDS
echo "netlist $netlist"
python3 scripts/scan_chains.py prepare "$netlist" "$folder" \
  --liberty "${liberty[@]}" --models "${models[@]}" ${edit:+--edit "$edit"}
traced=$?
echo "trace: $(elapsed $start)"
if [ ! -s "$folder/shift.v" ] || [ ! -s "$folder/cells.lib" ]; then
  echo "FAIL: the netlist could not be read"
  exit 1
fi

# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------

# The clock gate and the macros have no Liberty function, so their models
# come from tb/models and are left out of cells.lib
start=$SECONDS
yosys -q -l "$folder/cells.log" -p "read_liberty -ignore_miss_func $folder/cells.lib; opt -full; opt_clean -purge; write_verilog -noattr $folder/cells.v" \
  > /dev/null 2>&1
if [ $? -ne 0 ] || [ ! -s "$folder/cells.v" ]; then
  echo "FAIL: yosys wrote no cell models, see $folder/cells.log"
  exit 1
fi

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$folder/shift.vvp" -s rupa_scan_shift_tb \
  "$folder/cells.v" "${models[@]}" "$folder/shift.v" tb/rupa_scan_shift_tb.sv > "$folder/build.log" 2>&1
if [ $? -ne 0 ]; then
  head -n 10 "$folder/build.log"
  echo "FAIL: Icarus does not build the shift bench, see $folder/build.log"
  exit 1
fi
echo "build: $(elapsed $start)"

start=$SECONDS
cycles=$(cat "$folder/shift.cycles")
vvp -n "$folder/shift.vvp" +cycles="$cycles" > "$folder/shift.dump" 2>&1
if [ $? -ne 0 ] || ! grep -q "^SHIFT DONE" "$folder/shift.dump"; then
  tail -n 5 "$folder/shift.dump"
  echo "FAIL: the shift simulation did not finish, see $folder/shift.dump"
  exit 1
fi
echo "simulation: $cycles cycles, $(elapsed $start)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

python3 scripts/scan_chains.py compare "$folder"
shifted=$?

if [ $traced -eq 0 ] && [ $shifted -eq 0 ]; then
  echo "PASS: scan shift"
  exit 0
fi
echo "FAIL: scan shift"
exit 1
