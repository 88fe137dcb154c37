#!/usr/bin/env bash
# Unit simulation in poppy: unit_sim.sh TOP SEED LOG FILES...
set -u

top=$1
seed=$2
log=$3
shift 3

poppy sim "$@" --top "$top" --seed "$seed" --threads 1 > "$log" 2>&1
