#!/usr/bin/env bash
# =============================================================================
# check_no_256x128.sh: fail on any use of the withdrawn macro
# =============================================================================
set -uo pipefail

[ $# -gt 0 ] || { echo "usage: check_no_256x128.sh NETLIST_OR_DEF..." >&2; exit 2; }

status=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "check_no_256x128: $file is missing or empty" >&2
        status=1
        continue
    fi

    # Master names only
    # A cell of that name in a netlist or DEF is an instance of the macro,
    # whatever its instance name, so the word is matched and not the path.
    found=$(zgrep -c -w 'fakeram_256x128' "$file")
    if [ "$found" -ne 0 ]; then
        echo "check_no_256x128: FAIL $file names fakeram_256x128 on $found lines"
        status=1
    else
        echo "check_no_256x128: pass $file"
    fi
done
exit $status
