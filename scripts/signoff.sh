#!/usr/bin/env bash
# Builds every level to GDS from the checkout and signs each off, the
# partitions before the top, then runs the project's own checks, the
# netlist stamps of K = 8 and the testbench at every tone count among them,
# and the same for the six-tone derivative, built under build/k6 and signed
# off under its own configurations. Ends with one line of counts; sign-off
# itself prints one verdict for each level.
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

# the synthesized netlists at K = 8 and K = 6 against the hashes of the
# synthesis that the layouts were built from, and the testbench's runs at
# RTL at every K from 4 to 10
step check-netlists make THREADS="$threads" check-netlists
step k6-check-netlists make THREADS="$threads" k6-check-netlists
step bench-tones make -j 4 bench-tones
step early-uneven make early-uneven

# layout of every level, the partitions' views before the top
step build make THREADS="$threads" final-spc_basis views-spc_basis final-spc_chain views-spc_chain final-spc_top
echo "Derivatives included: k6"
step build-k6 make THREADS="$threads" k6

# One whole run at a time, since a run of a partition takes most of the
# memory. The top's check of its levels reads the partitions' runs in
# build/signoff. Only SIGNOFF PASS counts. A run applies the release bars
# (--release), so that an open item fails it, and compares its figures
# with its rows in runs/signoff.csv. Sign-off writes the rows only in a run
# without the release bars: a configuration without rows, or any with
# SIGNOFF_RECORD=1, gets such a run (--record), and its release run waits
# for the rows to be committed.
signed_off() {
  local flags=(--release)
  if [ -n "${SIGNOFF_RECORD:-}" ] || ! grep -q "^$1," runs/signoff.csv; then
    flags=(--record)
  fi
  echo "signoff run signoff/$1.toml -j $threads ${flags[*]}"
  signoff run "signoff/$1.toml" -j "$threads" "${flags[@]}" | tee "$out/verdict-$1.log"
  grep -q '^SIGNOFF PASS' "$out/verdict-$1.log"
}
for level in spc_basis spc_chain spc_top spc_chain_k6 spc_basis_k6 spc_top_k6; do
  step "signoff-$level" signed_off "$level"
  grep '^SIGNOFF' "$out/signoff-$level.log"
done

# the project's own checks
step check-final make check-final
step check-levels make check-levels
step scan-shift make scan-shift
step xcheck make xcheck
step mutant-proof make mutant-proof test-mutant-proof
step flat-timing make THREADS="$threads" check-flat budget-after
step partition-ir make THREADS="$threads" check-partition-ir
step partition-ir-bad-input make THREADS="$threads" test-check-partition-ir
step repeat make THREADS="$threads" repeat-check

# the views for chip integration, the main part's and the derivative's,
# each held to its manifest in the integration notes
step handoff make THREADS="$threads" views-spc_top handoff

# the same on the six-tone derivative's views
step k6-check-final make k6-check-final
step k6-check-levels make k6-check-levels
step k6-scan-shift make k6-scan-shift
step k6-xcheck make k6-xcheck
step k6-flat-timing make THREADS="$threads" k6-check-flat k6-budget-after
step k6-partition-ir make THREADS="$threads" k6-check-partition-ir
step k6-equiv make EQUIV_THREADS="$threads" k6-equiv-spc_basis k6-equiv-spc_top
step k6-equiv-spc_chain make EQUIV_THREADS="$threads" EQUIV_BUDGET_S=600 k6-equiv-spc_chain
step k6-equiv-mutants make EQUIV_THREADS="$threads" k6-equiv-mutants k6-test-equiv-mutant-bad-input
step k6-mutant-proof make k6-mutant-proof test-k6-mutant-proof

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
