#!/bin/sh
# usage: stamp.sh STAMP FILE..
# A new stamp takes the date of the newest file, so that a build folder from
# before the stamps is judged by file dates once. A file that can't be read
# removes the stamp, and make then stops for want of it.
stamp=$1
shift
if ! sums=$(sha256sum "$@"); then
  rm -f "$stamp"
  exit 1
fi
sum=$(echo "$sums" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ]; then
  echo "$sum" > "$stamp"
else
  echo "$sum" > "$stamp"
  touch -r "$(ls -t "$@" | head -n 1)" "$stamp"
fi
