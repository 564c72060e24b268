#!/usr/bin/env bash
# usage: tests/reset_pulse/run.sh FILES.f FOLDER SEED PERIOD [+PLUSARG..]
# One run of the reset pulse testbench, judged from its own log and summed up in one line. It
# passes only on exit 0 with BENCH PASS, no BENCH FAIL and no ERROR line, so that a failed
# assertion of the design fails it. RESET_PULSE_PLUSARGS adds plusargs to every run, such as
# +pulses=0.
set -uo pipefail

files=$1
base=$2
seed=$3
period=$4
shift 4
read -r -a extra <<< "${RESET_PULSE_PLUSARGS:-}"
plusargs=("$@" "${extra[@]}")
name=${period}_seed${seed}
label=pulses
for plusarg in "$@"; do
  name=${name}_${plusarg#+}
  case $plusarg in
    +report_reset=*) label="reports, ${plusarg#+report_reset=}" ;;
  esac
done
folder=$base/${name//=/_}

rm -rf "$folder"
began=$SECONDS
SIMULATION_THREADS=1 tools/simulate.sh "$folder" reset_pulse_tb "$files" +period_ns="$period" +seed="$seed" \
  "${plusargs[@]}"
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
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
  result=pass
fi

line=$(printf '%s ns  seed %-3s  %-15s  %s  %-13s exit %d  %3d s' "$period" "$seed" "$label" "$result" \
  "$verdict" "$status" "$seconds")
if [ $result = fail ]; then
  first=$(grep -m 1 -A 1 '^ERROR' "$log" 2> /dev/null | tr -s ' \n' ' ' | cut -c 1-200)
  line="$line  ${first:-(no ERROR line)}"
fi
echo "$line"
[ $result = pass ]
