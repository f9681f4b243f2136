#!/bin/bash
# usage: early_uneven.sh OUT_DIR [LOG..], from make early-uneven
# runs the early_uneven case at K = 10 at bench seeds 1 to EARLY_SEEDS and
# counts the chain bursts that break the early-burst rule; it fails on a break
# and on a run that it cannot read. Given logs, it reads them in place of
# runs, the n-th as seed n, without their exit status.
set -uo pipefail

out=$(realpath -m "$1")
shift
logs=()
for log in "$@"; do
  logs+=("$(realpath -m "$log")")
done
cd "$(dirname "$0")/.."
seeds=${EARLY_SEEDS:-20}
bursts=${EARLY_BURSTS:-4}
spread=5
tones=10
error=${BENCH_ERROR:?run it from make early-uneven, which gives the pattern of an error report}
[[ "$seeds" =~ ^[1-9][0-9]*$ && "$bursts" =~ ^[1-9][0-9]*$ ]] || { echo "no seeds or no bursts"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

if [ "${#logs[@]}" -eq 0 ]; then
  simulator=${BENCH_SIMULATOR:?run it from make early-uneven, which names the simulator}
  cp -r rtl "$out/rtl"
  sed -i "s/localparam int TONES = [0-9]*;/localparam int TONES = $tones;/" "$out/rtl/spc_pkg.sv"
  grep -q "localparam int TONES = $tones;" "$out/rtl/spc_pkg.sv" || { echo "no TONES in spc_pkg"; exit 1; }
  ls models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_R.sv \
     "$out"/rtl/spc_pkg.sv "$out"/rtl/common/*.sv "$out"/rtl/chain/*.sv "$out"/rtl/basis/*.sv "$out"/rtl/top/*.sv \
     tb/spc_model_pkg.sv tb/spc_bench_pkg.sv tb/spc_axi_master.sv tb/spc_dfe_driver.sv tb/spc_out_monitor.sv \
     tb/spc_tb.sv > "$out/files.f" || { echo "a source is missing"; exit 1; }
else
  seeds=${#logs[@]}
fi

# Each error of a run must be a break of the rule, or a wrong output or
# register read of a chain that broke in that burst or before it. A break
# leaves an update sample unused, so the model's weights for that chain go
# astray from there on. Output mismatches past the monitor's print limit are
# counted in the verdict without a line.
read_log() {
  python3 - "$1" "$2" "$bursts" "$error" <<'END'
import re, sys
log, status, bursts, error = sys.argv[1], sys.argv[2], int(sys.argv[3]), re.compile(sys.argv[4])
try:
    lines = open(log, errors="replace").read().splitlines()
except OSError as reason:
    sys.exit(f"FAIL cannot read the log: {reason.strerror}")

verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)$", line)]
counts = [match for match in (re.match(r"run lead: \d+ cycles, (\d+) errors$", line) for line in lines) if match]
if not verdicts or not counts:
    sys.exit(f"FAIL no verdict line (exit {status or 'unknown'})")
if status and (verdicts[-1] == "BENCH PASS") != (status == "0"):
    sys.exit(f"FAIL {verdicts[-1]} with exit {status}")
errors = int(counts[-1].group(1))

starts = {}
resumed = 0
for number, line in enumerate(lines):
    match = re.match(r"early_uneven burst (\d+): strobe at cycle \d+", line)
    if match:
        starts[int(match.group(1))] = number
    if re.match(r"early_uneven burst \d+: chain [0-3] cancels again from sample \d+$", line):
        resumed += 1
if sorted(starts) != list(range(bursts)) or resumed != 4 * bursts:
    sys.exit(f"FAIL {len(starts)} of {bursts} bursts started, {resumed} of {4 * bursts} chain bursts cancelled again")

breaks = {}
others = []
for number, line in enumerate(lines):
    if not error.search(line):
        continue
    match = re.search(r"early_uneven burst (\d+): chain ([0-3]) samples \d+ to \d+ leave unchanged, (\d+) in a row, "
                      r"after sample \d+ of the burst was cancelled past the lead$", line)
    if match:
        key = (int(match.group(1)), int(match.group(2)))
        breaks[key] = max(breaks.get(key, 0), int(match.group(3)))
    else:
        others.append((number, line.strip()))

for number, line in others:
    output = re.search(r"(mismatch|unexpected output|apply point)\b.* run lead chain ([0-3])\b", line)
    read = re.search(r"\bread ([0-9a-f]{8}): data [0-9a-f]{8}, expected", line)
    if output:
        chain = int(output.group(2))
    elif read and 0x1000 <= int(read.group(1), 16) < 0x2000:
        chain = (int(read.group(1), 16) - 0x1000) // 0x400
    else:
        sys.exit(f"FAIL an error that no break explains: {line}")
    if not any(broken == chain and number > starts[burst] for burst, broken in breaks):
        sys.exit(f"FAIL an error on chain {chain} before any break of its rule: {line}")
reported = len(breaks) + len(others)
if errors < reported or (errors > reported and not breaks):
    sys.exit(f"FAIL {errors} errors counted against {reported} reported")

detail = "".join(f", burst {burst} chain {chain} ({length} in a row)" for (burst, chain), length in sorted(breaks.items()))
following = errors - len(breaks)
print(f"{len(breaks)} of {4 * bursts} chain bursts broken{detail}"
      + (f", and {following} {'error that follows' if following == 1 else 'errors that follow'}" if breaks else ""))
END
}

for seed in $(seq 1 "$seeds"); do
  status=
  if [ "${#logs[@]}" -eq 0 ]; then
    status=0
    log="$out/seed$seed.log"
    # shellcheck disable=SC2086
    $simulator "$out/files.f" +test=lead +case=early_uneven +bursts=$bursts +spread=$spread +seed=$seed > "$log" 2>&1 \
      || status=$?
  else
    log=${logs[$((seed - 1))]}
  fi
  result=$(read_log "$log" "$status" 2>&1)
  echo "K=$tones seed $seed: $result"
done | tee "$out/results.txt"

# a run that was not read leaves no figure
unread=$(grep -c -v -E '^K=[0-9]+ seed [0-9]+: [0-9]+ of [0-9]+ chain bursts broken' "$out/results.txt")
if [ "$unread" -ne 0 ] || [ "$(wc -l < "$out/results.txt")" -ne "$seeds" ]; then
  echo "EARLY_UNEVEN FAIL K=$tones: $unread of $seeds runs not read"
  exit 1
fi
broken=$(sed -E 's/^K=[0-9]+ seed [0-9]+: ([0-9]+) of .*/\1/' "$out/results.txt" | paste -sd + - | bc)
[ "$broken" -eq 0 ] && verdict=PASS || verdict=FAIL
echo "EARLY_UNEVEN $verdict K=$tones: rule broken in $broken of $((seeds * bursts * 4)) chain bursts" \
  "(seeds 1 to $seeds, spacing 5 to $((5 + spread - 1)) cycles)"
[ "$broken" -eq 0 ]
