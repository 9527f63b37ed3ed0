#!/bin/bash
# =============================================================================
# trial_seed.sh    Seed a trial's build folder with another run's early stages
# =============================================================================
#
# usage: scripts/trial_seed.sh SOURCE STAGE
#
# Copies the databases, content stamps and flow folders of the run whose build
# folder is SOURCE (the folder that holds rupa/) into build/rupa of this
# checkout, up to and including STAGE (synth, floorplan, place, cts, grt,
# route, eco), and deletes the flow's files of every later stage. Dates are
# kept, so that make redoes only the later stages, provided the stamped
# inputs of this checkout equal the source's. A make variable given on the
# command line then reaches every later stage, for example
#
#     scripts/trial_seed.sh /var/cache/rupa/r36 place
#     make HOLD_SLACK_MARGIN=10 flow-grt
#
# The script stops if this checkout's stamped inputs of a copied stage differ
# from the source's, since the trial would then not start from that run.

set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE STAGE"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
source_build=$(realpath "$1")/rupa
stage=$2

stages=(synth floorplan place cts grt route eco)
declare -A saves=(
  [synth]="synth.v synth.odb"
  [floorplan]="floorplan.odb floorplan.sdc"
  [place]="placed.odb placed.sdc"
  [cts]="cts.odb cts.sdc"
  [grt]="grt.odb grt.sdc"
  [route]="route.odb route.sdc"
  [eco]="eco.odb"
)
# Prefixes of the flow's own files written by each stage
declare -A prefixes=(
  [synth]="1_"
  [floorplan]="2_"
  [place]="3_"
  [cts]="4_"
  [grt]="5_1_"
  [route]="5_2_ 5_3_ 5_route. 5_route_drc 5_route_antenna"
  [eco]="5_4_ 5_route_eco. 5_route_eco_"
)
later_prefixes="5_5_ 5_route_eco_buffer 6_"

found=0
for name in "${stages[@]}"; do
  [ "$name" = "$stage" ] && found=1
done
if [ $found -eq 0 ]; then
  echo "trial_seed: unknown stage $stage (one of ${stages[*]})"
  exit 2
fi
if [ ! -d "$source_build/orfs" ]; then
  echo "trial_seed: no flow folder in $source_build"
  exit 1
fi

target=$root/build/rupa
if [ -e "$target" ]; then
  echo "trial_seed: $target exists; a trial starts from an empty build folder"
  exit 1
fi
mkdir -p "$target"

cd "$root"
keep=1
for name in "${stages[@]}"; do
  if [ $keep -eq 1 ]; then
    stamp=$name.inputs
    [ "$name" = "route" ] && stamp=""
    if [ -n "$stamp" ]; then
      # This checkout's stamp for the stage, computed by the Makefile's rule
      make --no-print-directory -s "$root/build/rupa/$stamp" > /dev/null
      if ! cmp -s "build/rupa/$stamp" "$source_build/$stamp"; then
        echo "trial_seed: the inputs of stage $name differ from the source's"
        exit 1
      fi
      cp -a "$source_build/$stamp" "build/rupa/$stamp"
    fi
    for file in ${saves[$name]}; do
      cp -a "$source_build/$file" "build/rupa/$file"
    done
  else
    later_prefixes="$later_prefixes ${prefixes[$name]}"
  fi
  [ "$name" = "$stage" ] && keep=0
done

cp -a "$source_build/orfs" "build/rupa/orfs"
for folder in results logs reports objects; do
  base=build/rupa/orfs/$folder/asap7/rupa/base
  [ -d "$base" ] || continue
  for prefix in $later_prefixes; do
    find "$base" -maxdepth 1 -name "${prefix}*" -exec rm -rf {} +
  done
done
echo "trial_seed: build/rupa holds $source_build up to stage $stage"
