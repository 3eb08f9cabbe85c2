#!/bin/sh
# Usage: manifest.sh MANIFEST FILE...
# Size and SHA-256 of every hand-off file, with the commit that built them.
set -eu
manifest=$1
shift
trap 'rm -f "$manifest.tmp"' EXIT
{
  echo "commit $(git log -1 --format=%h)"
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "work tree with uncommitted changes"
  fi
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "manifest.sh: $file is missing or empty" >&2
      exit 1
    fi
    printf '%s %12d %s\n' "$(sha256sum "$file" | cut -c1-64)" "$(stat -c %s "$file")" "$(basename "$file")"
  done
} > "$manifest.tmp"
mv "$manifest.tmp" "$manifest"
