#!/usr/bin/env bash
# usage: tools/simulate.sh FOLDER TOP FILES.f [NAME=VALUE..] [+PLUSARG..]
# Four-state run from X, with specify blocks off so that the kit's cell models run without delays.
# NAME=VALUE overrides a parameter of TOP. SIMULATION_THREADS caps the threads of the build and
# of the run (4 if unset).
# SIMULATION_X_INITIAL=0 starts every register at 0 instead of X, as the sign-off's bench runs do.
# SIMULATION_TWO_STATE (0, 1 or random:SEED) runs every instance of the modules listed in
# SIMULATION_TWO_STATE_MODULES, and everything below them, in two states from that start. With
# random:SEED the registers and memory words are drawn from SEED. The rest keeps the start above.
# The log is FOLDER/simulation.log, and the exit status is the simulator's.
set -uo pipefail

folder=$1
top=$2
files=$3
shift 3

arguments=()
for argument in "$@"; do
  case $argument in
    +*) arguments+=("$argument") ;;
    [A-Za-z_]*=*) arguments+=("-G$argument") ;;
    *) echo "simulate.sh: $argument is neither NAME=VALUE nor +PLUSARG" >&2; exit 2 ;;
  esac
done

mkdir -p "$folder"
threads=${SIMULATION_THREADS:-4}
start=()
if [ -n "${SIMULATION_X_INITIAL:-}" ]; then
  start=(--x-initial "$SIMULATION_X_INITIAL")
fi

two_state=()
if [ -n "${SIMULATION_TWO_STATE:-}" ]; then
  if [ -z "${SIMULATION_TWO_STATE_MODULES:-}" ]; then
    echo "simulate.sh: SIMULATION_TWO_STATE is set without SIMULATION_TWO_STATE_MODULES" >&2
    exit 2
  fi
  two_state=(--two-state="$SIMULATION_TWO_STATE")
  for module in $SIMULATION_TWO_STATE_MODULES; do
    two_state+=(--two-state-module "$module")
  done
fi

poppy sim -f "$files" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps -nospecify "${start[@]}" "${two_state[@]}" "${arguments[@]}" \
  > "$folder/simulation.log" 2>&1
