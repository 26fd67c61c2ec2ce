#!/bin/sh
# Content stamp of a stage's inputs
#   stamp.sh STAMP FILE... [-- SETTING...]
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
: > "$next"

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp: input $1 is missing" >&2
        rm -f "$next"
        exit 1
    fi
    sha256sum "$1" >> "$next"
    shift
done
[ $# -gt 0 ] && shift
for setting in "$@"; do
    printf 'setting %s\n' "$setting" >> "$next"
done

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv "$next" "$stamp"
fi
