#!/bin/bash
# Runs one testbench in poppy, four-state from X. The cells' specify blocks are off, so a
# netlist switches in zero time. A fourth argument names a file of plusargs.
set -u
files=$1
top=$2
log=$3
plusargs=()
if [ $# -ge 4 ]; then
  plusargs=(-f "$4")
fi
poppy sim -f "$files" --top "$top" --seed 1 --threads 4 --timescale 1ns/1ps -nospecify "${plusargs[@]}" > "$log" 2>&1
