#!/usr/bin/env bash
# Bench run in the simulator
# Usage: tools/simulate.sh rtl|netlist FILELIST TOP LOG
set -uo pipefail
kind=$1 filelist=$2 top=$3 log=$4

# netlists run from X with the kit's models and their specify blocks off
options=(--threads "${SIMULATION_THREADS:-4}" --build-threads "${SIMULATION_THREADS:-4}" --seed 1 --timescale 1ns/1ps)
if [ "$kind" = netlist ]; then
    options=(--threads "${SIMULATION_THREADS:-4}" --build-threads "${SIMULATION_THREADS:-4}" --seed 1 --timescale 1ns/10ps -nospecify)
fi
poppy sim -f "$filelist" --top "$top" "${options[@]}" > "$log" 2>&1
