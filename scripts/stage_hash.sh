#!/bin/sh
# Usage: stage_hash.sh HASH_FILE INPUT...
# Rewrites HASH_FILE only when the contents of the inputs, or STAGE_VARS,
# differ from the last run, so make reruns a stage on content and not on dates.
set -eu
hash_file=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stage_hash.sh: missing input $input" >&2
    exit 1
  fi
done
digest=$( { printf '%s\n' "${STAGE_VARS:-}"; for input in "$@"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$hash_file" ] || [ "$(cat "$hash_file")" != "$digest" ]; then
  mkdir -p "$(dirname "$hash_file")"
  echo "$digest" > "$hash_file"
fi
