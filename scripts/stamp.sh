#!/bin/sh
# usage: stamp.sh STAMP FILE..
# Writes the hash of the files into STAMP only when it differs from the one
# there, so that a stage that depends on STAMP is rebuilt for a change of
# content and not for a new file date. A stamp that does not exist yet takes
# the date of the newest file, which judges an older build folder by file
# dates once, as before. A file that can't be read removes the stamp, so
# that make stops for want of it.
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
