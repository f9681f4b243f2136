#!/usr/bin/env bash
# Runs one layout stage twice from the same input database, each time in a
# folder of its own, and compares the files that the two runs wrote.
# Usage: repeat_stage.sh "PNR COMMAND" LEVEL SCRIPT INPUT OUTPUT..
# FIRST_THREADS and SECOND_THREADS set the two runs' thread counts (8 each
# unless set). SECOND_INPUT gives the second run another input database,
# which must make the check fail.
set -eu
pnr="$1"
level="$2"
script="$3"
input="$4"
shift 4
outputs=("$@")

work="build/repeat/$level"
rm -rf "$work"
mkdir -p "$work"
cp "build/$level/$input" "$work/$input"
for run in first second; do
  mkdir -p "$work/$run/reports"
  if [ "$run" = first ]; then
    threads="${FIRST_THREADS:-8}"
    cp "$work/$input" "$work/$run/$input"
  else
    threads="${SECOND_THREADS:-8}"
    cp "${SECOND_INPUT:-$work/$input}" "$work/$run/$input"
  fi
  pnr_run="${pnr/-threads [0-9]*/-threads $threads}"
  echo "repeat: $level $script, $run run at $threads threads"
  STAGE_BUILD="$work/$run" LEVEL="$level" $pnr_run -log "$work/$run/stage.log" "$script" > /dev/null
done

status=0
for output in "${outputs[@]}"; do
  for run in first second; do
    if [ ! -s "$work/$run/$output" ]; then
      echo "repeat: $run run wrote no $output"
      exit 1
    fi
  done
  first=$(sha256sum < "$work/first/$output" | cut -d' ' -f1)
  second=$(sha256sum < "$work/second/$output" | cut -d' ' -f1)
  if [ "$first" = "$second" ]; then
    echo "repeat: $output equal, sha256 $first"
  else
    echo "repeat: $output differs, sha256 $first and $second"
    status=1
  fi
done
exit $status
