#!/bin/bash
# usage: bench_tones.sh K OUT_DIR, from make bench-tones
set -uo pipefail

cd "$(dirname "$0")/.."
tones=$1
out=$2
simulator=${BENCH_SIMULATOR:?run it from make bench-tones, which names the simulator}
rm -rf "$out"
mkdir -p "$out"

cp -r rtl "$out/rtl"
sed -i "s/localparam int TONES = [0-9]*;/localparam int TONES = $tones;/" "$out/rtl/spc_pkg.sv"
grep -q "localparam int TONES = $tones;" "$out/rtl/spc_pkg.sv" || { echo "no TONES in spc_pkg"; exit 1; }

ls models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_R.sv \
   "$out"/rtl/spc_pkg.sv "$out"/rtl/common/*.sv "$out"/rtl/chain/*.sv "$out"/rtl/basis/*.sv "$out"/rtl/top/*.sv \
   tb/spc_model_pkg.sv tb/spc_bench_pkg.sv tb/spc_axi_master.sv tb/spc_dfe_driver.sv tb/spc_out_monitor.sv \
   tb/spc_tb.sv > "$out/files.f"

# the runs that sign-off lists for spc_top, each a line of plusargs, and
# the runs kept for the tone count alone
extra_runs=("+test=midburst")
python3 -c 'import json; [print(run) for run in json.load(open("designs/spc_top.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
printf '%s\n' "${extra_runs[@]}" >> "$out/runs.txt"

number=0
while read -r plusargs; do
  number=$((number + 1))
  log="$out/run$number.log"
  status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $simulator "$out/files.f" $plusargs > "$log" 2>&1 || status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  errors=$(grep -E '^run .*errors' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    first=$(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR: [^ ]* //')
    echo "K=$tones FAIL $plusargs (${seconds} s): ${errors:-no verdict}; first: ${first:-none}"
  else
    echo "K=$tones pass $plusargs (${seconds} s): $errors"
  fi
done < "$out/runs.txt" | tee "$out/results.txt"
failed=$(grep -c ' FAIL ' "$out/results.txt" || true)
echo "K=$tones: $(wc -l < "$out/runs.txt") runs, $failed failed"

# the workload run's figures
workload=$(grep -n -x -m 1 -- '+test=workload' "$out/runs.txt" | cut -d : -f 1)
figures=0
bash scripts/bench_figures.sh "$out/run${workload:-0}.log" "K=$tones" || figures=1
[ "$failed" -eq 0 ] && [ "$figures" -eq 0 ]
