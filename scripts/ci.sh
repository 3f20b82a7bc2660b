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

# Partition through detailed routing, its finish and views
# While signoff/pending lists the global route's overflow as bank_congestion, the route goes
# on past it, and the router's violations and the slack must then stand in signoff/pending
# too (make bank-routed-check). Later steps keep the setting, so that the top's flow finds the
# partition's stages done. step calls this function in a test, where set -e does not act, so
# each command returns on its own failure.
bank_route() {
  local overflow=stop
  if grep -q "^bank_congestion " signoff/pending; then
    overflow=allow
    echo "ci: signoff/pending lists the partition's overflow as bank_congestion, so its route goes on past it"
  fi
  export BANK_ROUTE_OVERFLOW=$overflow
  make bank-views || return 1
  if [ "$overflow" = allow ] && ! grep -Eq "GRT-01(15|16)|finished with congestion" build/slc_bank/grt.log; then
    echo "ci: the partition's global routing ended without overflow; remove bank_congestion from signoff/pending"
    return 1
  fi
  make bank-routed-check || return 1
  make bank-names-check || return 1
  make bank-vt-check
}

# Mutants of both levels side by side, each on its own threads, beside the flow
mutants_start() {
  signoff run signoff/slc_bank.toml --only mutants -j "$cores" --out build/signoff_slc_bank_mutants \
    > build/mutants_slc_bank.log 2>&1 &
  bank_mutants=$!
  signoff run signoff/slc_top.toml --only mutants -j "$cores" --out build/signoff_slc_top_mutants \
    > build/mutants_slc_top.log 2>&1 &
  top_mutants=$!
  echo "ci: mutants of both levels started beside the flow"
}

# Coverage of both levels side by side, beside the flow
coverage_start() {
  signoff run signoff/slc_bank.toml --only coverage -j 2 --out build/signoff_slc_bank_coverage \
    > build/coverage_slc_bank.log 2>&1 &
  bank_coverage=$!
  signoff run signoff/slc_top.toml --only coverage -j 2 --out build/signoff_slc_top_coverage \
    > build/coverage_slc_top.log 2>&1 &
  top_coverage=$!
  echo "ci: coverage of both levels started beside the flow"
}

coverage_wait() {
  local status=0
  wait "$bank_coverage" || status=1
  wait "$top_coverage" || status=1
  grep -hE "coverage|SIGNOFF" build/coverage_slc_bank.log build/coverage_slc_top.log
  return "$status"
}

mutants_wait() {
  local status=0
  wait "$bank_mutants" || status=1
  wait "$top_mutants" || status=1
  grep -hE "mutants|SIGNOFF" build/mutants_slc_bank.log build/mutants_slc_top.log
  return "$status"
}

step model model_tests
step top-sources sources slc_top
step bank-sources sources slc_bank
step bench-sizes flow bench-sizes
mutants_start
coverage_start
step bank-place flow bank-place
step bank-early early slc_bank
step bank-check flow bank-check
step bank-equivalence flow bank-equiv-place
step bank-route bank_route
step bank-final-equiv make bank-equiv-place EQUIV_BANK_ODB=build/slc_bank/results/asap7/slc_bank/base/6_final.odb
step top-place flow top-place
step top-early early slc_top
step top-check flow top-check
step top-equivalence flow top-equiv-place
step scan flow scan-sim scan-sim-fails
step top-route flow top-final top-scan-check top-routed-check top-names-check top-vt-check
step top-final-equiv make top-equiv-place EQUIV_TOP_ODB=build/slc_top/results/asap7/slc_top/base/6_final.odb
step reset flow reset-sim reset-sim-fails
step self-tests flow hit-latency-fails ir-sum-fails top-ir-spread-fails bench-sizes-fails
step coverage coverage_wait
step mutants mutants_wait

echo
echo "ci: step times"
for line in "${summary[@]}"; do
  echo "ci:   $line"
done
echo "ci: all steps passed in $((SECONDS - started))s"
