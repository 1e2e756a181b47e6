#!/usr/bin/env bash
# gate-level simulation hook: gatesim.sh THREADS TOP SEED FILE_LIST
# specify blocks are off, so the netlists run on zero-delay cell models
set -euo pipefail
threads=$1
top=$2
seed=$3
list=$4
exec poppy sim --threads "$threads" -nospecify --timescale 1ns/1ps --top "$top" --seed "$seed" -f "$list"
