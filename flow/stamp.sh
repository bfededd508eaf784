#!/bin/sh
# Usage: stamp.sh STAMP [FILE...] [-- WORD...]
# Rewrites STAMP only when the hash of the files' contents and the words
# changes, so make reruns a stage on a change of content, never of date.
set -e
stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  [ -f "$1" ] || { echo "stamp.sh: missing $1" >&2; exit 1; }
  files="$files $1"
  shift
done
[ "$1" = "--" ] && shift
new=$( { [ -z "$files" ] || sha256sum $files; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
