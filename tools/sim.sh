#!/bin/sh
# Usage: sim.sh FILELIST TOP SEED [PLUSARGS]
set -eu

file_list=$1
top=$2
seed=$3
shift 3

exec poppy sim -f "$file_list" --top "$top" --seed "$seed" \
  --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
