#!/bin/bash
# usage: bench_figures.sh LOG LABEL
# the four figures of a workload run against the goals of the requirements
set -uo pipefail

log=$1
label=$2
failed=0

check() {
  local name=$1 limit=$2 value
  value=$(grep -E "^FIGURE $name " "$log" | tail -n 1 | cut -d ' ' -f 3)
  if ! [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$label FIGURE FAIL $name: no value in $log"
    failed=1
  elif awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value > 0 && value <= limit) }'; then
    echo "$label FIGURE pass $name $value (at most $limit)"
  else
    echo "$label FIGURE FAIL $name $value (more than $limit, or none)"
    failed=1
  fi
}

[ -s "$log" ] || { echo "$label FIGURE FAIL: no log $log"; exit 1; }
check cycles_per_sample 5
check cycles_per_update 80
check sample_latency_cycles 16
check update_latency_cycles 60
exit $failed
