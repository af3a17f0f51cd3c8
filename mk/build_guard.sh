#!/bin/bash
# ============================================================================
# build_guard.sh  refuse any path outside build/
# ============================================================================
# build_guard.sh PATH...
set -uo pipefail

# Every path is resolved through its symbolic links first, because build/
# may itself be a link and a trailing slash on a link would delete its target.
root=$(realpath -m -- "$(dirname "$0")/../build")
if [ $# -eq 0 ]; then
    echo "build_guard: no path given" >&2
    exit 1
fi

status=0
for path in "$@"; do
    if [ -z "$path" ]; then
        echo "build_guard: refusing an empty path" >&2
        status=1
        continue
    fi
    resolved=$(realpath -m -- "$path" 2>/dev/null) || resolved=
    case $resolved in
        "$root"/?*) ;;
        *)
            echo "build_guard: refusing '$path' (${resolved:-unresolved}), which is not inside $root" >&2
            status=1
            ;;
    esac
done
exit $status
