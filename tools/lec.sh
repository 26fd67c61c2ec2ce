#!/bin/sh
# Equivalence of a laid-out netlist with the RTL
#   lec.sh WORK_DIR NETLIST HINTS_DIR
set -eu

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$1")
netlist=$(realpath "$2")
hints=$(realpath "$3")
rm -rf "$work"
mkdir -p "$work/in"

parameters=""
set -- $LEC_PARAMETERS
while [ $# -ge 2 ]; do
    parameters="$parameters -G $1=$2"
    shift 2
done

libs=""
for lib in $LEC_LIBS; do
    libs="$libs --lib $(realpath "$lib")"
done

# Reference without the scan outputs, which the RTL only ties low
gatesyn ref --top "$LEC_TOP" $libs $parameters --remove-port "$LEC_SCAN_OUT" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $LEC_RTL

# The netlist with its scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" "$LEC_TOP" "$LEC_SCAN_OUT" <<'PY'
import re, sys
source, target, top, port = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != port]
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput(\s+\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text, count=1)
if count != 1:
    sys.exit('lec: no output declaration of ' + port)
open(target, 'w').write(text)
PY

quote() { printf "'%s'" "$1"; }
list() {
    sep=""
    printf "["
    for item in "$@"; do
        printf "%s%s" "$sep" "$(quote "$item")"
        sep=", "
    done
    printf "]"
}

cat > "$work/job.yaml" <<YAML
input_paths:
  - [in/ref.v, in/ref.v.boxes]
  - [in/net.v, in/ref.v.boxes]
verilog_design1_top: '$LEC_TOP'
verilog_design2_top: '$LEC_TOP'
liberty_files: $(list $(for lib in $LEC_LIBS; do realpath "$lib"; done))
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $LEC_CLOCKS)
constants: {$LEC_SCAN_ENABLE: 0}
hints: ['$hints']
threads: $LEC_THREADS
budget_wall_s: $LEC_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
