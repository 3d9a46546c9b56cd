#!/bin/sh
# Content stamp of a stage's inputs

stamp=$1
settings=$2
shift 2

# Stop on a missing input
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $file is missing for $stamp" >&2
    exit 1
  fi
done

# Hash the settings, then every file with its name
hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -c1-64)

# Rewrite the stamp only on a change, so that make reruns a stage after a change of content and never after a change of date alone
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stamp.sh: $stamp changed"
