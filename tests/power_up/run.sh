#!/usr/bin/env bash
# usage: tests/power_up/run.sh FILES.f FOLDER START CASE GRADE
# START is a seed, from which the registers and memory words of the units in POWER_UP_UNITS are
# drawn in two states, or zero for every register at 0. The run is judged from its own log and
# summed up in one line. It passes only on exit 0 with BENCH PASS and no BENCH FAIL.
set -uo pipefail

files=$1
case_name=$4
grade=$5

case $3 in
  zero)
    folder=$2/${case_name}_${grade}_zero
    start="zero"
    settings=(SIMULATION_X_INITIAL=0)
    ;;
  [0-9]*)
    folder=$2/${case_name}_${grade}_seed$3
    start="seed $3"
    if [ -z "${POWER_UP_UNITS:-}" ]; then
      echo "run.sh: POWER_UP_UNITS names no unit to draw" >&2
      exit 2
    fi
    settings=(SIMULATION_X_INITIAL=0 SIMULATION_TWO_STATE=random:$3 "SIMULATION_TWO_STATE_MODULES=$POWER_UP_UNITS")
    ;;
  *)
    echo "run.sh: start $3 is neither a seed nor zero" >&2
    exit 2
    ;;
esac

rm -rf "$folder"
began=$SECONDS
env SIMULATION_THREADS=1 "${settings[@]}" tools/simulate.sh "$folder" demod_tb "$files" \
  +test="$case_name" +period_ns="$grade"
status=$?
seconds=$((SECONDS - began))

log=$folder/simulation.log
verdict="no BENCH line"
if grep -q 'BENCH FAIL' "$log" 2> /dev/null; then
  verdict="BENCH FAIL"
elif grep -qx 'BENCH PASS' "$log" 2> /dev/null; then
  verdict="BENCH PASS"
fi

result=fail
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
  result=pass
fi

line=$(printf '%-12s %s ns  %-6s  %s  %-13s exit %d  %3d s' "$case_name" "$grade" "$start" "$result" \
  "$verdict" "$status" "$seconds")
if [ $result = fail ]; then
  first=$(grep -m 1 '^ERROR' "$log" 2> /dev/null | cut -c 1-160)
  line="$line  ${first:-(no ERROR line)}"
fi
echo "$line"
[ $result = pass ]
