#!/usr/bin/env bash
# Four-state reset simulation in poppy: reset_sim.sh FILES.f TOP SEED LOG
set -u

files=$1
top=$2
seed=$3
log=$4

# The clock-gate cell comes from the kit's own model, read in place; its timing paths are
# switched off because the run has no delays to check.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

poppy sim -f "$files" -v "$cells" --top "$top" --seed "$seed" -nospecify --threads 1 > "$log" 2>&1
