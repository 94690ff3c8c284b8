#!/bin/bash
# ===========================================================================
# pending_gate.sh : run a check, allowing a miss listed as pending
# ===========================================================================
# pending_gate.sh KEY COMMAND...
set -uo pipefail

key="$1"
shift
pending="${PENDING_FILE:-signoff/pending}"

"$@"
status=$?

listed=0
if [ -f "$pending" ] && grep -Eq "^${key}[[:space:]]" "$pending"; then
    listed=1
fi

if [ "$status" -eq 0 ]; then
    if [ "$listed" -eq 1 ]; then
        echo "PASS $key, which $pending still lists as pending"
    fi
    exit 0
fi

if [ "$listed" -eq 1 ]; then
    echo "OPEN $key (exit $status), listed in $pending:"
    grep -E "^${key}[[:space:]]" "$pending"
    exit 0
fi

echo "FAIL $key (exit $status), not listed in $pending"
exit 1
