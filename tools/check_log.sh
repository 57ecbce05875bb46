#!/usr/bin/env bash
set -euo pipefail

status=0
for log in "$@"; do
    if [[ ! -s $log ]]; then
        echo "$log: missing or empty"
        status=1
        continue
    fi
    # gatesyn: SDC-002 is a constraint line that failed or named nothing.
    # laypnr: STA-0349/0351/0354/0361/0363/0366 name an object that was not found,
    # STA-0471/0473 an exception that was left with an empty list.
    if grep -E '\[SDC-002\]|\[WARNING STA-0(349|351|354|361|363|366|471|473)\]' "$log"; then
        echo "$log: a constraint matches nothing"
        status=1
    fi
done
exit $status
