#!/bin/bash
# Four-state simulation hook
# Runs one bench from X without timing, on one thread: 1 file list, 2 top, 3 log.
list=$1
top=$2
log=$3
poppy sim -f "$list" --top "$top" -nospecify --threads 1 > "$log" 2>&1
