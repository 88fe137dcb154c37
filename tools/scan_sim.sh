#!/usr/bin/env bash
# Scan shift simulation in poppy: scan_sim.sh FILES.f LOG [THREADS]
set -u

files=$1
log=$2
threads=${3:-4}

# The netlist starts from X, with the kit's cell models and their specify blocks off.
poppy sim -f "$files" --top scan_shift_tb -nospecify --threads "$threads" > "$log" 2>&1
