#!/usr/bin/env bash
# four-state simulation hook: sim_four_state.sh THREADS TOP SEED FILES... [-v LIBRARY ...]
set -euo pipefail
threads=$1
top=$2
seed=$3
shift 3
exec poppy sim --threads "$threads" --timescale 1ns/1ps --top "$top" --seed "$seed" "$@"
