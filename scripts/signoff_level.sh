#!/usr/bin/env bash
# Whole sign-off run of one level

set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: signoff_level.sh LEVEL}
jobs=${SIGNOFF_JOBS:-8}
swap_gb=${SIGNOFF_SWAP_GB:-0}
out=build/signoff/$level
log=build/signoff/$level.log
mkdir -p build/signoff

# Add a swap file for the run
# The top's whole run needed up to 83.7 GB at -j 14 (run 320), against 47 GB of memory, and the
# out-of-memory killer ended earlier runs without a verdict. The file is removed on any exit.
swap=""
if [ "$swap_gb" -gt 0 ]; then
  swap=$(readlink -f build)/signoff_swap_$level
  free_gb=$(df --output=avail -BG "$(dirname "$swap")" | tail -1 | tr -dc 0-9)
  if [ "$free_gb" -lt $((swap_gb + 10)) ]; then
    echo "signoff: $level needs a swap file of $swap_gb GB and 10 GB beside it, but only $free_gb GB are free"
    exit 1
  fi
  echo "signoff: adding a swap file of $swap_gb GB at $swap"
  trap 'swapoff "$swap" 2>/dev/null || true; rm -f "$swap"; echo "signoff: swap file removed"' EXIT
  dd if=/dev/zero of="$swap" bs=1M count=$((swap_gb * 1024)) status=none
  chmod 600 "$swap"
  mkswap -q "$swap"
  swapon "$swap"
fi

# Run every check of the level
echo "signoff: $level with -j $jobs into $out"
status=0
signoff run "signoff/$level.toml" -j "$jobs" --out "$out" > "$log" 2>&1 || status=$?
grep -E "SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)" "$log" | tail -1 || echo "signoff: $level gave no verdict (exit $status), see $log"
exit "$status"
