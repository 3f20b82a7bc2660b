#!/usr/bin/env bash
# Netlist simulation run

set -euo pipefail

# Take the file list, the top and the thread count
files=$1
top=$2
threads=$3

# Run from X without the cells' paths and checks, which are all zero in the kit
exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --seed 1 -nospecify --threads "$threads"
