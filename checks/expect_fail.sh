#!/usr/bin/env bash
# usage: checks/expect_fail.sh LOG PATTERN COMMAND..
# Passes only when COMMAND fails and its output holds PATTERN, so that a crash is not taken for
# the fault being found.
set -uo pipefail

log=$1
pattern=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "expected failure: the check passed a bad input"
  exit 1
fi
if ! grep -qF -- "$pattern" "$log"; then
  echo "expected failure: exit $status without '$pattern'"
  exit 1
fi
echo "expected failure: seen (exit $status)"
