#!/bin/bash
# usage: netlist_stamps.sh write|check STAMP_FILE BUILD_DIR [NOTE]
# write: records the content hash of each level's synthesized netlist, with
# NOTE, which names the tone count and the synthesis, as a comment
# check: compares the netlists in BUILD_DIR with the recorded hashes
set -uo pipefail

mode=$1
stamp_file=$2
build=$3
levels="spc_chain spc_basis spc_top"

case "$mode" in
  write)
    {
      echo "# content hashes of the synthesized netlists, written by"
      echo "# scripts/netlist_stamps.sh write${4:+; $4}"
      for level in $levels; do
        netlist="$build/$level/synth/synth.v"
        [ -s "$netlist" ] || { echo "no netlist $netlist" >&2; exit 1; }
        echo "$(sha256sum "$netlist" | cut -d ' ' -f 1)  $level"
      done
    } > "$stamp_file.tmp" || exit 1
    mv "$stamp_file.tmp" "$stamp_file"
    ;;
  check)
    failed=0
    checked=0
    while read -r hash level rest; do
      case "$hash" in
        ''|'#'*) continue ;;
      esac
      if [ -z "$level" ] || [ -n "$rest" ]; then
        echo "NETLIST FAIL unreadable line: $hash $level $rest"
        failed=$((failed + 1))
        continue
      fi
      netlist="$build/$level/synth/synth.v"
      if [ ! -s "$netlist" ]; then
        echo "NETLIST FAIL $level: no netlist $netlist"
        failed=$((failed + 1))
        continue
      fi
      now=$(sha256sum "$netlist" | cut -d ' ' -f 1)
      checked=$((checked + 1))
      if [ "$now" = "$hash" ]; then
        echo "NETLIST PASS $level $now"
      else
        echo "NETLIST FAIL $level: $now, recorded $hash"
        failed=$((failed + 1))
      fi
    done < "$stamp_file"
    for level in $levels; do
      grep -q "  $level\$" "$stamp_file" || { echo "NETLIST FAIL $level: no recorded hash"; failed=$((failed + 1)); }
    done
    echo "netlists: $checked compared, $failed failed"
    [ "$failed" -eq 0 ] && [ "$checked" -eq 3 ]
    ;;
  *)
    echo "usage: netlist_stamps.sh write|check STAMP_FILE BUILD_DIR" >&2
    exit 2
    ;;
esac
