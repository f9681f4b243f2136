#!/usr/bin/env bash
# runs every check of a landing and ends with one line of counts
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# function: lock, design, bench and mutants at every level
for level in spc_top spc_chain spc_basis; do
  step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants -j "$threads" --out "$out/signoff-$level"
done

# the four-state simulation after reset
step xcheck make xcheck

# layout at full size, as far as the flow goes
step layout-spc_basis make THREADS="$threads" spc_basis
step layout-spc_chain make THREADS="$threads" spc_chain
step layout-spc_top make THREADS="$threads" spc_top

# the partitions on through clock tree, routing and GDS; the top is not
# routed yet
step route-spc_basis make THREADS="$threads" final-spc_basis
step route-spc_chain make THREADS="$threads" final-spc_chain

# floorplan and scan targets, and the check's own failure on a bad input
step check-floorplan make check-floorplan
step check-floorplan-bad-input make test-check-floorplan

# constraints and taps on each placed level
for level in spc_chain spc_basis spc_top; do
  step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/placed.def" -j "$threads" --out "$out/early-$level"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
