#!/bin/bash
# usage: eco_source.sh ECO OUT_DIR [PATCH..], from make; without patches named,
# every patch of the ECO
set -euo pipefail

cd "$(dirname "$0")/.."
eco=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb doc models designs constraints "$out/"

# the patches, on the copy only
shopt -s nullglob
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(eco/"$eco"/*.patch)
fi
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_source: no patch in eco/$eco"
  exit 1
fi
for patch_file in "${patches[@]}"; do
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$out" < "$patch_file"
  echo "applied $patch_file"
done
