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

# A step of the project's own whose miss signoff/pending lists under its
# key is reported as that listed miss, and does not fail the landing.
listed_step() {
  local name="$1"
  local key="$2"
  shift 2
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  elif grep -q "^$key " signoff/pending; then
    passed=$((passed + 1))
    echo "miss  $name  ($((SECONDS - start)) s), listed in signoff/pending as $key"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# function: lock, design, bench, mutants and coverage at every level
for level in spc_top spc_chain spc_basis; do
  step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j "$threads" --out "$out/signoff-$level"
done

# the four-state simulation after reset, and its failure without a reset
step xcheck make xcheck
step xcheck-bad-input make test-xcheck

# the lane schedules and bank maps of every K, and the check's failure
# on a schedule with two lanes on one row
step lane-schedule make lane-schedule
step lane-schedule-bad-input make test-lane-schedule

# the testbench's runs at RTL at every K from 4 to 10 with the workload's
# figures against their goals, and the figure check's failure on a late update
step bench-tones make -j 4 bench-tones
step bench-figures-bad-input make test-bench-figures

# the early-burst rule at K = 10 with uneven sample spacing, at 20 seeds,
# and the check's failure on a break and on logs it cannot read
step early-uneven make early-uneven
step early-uneven-bad-input make test-early-uneven

# the synthesized netlists at K = 8 and K = 6 against the hashes of the
# synthesis that the layouts were built from, and the check's failure on a
# changed netlist
step check-netlists make THREADS="$threads" check-netlists
step k6-check-netlists make THREADS="$threads" k6-check-netlists
step check-netlists-bad-input make test-check-netlists

# layout at full size through detailed routing, fill and GDS: the
# partitions first, then their views, then the top on them
step route-spc_basis make THREADS="$threads" final-spc_basis views-spc_basis
step route-spc_chain make THREADS="$threads" final-spc_chain views-spc_chain
step route-spc_top make THREADS="$threads" final-spc_top

# the bump feed points that sign-off reads match the top's grid
step top-sources make check-top-sources

# each level's last netlist against its RTL, and the check's own failure
# on a bad input; each job of the chain gets ten minutes at most
step equiv-spc_basis make EQUIV_THREADS="$threads" equiv-spc_basis
step equiv-spc_chain make EQUIV_THREADS="$threads" EQUIV_BUDGET_S=600 equiv-spc_chain
step equiv-spc_top make EQUIV_THREADS="$threads" equiv-spc_top
step equiv-bad-input make test-equiv-bad-input
step equiv-bad-multiplier make EQUIV_THREADS="$threads" test-equiv-bad-multiplier
step equiv-read-past-end make test-equiv-read-past-end

# mutants that the bench cannot reach, proved equal to the RTL, and the
# proof's own failure on a patch that changes the design
step equiv-mutants make EQUIV_THREADS="$threads" equiv-mutants
step equiv-mutant-bad-input make EQUIV_THREADS="$threads" test-equiv-mutant-bad-input

# mutants whose differing state assertions rule out in every bench run, and
# each assertion's failure on a copy of the RTL that reaches its state; a
# run takes about two threads
step reach-assertions make -j 2 reach-assertions
step reach-assertions-bad-input make -j 2 test-reach-assertions

# the proof that the capture register's reset value changes no output,
# and its failure on a capture that inverts a bit
step mutant-proof make mutant-proof
step mutant-proof-bad-input make test-mutant-proof

# the finished databases: router and antenna violations, legality,
# supplies, unrouted nets, unconstrained endpoints, unlisted negative slack
step check-final make check-final
step check-final-bad-input make test-check-final

# floorplan, threshold and scan targets of every level
step check-floorplan make check-floorplan
step check-floorplan-bad-input make test-check-floorplan
step check-levels make check-levels
step check-levels-bad-input make test-check-levels

# a scan pattern through every chain of every level
step scan-shift make scan-shift
step scan-shift-bad-input make test-scan-shift

# the flat timing check's failure on a summary with failing ends
step check-flat-bad-input make test-check-flat

# constraints and taps on each placed level
for level in spc_chain spc_basis spc_top; do
  step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/placed.def" -j "$threads" --out "$out/early-$level"
done

# The six-tone derivative: its bench at K = 6, its
# flow to GDS at every level, the floorplan and scan targets of every
# level, placed and final, and constraints and taps on each placed level
step k6-route make THREADS="$threads" k6
# the bench reads the derivative's sources, which the build makes
step k6-function signoff run signoff/spc_top_k6.toml --only lock,design,bench -j "$threads" --out "$out/signoff-spc_top_k6"
step k6-check-final make k6-check-final
step k6-check-levels make k6-check-levels
step k6-scan-shift make k6-scan-shift
step k6-xcheck make k6-xcheck
step k6-equiv-spc_basis make EQUIV_THREADS="$threads" k6-equiv-spc_basis
step k6-equiv-spc_top make EQUIV_THREADS="$threads" k6-equiv-spc_top
step k6-equiv-spc_chain make EQUIV_THREADS="$threads" EQUIV_BUDGET_S=600 k6-equiv-spc_chain
# the derivative's chain survivors that sign-off's prover leaves undecided,
# proved equal at K = 6, and each proof's failure on a changed design
step k6-equiv-mutants make EQUIV_THREADS="$threads" k6-equiv-mutants
step k6-equiv-mutant-bad-input make EQUIV_THREADS="$threads" k6-test-equiv-mutant-bad-input
step k6-mutant-proof make k6-mutant-proof
step k6-mutant-proof-bad-input make test-k6-mutant-proof
for level in spc_chain spc_basis spc_top; do
  step "k6-early-$level" signoff run "signoff/${level}_k6.toml" --early "build/k6/$level/placed.def" -j "$threads" --out "$out/k6-early-$level"
done

# the hand-off views of the main part and of the derivative against the
# manifests of the integration notes, and the check's failure on a folder
# with a file missing and one empty
step handoff make THREADS="$threads" views-spc_top handoff
step handoff-bad-input make test-check-handoff

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
