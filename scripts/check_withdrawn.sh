#!/bin/sh
# Fails when a netlist instantiates or names the withdrawn fakeram_256x128 shape.
set -eu

withdrawn=fakeram_256x128
[ $# -gt 0 ] || { echo "usage: check_withdrawn.sh NETLIST..." >&2; exit 2; }

status=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "check_withdrawn: $netlist is missing or empty" >&2
        status=1
        continue
    fi
    hits=$(zgrep -c "$withdrawn" "$netlist" || true)
    if [ "$hits" -ne 0 ]; then
        echo "check_withdrawn: $netlist names $withdrawn on $hits lines:" >&2
        zgrep -n "$withdrawn" "$netlist" | head -5 >&2
        status=1
    else
        echo "check_withdrawn: $netlist is clear of $withdrawn"
    fi
done
exit $status
