#!/usr/bin/env bash
# usage: tests/frames/run_case.sh FOLDER FILES.f CASE PERIOD_NS
# The locked testbench on one case; passes only on BENCH PASS without a BENCH FAIL.
set -uo pipefail

folder=$1/$3_$4
SIMULATION_X_INITIAL=0 tools/simulate.sh "$folder" demod_tb "$2" "+test=$3" "+period_ns=$4"
status=$?
grep -v '^- ' "$folder/simulation.log" | tail -3
if grep -q 'BENCH FAIL' "$folder/simulation.log"; then
  echo "$3 at $4 ns: BENCH FAIL"
  exit 1
fi
test $status -eq 0 && grep -qx 'BENCH PASS' "$folder/simulation.log"
