#!/bin/bash
# four-state simulation of spc_top from unknown registers: no control output
# may be unknown once both resets have acted
# usage: make xcheck, or make xcheck XCHECK_ARGS="RTL_DIR BUILD_DIR"
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
build=${2:-build/xcheck}
simulator=${XCHECK_SIMULATOR:?run it from make xcheck, which names the simulator}
mkdir -p "$build"

list="$build/files.f"
ls models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv \
   models/ICGx1_ASAP7_75t_R.sv "$rtl"/spc_pkg.sv "$rtl"/common/*.sv "$rtl"/chain/*.sv \
   "$rtl"/basis/*.sv "$rtl"/top/*.sv scripts/xcheck.sv > "$list"

log="$build/xcheck.log"
status=0
$simulator "$list" > "$log" 2>&1 || status=$?
tail -n 12 "$log"

# a run that stops before its verdict fails
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck failed, see $log"
  exit 1
fi
