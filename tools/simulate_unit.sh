#!/bin/sh
# ----------------------------------------------------------------------
# simulate_unit.sh   Unit testbench run in the four-state simulator
# ----------------------------------------------------------------------
# simulate_unit.sh FILE_LIST TOP SEED [PARAMETERS] [PLUSARGS]

file_list=$1
top=$2
seed=$3
shift 3

exec poppy sim -F "$file_list" --top "$top" --seed "$seed" --threads 1 "$@"
