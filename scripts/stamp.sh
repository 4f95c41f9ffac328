#!/usr/bin/env bash
# Content stamp for a flow stage

set -euo pipefail

stamp=$1
settings=$2
shift 2

# Hash the settings string and every input file's name and content
digest=$(
  {
    printf 'settings %s\n' "$settings"
    for input in "$@"; do
      [ -f "$input" ] || { echo "stamp: input $input missing" >&2; exit 1; }
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# Touch the stamp only when the digest changes, so make reruns on content alone
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi
