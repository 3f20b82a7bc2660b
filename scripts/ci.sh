#!/usr/bin/env bash
# Continuous integration sequence

set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

cores=4
summary=()
started=$SECONDS

step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo
  echo "ci: [$name] $*"
  local status=0
  "$@" || status=$?
  local took=$((SECONDS - begin))
  if [ "$status" -ne 0 ]; then
    echo "ci: [$name] FAILED with exit $status after ${took}s"
    exit 1
  fi
  echo "ci: [$name] passed in ${took}s"
  summary+=("$(printf '%-14s %5ss' "$name" "$took")")
}

# Python model tests
model_tests() {
  local status=0
  python3 -m pytest -q || status=$?
  if [ "$status" -eq 5 ]; then
    echo "ci: pytest collected no tests, so the reference model is untested"
    return 1
  fi
  return "$status"
}

# Sources and bench of one level
sources() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench -j "$cores" --out "build/signoff_${level}_sources"
}

# Placement of both levels at full size
place() {
  if ! make -n place >/dev/null 2>&1; then
    echo "ci: the Makefile has no place target"
    return 1
  fi
  make place
}

# Constraints and taps on a placed level
early() {
  local level=$1
  local placed=build/$level/place/$level.def
  if [ ! -s "$placed" ]; then
    echo "ci: $placed is missing"
    return 1
  fi
  signoff run "signoff/$level.toml" --early "$placed" -j "$cores" --out "build/signoff_${level}_early"
}

step model model_tests
step top-sources sources slc_top
step bank-sources sources slc_bank
step place place
step bank-early early slc_bank
step top-early early slc_top
step floorplan python3 scripts/check_floorplan.py

echo
echo "ci: step times"
for line in "${summary[@]}"; do
  echo "ci:   $line"
done
echo "ci: all steps passed in $((SECONDS - started))s"
