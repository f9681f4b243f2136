#!/bin/bash
# four-state simulation of spc_top from unknown registers: no control output
# may be unknown once both resets have acted
# usage: make xcheck, or make xcheck XCHECK_ARGS="RTL_DIR BUILD_DIR"
# XCHECK_CHAIN_NETLIST names a routed netlist of spc_chain (an ECO's) that
# then stands for the chain's RTL in all four placements, with the kit's
# cell models, each LVT and SLVT cell taken as its RVT twin. scan_out is
# then left out of the check (see xcheck.sv). XCHECK_DEFINES lists the
# defines of a part built at another size (SPC_TONES=6).
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
build=${2:-build/xcheck}
simulator=${XCHECK_SIMULATOR:?run it from make xcheck, which names the simulator}
mkdir -p "$build"

list="$build/files.f"
chain=("$rtl"/chain/*.sv)
cells=(models/ICGx1_ASAP7_75t_R.sv)
netlist=${XCHECK_CHAIN_NETLIST:-}
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "xcheck: no netlist $netlist"
    exit 1
  fi
  platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/spc_chain.v"
  chain=("$build/spc_chain.v")
  echo '`define XCHECK_NETLIST' > "$build/netlist.svh"
  chain+=("$build/netlist.svh")
  cells=("$platform"/verilog/stdcell/empty.v "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
fi

# the defines go first in the list, ahead of the package that reads them
: > "$list"
if [ -n "${XCHECK_DEFINES:-}" ]; then
  for define in $XCHECK_DEFINES; do
    name=${define%%=*}
    value=${define#"$name"}
    echo "\`define $name ${value#=}"
  done > "$build/defines.svh"
  echo "$build/defines.svh" > "$list"
fi
ls models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv \
   "${cells[@]}" "$rtl"/spc_pkg.sv "$rtl"/common/*.sv "${chain[@]}" \
   "$rtl"/basis/*.sv "$rtl"/top/*.sv scripts/xcheck.sv >> "$list"

log="$build/xcheck.log"
status=0
$simulator "$list" > "$log" 2>&1 || status=$?
tail -n 12 "$log"

# a run that stops before its verdict fails
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck failed, see $log"
  exit 1
fi
