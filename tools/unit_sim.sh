#!/usr/bin/env bash
# Testbench run in poppy on one thread: unit_sim.sh TOP SEED LOG FILES... [+PLUSARGS]
set -u

top=$1
seed=$2
log=$3
shift 3

# The clock-gate cell comes from the kit's own model, read as a library so that a bench without
# a clock gate does not take it as a top; its timing paths are off because the run has no delays.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

poppy sim "$@" -v "$cells" -nospecify --top "$top" --seed "$seed" --threads 1 > "$log" 2>&1
