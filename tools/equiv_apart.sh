#!/usr/bin/env bash
# Proves every module that scripts/box_modules.tcl took out of a netlist
# against its RTL, one eqcheck job a module, with one reference from gatesyn
# for each set of parameters. DIR/in/net.v is the hierarchical netlist.
# Exit 0 only if every job passes; with "difference" as third word, only if
# one job finds a difference and none ends otherwise.
# usage: tools/equiv_apart.sh DIR MODULES [pass|difference]
# environment: GATESYN EQCHECK EQUIV_LIBS EQUIV_LIBERTY EQUIV_BUDGET_S
#   EQUIV_THREADS RTL
set -u
dir="$1"
modules="$2"
expect="${3:-pass}"
template=tools/equiv_apart.yaml

index=0
passed=0
different=0
other=0
while IFS=$'\t' read -r -a fields; do
  module="${fields[0]}"
  box="${fields[1]}"
  base="${box%__*}"
  index=$((index + 1))

  # reference of the module with the box's parameters
  if [ ! -f "$dir/in/$box.v" ]; then
    parameters=()
    for parameter in "${fields[@]:2}"; do
      parameters+=(-G "$parameter")
    done
    libraries=()
    for library in $EQUIV_LIBS; do
      libraries+=(--lib "$library")
    done
    if ! $GATESYN ref --top "$base" "${libraries[@]}" "${parameters[@]}" --findings "$dir/in/$box.findings.txt" \
        -o "$dir/in/$box.v" $RTL > "$dir/ref_$box.log" 2>&1; then
      tail "$dir/ref_$box.log"
      exit 1
    fi
    if grep -H '^x Index' "$dir/in/$box.findings.txt"; then
      echo "a read can pass the end of an array"
      exit 1
    fi
  fi

  sed -e "s|@GOLDEN@|in/$box.v|g" -e "s|@BASE@|$base|" -e "s|@MODULE@|$module|" -e "s|@INDEX@|$index|" \
    -e "s|@LIBERTY@|$EQUIV_LIBERTY|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    "$template" > "$dir/job_$index.yaml"

  # eqcheck refuses a path through a link, so it runs in the real folder
  (cd "$(realpath "$dir")" && $EQCHECK --config "job_$index.yaml" > "run_$index.log" 2>&1)
  status=$?
  verdict=$(sed -n 's/.*Verdict: \([^(]*\) (exit.*/\1/p' "$dir/run_$index.log" | tail -1)
  echo "$module ($base $(echo "${fields[@]:2}")): exit $status, ${verdict:-no verdict}"
  case $status in
    0) passed=$((passed + 1)) ;;
    1) different=$((different + 1)) ;;
    *) other=$((other + 1)) ;;
  esac
done < "$modules"

echo "modules: $passed passed, $different different, $other without an answer"
if [ "$index" -eq 0 ]; then
  echo "no module to prove in $modules"
  exit 1
fi
if [ "$expect" = difference ]; then
  [ "$different" -gt 0 ] && [ "$other" -eq 0 ]
else
  [ "$passed" -eq "$index" ]
fi
