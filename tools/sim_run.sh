#!/usr/bin/env bash
# Simulation run with poppy
set -uo pipefail

top=$1
file_list=$2
log=$3

# Simulate in four states without specify blocks, from a Verilog command file of sources, -v libraries,
# +incdir+ and +define+ lines. The cell models carry their own clock-to-output delay.
poppy sim --threads "${SIM_THREADS:-4}" -nospecify --timescale 1ns/1ps -f "$file_list" --top "$top" 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
