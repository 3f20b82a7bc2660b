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

# Make targets of the flow, which must exist
# Look them up in the Makefile, because make -n would still run the recipes that call make.
flow() {
  local target
  for target in "$@"; do
    if ! grep -Eq "^$target:" Makefile; then
      echo "ci: the Makefile has no $target target"
      return 1
    fi
  done
  make "$@"
}

# Constraints and taps on a placed level
early() {
  local level=$1
  local placed=build/$level/results/asap7/$level/base/3_place.def
  if [ ! -s "$placed" ]; then
    echo "ci: $placed is missing"
    return 1
  fi
  signoff run "signoff/$level.toml" --early "$placed" -j "$cores" --out "build/signoff_${level}_early"
}

# Partition through the clock tree and global routing
# Global routing stops on overflow, so that no detailed routing starts from it. That stop
# passes only while signoff/pending lists the overflow as bank_congestion.
bank_route() {
  local status=0
  make bank-grt || status=$?
  if [ "$status" -eq 0 ]; then
    make bank-route bank-final
    return
  fi
  if grep -Eq "GRT-01(15|16)|finished with congestion" build/slc_bank/grt.log \
    && grep -q "^bank_congestion " signoff/pending; then
    echo "ci: the partition's global routing overflows, as signoff/pending lists under bank_congestion; its flow ends there"
    return 0
  fi
  return "$status"
}

# Coverage of both levels side by side, on two threads each
coverage() {
  local status=0
  signoff run signoff/slc_bank.toml --only coverage -j 2 --out build/signoff_slc_bank_coverage \
    > build/coverage_slc_bank.log 2>&1 &
  local bank=$!
  signoff run signoff/slc_top.toml --only coverage -j 2 --out build/signoff_slc_top_coverage \
    > build/coverage_slc_top.log 2>&1 &
  local top=$!
  wait "$bank" || status=1
  wait "$top" || status=1
  grep -hE "coverage|SIGNOFF" build/coverage_slc_bank.log build/coverage_slc_top.log
  return "$status"
}

# Mutants of both levels side by side, each on its own threads
mutants() {
  local status=0
  signoff run signoff/slc_bank.toml --only mutants -j "$cores" --out build/signoff_slc_bank_mutants \
    > build/mutants_slc_bank.log 2>&1 &
  local bank=$!
  signoff run signoff/slc_top.toml --only mutants -j "$cores" --out build/signoff_slc_top_mutants \
    > build/mutants_slc_top.log 2>&1 &
  local top=$!
  wait "$bank" || status=1
  wait "$top" || status=1
  grep -hE "mutants|SIGNOFF" build/mutants_slc_bank.log build/mutants_slc_top.log
  return "$status"
}

step model model_tests
step top-sources sources slc_top
step bank-sources sources slc_bank
step place flow place
step bank-early early slc_bank
step top-early early slc_top
step floorplan flow bank-check top-check
step equivalence flow bank-equiv-place top-equiv-place
step scan flow scan-sim scan-sim-fails
step top-route flow top-final top-scan-check
step top-equivalence make top-equiv-place EQUIV_TOP_ODB=build/slc_top/results/asap7/slc_top/base/6_final.odb
step bank-route bank_route
step reset flow reset-sim reset-sim-fails
step self-tests flow hit-latency-fails ir-sum-fails
step coverage coverage
step mutants mutants

echo
echo "ci: step times"
for line in "${summary[@]}"; do
  echo "ci:   $line"
done
echo "ci: all steps passed in $((SECONDS - started))s"
