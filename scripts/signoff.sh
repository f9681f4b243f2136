#!/usr/bin/env bash
# Builds every level to GDS from the checkout and signs each off, the
# partitions before the top, then runs the project's own checks. Ends with
# one line of counts; sign-off itself prints one verdict for each level.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff_logs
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

# layout of every level, the partitions' views before the top
step build make THREADS="$threads" final-spc_basis views-spc_basis final-spc_chain views-spc_chain final-spc_top

# One whole run at a time, since a run of a partition takes most of the
# memory. The top's check of its levels reads the partitions' runs in
# build/signoff. Only SIGNOFF PASS counts, so an open or partial verdict
# fails the step. Each run's figures go to runs/signoff.csv.
signed_off() {
  signoff run "signoff/$1.toml" -j "$threads" --record | tee "$out/verdict-$1.log"
  grep -q '^SIGNOFF PASS' "$out/verdict-$1.log"
}
for level in spc_chain spc_basis spc_top; do
  step "signoff-$level" signed_off "$level"
  grep '^SIGNOFF' "$out/signoff-$level.log"
done

# the project's own checks
step check-final make check-final
step check-levels make check-levels
step scan-shift make scan-shift
step xcheck make xcheck
step flat-timing make THREADS="$threads" check-flat budget-after
step partition-ir make THREADS="$threads" check-partition-ir
step partition-ir-bad-input make THREADS="$threads" test-check-partition-ir
step repeat make THREADS="$threads" repeat-check

# the views for chip integration, held to the manifest of the integration
# notes
step handoff make THREADS="$threads" views-spc_top handoff

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
