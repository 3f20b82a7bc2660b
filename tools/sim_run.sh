#!/usr/bin/env bash
# Four-state simulation run

set -euo pipefail

# Take the file list and the top, then any plusargs
files=$1
top=$2
shift 2

# Run from X with the seed pinned, so that runs repeat
exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --seed 1 "$@"
