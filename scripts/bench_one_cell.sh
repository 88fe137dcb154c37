#!/usr/bin/env bash
# Runs the top-level bench on a copy of the RTL built with one multiply-subtract cell per tile
#   scripts/bench_one_cell.sh [OUT_DIR]
root=$(cd "$(dirname "$0")/.." && pwd)
exec bash "$root/scripts/bench_cells.sh" 1 "${1:-$root/build/one_cell}"
