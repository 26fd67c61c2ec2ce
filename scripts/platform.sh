#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128 shape.
set -eu

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
copy=${1:?usage: platform.sh OUTPUT_DIR}
withdrawn=fakeram_256x128

[ -d "$kit" ] || { echo "platform: no ASAP7 platform at $kit" >&2; exit 1; }

rm -rf "$copy.tmp"
mkdir -p "$(dirname "$copy")"
cp -a "$kit" "$copy.tmp"
chmod -R u+w "$copy.tmp"

# LEF, Liberty, GDS and simulation model of the withdrawn shape
find "$copy.tmp" -name "*$withdrawn*" -print -exec rm -f {} +

left=$(grep -rIl "$withdrawn" "$copy.tmp" || true)
if [ -n "$left" ]; then
    echo "platform: files still name $withdrawn:" >&2
    echo "$left" >&2
    exit 1
fi

rm -rf "$copy"
mv "$copy.tmp" "$copy"
