#!/usr/bin/env bash
# Usage: build_release.sh COMMIT WORK_DIR [--check HASH_FILE]... [MAKE_ARGUMENTS...]
set -euo pipefail
usage="usage: build_release.sh COMMIT WORK_DIR [--check HASH_FILE]... [MAKE_ARGUMENTS...]"
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
commit=$1
work=$2
shift 2

hash_files=()
while [ "${1-}" = --check ]; do
    [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
    [ -f "$2" ] || { echo "build_release: missing hash file $2" >&2; exit 1; }
    hash_files+=("$(realpath "$2")")
    shift 2
done

# Work tree and build folder side by side
# A kept folder could hold stages of another commit, so only a new one is taken.
[ ! -e "$work" ] || { echo "build_release: $work exists already" >&2; exit 1; }
work=$(realpath -m "$work")
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
git -C "$repo" worktree add --detach "$work/tree" "$commit"
mkdir "$work/build"
ln -s "$work/build" "$work/tree/build"

# Build
cd "$work/tree"
make "$@"

# Hashes, paths relative to the build folder
status=0
for hashes in "${hash_files[@]}"; do
    echo "build_release: checking $hashes"
    (cd "$work/build" && sha256sum --check --strict "$hashes") || status=1
done
exit $status
