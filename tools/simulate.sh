#!/bin/sh
# Simulation for the project's own checks, in four states and without cell timing
files=$1
top=$2
log=$3
exec poppy sim -nospecify --threads 4 -f "$files" --top "$top" > "$log" 2>&1
