#!/bin/bash
# usage: weight_pairs.sh SOURCE_DIR OUT_DIR, with BENCH_SIMULATOR and BENCH_ERROR
# as tools/tools.mk sets them
set -uo pipefail

cd "$(dirname "$0")/.."
source_dir=$1
out=$2
simulator=${BENCH_SIMULATOR:?give the simulator of tools/tools.mk as BENCH_SIMULATOR}
error_pattern=${BENCH_ERROR:?give the error pattern of tools/tools.mk as BENCH_ERROR}
rm -rf "$out"
mkdir -p "$out"

# packages ahead of the files that import them
{
  ls "$source_dir"/models/fakeram7_128x64.sv "$source_dir"/models/fakeram7_256x32.sv \
     "$source_dir"/models/fakeregfile_64x64.sv "$source_dir"/models/ICGx1_ASAP7_75t_R.sv
  ls "$source_dir"/rtl/spc_pkg.sv
  ls "$source_dir"/rtl/common/*.sv "$source_dir"/rtl/chain/*.sv "$source_dir"/rtl/basis/*.sv "$source_dir"/rtl/top/*.sv
  for name in spc_model_pkg spc_bench_pkg spc_axi_master spc_dfe_driver spc_out_monitor spc_tb; do
    ls "$source_dir/tb/$name.sv"
  done
} > "$out/files.f" 2> "$out/missing.txt"
if [ -s "$out/missing.txt" ]; then
  echo "weight_pairs FAIL on $source_dir: sources missing, $(head -n 1 "$out/missing.txt")"
  exit 1
fi

log="$out/weight_pairs.log"
status=0
$simulator "$out/files.f" +test=weight_pairs > "$log" 2>&1 || status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
summary=$(grep -E '^run weight_pairs' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  first=$(grep -m 1 -E "$error_pattern" "$log")
  echo "weight_pairs FAIL on $source_dir: ${summary:-no verdict, exit $status}; first: ${first:-none}"
  exit 1
fi
echo "weight_pairs PASS on $source_dir: $summary"
