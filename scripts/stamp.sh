#!/bin/sh
# Usage: stamp.sh STAMP FILE... ; rewrites STAMP only when the files' contents change
set -eu
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $file is missing" >&2
    exit 1
  fi
done
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
