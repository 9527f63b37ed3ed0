#!/bin/bash
# ==============================================================================
# check_early.sh    Early sign-off of the placed rupa database
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/rupa/placed.odb}

if [ ! -f signoff/rupa.toml ]; then
  echo "check_early: signoff/rupa.toml is missing, nothing was checked" >&2
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "check_early: $placed is missing, nothing was checked" >&2
  exit 1
fi

signoff run signoff/rupa.toml --early "$placed"
