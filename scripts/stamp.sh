#!/bin/sh
# usage: stamp.sh STAMP [FILE...] [-- TEXT]
# Rewrites STAMP only when the content hash of the files and text changes, so make rebuilds on content, not dates.
set -eu
stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ $# -gt 0 ] && shift
for file in $files; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$( { for file in $files; do echo "$file"; sha256sum < "$file"; done; echo "$*"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
