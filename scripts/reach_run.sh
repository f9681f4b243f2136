#!/bin/bash
# usage: reach_run.sh RTL_DIR OUT_DIR RUN, from make reach-assertions and
# make test-reach-assertions. RUN is the number of a run of spc_top's bench
# in designs/spc_top.json, or the plusargs of a run.
set -uo pipefail

cd "$(dirname "$0")/.."
rtl=$1
out=$2
shift 2
simulator=${REACH_SIMULATOR:?run it from make reach-assertions, which names the simulator}
error=${REACH_ERROR:?run it from make reach-assertions, which gives the pattern of an error report}
rm -rf "$out"
mkdir -p "$out"

if [[ "$1" =~ ^[0-9]+$ ]]; then
  plusargs=$(python3 -c 'import json, sys; print(json.load(open("designs/spc_top.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' "$1") \
    || { echo "FAIL run $1: not a run of spc_top's bench"; exit 1; }
else
  plusargs="$*"
fi

ls models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_R.sv \
   "$rtl"/spc_pkg.sv "$rtl"/common/*.sv "$rtl"/chain/*.sv "$rtl"/basis/*.sv "$rtl"/top/*.sv \
   tb/spc_model_pkg.sv tb/spc_bench_pkg.sv tb/spc_axi_master.sv tb/spc_dfe_driver.sv tb/spc_out_monitor.sv \
   tb/spc_tb.sv tb/reach/*.sv > "$out/files.f" || { echo "FAIL $plusargs: a source is missing"; exit 1; }

log="$out/run.log"
status=0
# shellcheck disable=SC2086
$simulator "$out/files.f" $plusargs > "$log" 2>&1 || status=$?

# a run passes with exit 0, BENCH PASS as its last verdict and no error
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
errors=$(grep -c -E "$error" "$log")
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
  echo "FAIL $plusargs: exit $status, ${verdict:-no verdict}, $errors error lines"
  grep -m 5 -E "$error" "$log"
  exit 1
fi
echo "pass $plusargs"
