#!/usr/bin/env bash
# Netlist simulation hook
set -euo pipefail

# bench module and file list, then the bench's plusargs
bench=$1
list=$2
shift 2

# Four states from power-up. The kit's cell models carry zero delays, so
# their specify blocks are left out.
exec "${SIM:-poppy}" sim -f "$list" --top "$bench" -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" "$@"
