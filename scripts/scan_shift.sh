#!/bin/bash
# scan shift simulation of one level's stitched netlist: every chain must
# return its own input after exactly the flops that the stitching reported
# usage: scan_shift.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST..], from
#        make scan-shift; at spc_top the partitions' netlists follow the top's
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST..]" >&2
  exit 2
fi
level=$1
out=$2
shift 2
simulator=${SCAN_SIMULATOR:?run it from make scan-shift, which names the simulator}
mkdir -p "$out"
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "scan shift of $level: no netlist $netlist"
    exit 1
  fi
done
if [ "$level" = spc_top ] && [ $# -ne 3 ]; then
  echo "scan shift of spc_top: name the top's, spc_chain's and spc_basis's netlists"
  exit 1
fi
echo "scan shift of $level: $*"

# Expected lengths, chain by chain, from the stitching reports. The top's
# scan bits are its own chains, then those of u_chain0 to u_chain3, then
# those of u_basis. SCAN_CHAIN_BUILD names another folder of spc_chain's
# layout (an ECO's), whose report then counts for the level spc_chain and
# for the top's four placements.
chain_build=${SCAN_CHAIN_BUILD:-$build/spc_chain}
if [ "$level" = spc_chain ]; then
  reports=($chain_build/reports/scan_chains.txt)
else
  reports=($build/$level/reports/scan_chains.txt)
fi
if [ "$level" = spc_top ]; then
  chain_report=$chain_build/reports/scan_chains.txt
  reports+=($chain_report $chain_report $chain_report $chain_report $build/spc_basis/reports/scan_chains.txt)
fi
awk '{ for (i = 1; i < NF; i++) if ($i == "flops") printf "%x\n", $(i + 1) }' "${reports[@]}" > "$out/expected.hex"
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$1" | head -n 1)
if [ -z "$width" ]; then
  echo "no scan_in vector in $1"
  exit 1
fi
chains=$((width + 1))
stitched=0
for length in $(cat "$out/expected.hex"); do
  stitched=$((stitched + 16#$length))
done

# scan flops in the netlists, each partition counted once a placement
flops=$(grep -c '^ *SDFH' "$1" || true)
if [ "$level" = spc_top ]; then
  for partition in spc_chain:$2 spc_basis:$3; do
    placements=$(grep -c "^ *${partition%%:*} " "$1" || true)
    own=$(grep -c '^ *SDFH' "${partition#*:}" || true)
    flops=$((flops + placements * own))
  done
fi
echo "scan shift of $level: $chains chains, $stitched flops stitched, $flops scan flops in the netlist"

# The kit models cells of the regular threshold only, so the copy takes
# every LVT and SLVT cell as its RVT twin, which has the same function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$@" > "$out/netlist.v"

{
  echo "\`define SCAN_DUT $level"
  echo "\`define SCAN_CHAINS $chains"
  echo "\`define SCAN_EXPECTED \"$out/expected.hex\""
  if [ "$level" = spc_top ]; then
    echo "\`define SCAN_TWO_CLOCKS"
  fi
} > "$out/level.svh"

ls "$platform"/verilog/stdcell/empty.v "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
   models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv > "$out/files.f"
echo "$out/level.svh" >> "$out/files.f"
echo "$out/netlist.v" >> "$out/files.f"
echo tb/scan_shift_tb.sv >> "$out/files.f"

log="$out/scan_shift.log"
status=0
$simulator "$out/files.f" > "$log" 2>&1 || status=$?
grep '^scan' "$log" > "$out/summary.txt" || true
tail -n 6 "$log"

# a run that stops before its verdict fails, and so does a chain list that
# leaves out scan flops
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan shift of $level failed, see $log"
  exit 1
fi
if [ "$stitched" -ne "$flops" ]; then
  echo "scan shift of $level: the reports stitch $stitched flops, the netlist has $flops"
  exit 1
fi
echo "scan shift of $level passed"
