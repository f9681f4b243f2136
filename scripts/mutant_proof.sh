#!/bin/bash
# Proof that a mutant of sign-off's mutant check changes no output of its
# module: the module's RTL against a copy with the mutant's patch, both
# from a start of zeros, every input free in every cycle (resets included),
# by property directed reachability on a miter of the two. Exits 0 when
# the outputs are proved equal, and 1 on a difference or when the proof
# does not finish.
# usage: mutant_proof.sh RTL_DIR PATCH MODULE OUT_DIR
# MUTANT_DEFINES (NAME=VALUE ...) sets macros for both copies, such as
# SPC_TONES=6 for the six-tone derivative.
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 4 ]; then
  echo "usage: mutant_proof.sh RTL_DIR PATCH MODULE OUT_DIR" >&2
  exit 2
fi
rtl=$1
patch_file=$2
module=$3
out=$4
rm -rf "$out"
mkdir -p "$out/mutant"
cp -r "$rtl" "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < "$patch_file"

# the mutated copy's module under another name, so that both can stand in
# one design
file=$(grep -l "^module $module\b" "$out"/mutant/rtl/*/*.sv)
sed -i "s/^module $module\b/module ${module}_mutant/" "$file"

defines=""
for define in ${MUTANT_DEFINES:-}; do
  defines="$defines -D $define"
done

sources() {
  echo "$1/spc_pkg.sv $(ls "$1"/common/*.sv "$1"/chain/*.sv | tr '\n' ' ')"
}
cat > "$out/miter.ys" <<YOSYS
read_slang$defines $(sources "$rtl") --top $module
hierarchy -top $module
proc
flatten
memory -nomap
memory_map
opt_clean
rename $module gold
design -stash gold
read_slang$defines $(sources "$out/mutant/rtl") --top ${module}_mutant
hierarchy -top ${module}_mutant
proc
flatten
memory -nomap
memory_map
opt_clean
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold ${module}_mutant miter
hierarchy -top miter
flatten
async2sync
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
opt_clean
aigmap
write_aiger -zinit $out/miter.aig
YOSYS
if ! TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/miter.ys" > /dev/null 2>&1; then
  echo "mutant proof of $module: the miter was not built, see $out/yosys.log"
  exit 1
fi
status=0
timeout 600 yosys-abc -c "read_aiger $out/miter.aig; print_stats; pdr" > "$out/pdr.log" 2>&1 || status=$?
tail -n 1 "$out/pdr.log"
if [ "$status" -eq 0 ] && grep -q '^Property proved' "$out/pdr.log"; then
  echo "MUTANT EQUAL: $module with $(basename "$patch_file") changes no output"
  exit 0
fi
if grep -q 'was asserted in frame' "$out/pdr.log"; then
  echo "MUTANT DIFFERS: $module with $(basename "$patch_file") changes an output"
else
  echo "MUTANT UNDECIDED: $module with $(basename "$patch_file"), exit $status, see $out/pdr.log"
fi
exit 1
