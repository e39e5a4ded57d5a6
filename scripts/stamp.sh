#!/usr/bin/env bash
# Rewrites STAMP only when the content of FILES differs from the last build, so
# make redoes a stage for changed inputs and never for a fresh checkout's dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$( { for file in "$@"; do
            [ -e "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
            printf '%s\n' "$file"
            cat "$file"
        done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$stamp"
fi
