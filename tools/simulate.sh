#!/usr/bin/env bash
# usage: tools/simulate.sh FOLDER TOP FILES.f [+PLUSARG..]
# Four-state run from X, with specify blocks off so that the kit's cell models run without delays.
# The log is FOLDER/simulation.log, and the exit status is the simulator's.
set -uo pipefail

folder=$1
top=$2
files=$3
shift 3

mkdir -p "$folder"
poppy sim -f "$files" --top "$top" --seed 1 --threads 4 \
  --timescale 1ns/1ps -nospecify "$@" \
  > "$folder/simulation.log" 2>&1
