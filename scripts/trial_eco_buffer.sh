#!/bin/bash
# =============================================================================
# trial_eco_buffer.sh    The hold-buffer ECO step at another hold target
# =============================================================================
#
# usage: scripts/trial_eco_buffer.sh SOURCE SCRATCH TARGET_PS
#
# Runs flow/eco_buffer.tcl on the swapped database of the run whose build
# folder is SOURCE (rupa/eco.odb and rupa/route.sdc), in a flow folder under
# SCRATCH of its own, with the step's hold target set to TARGET_PS instead
# of the flow's 8 ps. The step's script is copied to SCRATCH with only that
# line changed, and the copy reads the rest of the flow from this checkout.
# A target above the flow's makes the step insert and route buffers on a
# database where the swaps left nothing under 8 ps, so that its routing of
# the changed nets can be tried. The result is SCRATCH's
# orfs/results/asap7/rupa/base/5_route_eco_buffer.odb and the step's report
# reports/.../5_route_eco_buffer.rpt; nothing of the source is changed.
#
# The step's router pass takes about 42 GB, so nothing else may run beside it.

set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 SOURCE SCRATCH TARGET_PS"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
source_build=$(realpath "$1")/rupa
scratch=$(realpath -m "$2")
target=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}

if ! [[ $target =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "trial_eco_buffer: the target must be a number of ps, not '$target'"
  exit 2
fi
for file in eco.odb route.sdc; do
  if [ ! -s "$source_build/$file" ]; then
    echo "trial_eco_buffer: no $file in $source_build"
    exit 1
  fi
done
if [ -e "$scratch" ]; then
  echo "trial_eco_buffer: $scratch exists; the trial starts in an empty folder"
  exit 1
fi

results=$scratch/orfs/results/asap7/rupa/base
mkdir -p "$results"
cp "$source_build/eco.odb" "$results/5_route_eco.odb"
cp "$source_build/route.sdc" "$results/5_route.sdc"

# The step's script with the hold target changed; the line must be there once
line='^set ::hold_target  8\.0$'
if [ "$(grep -c "$line" "$root/flow/eco_buffer.tcl")" -ne 1 ]; then
  echo "trial_eco_buffer: flow/eco_buffer.tcl has no single hold target line"
  exit 1
fi
sed "s/$line/set ::hold_target  $target/" "$root/flow/eco_buffer.tcl" > "$scratch/eco_buffer.tcl"
echo "hold target $target ps in $scratch/eco_buffer.tcl"

# The same settings as the flow's stage (flow/flow.mk)
make --no-print-directory -C "$flow_home" \
  DESIGN_CONFIG="$root/flow/config.mk" RUPA_ROOT="$root" \
  WORK_HOME="$scratch/orfs" NUM_CORES=12 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' RUPA_CI=0 \
  run RUN_SCRIPT="$scratch/eco_buffer.tcl" RUN_LOG_NAME_STEM=5_5_eco_buffer
