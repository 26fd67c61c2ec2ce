#!/bin/sh
# Run the bench of a design in the team simulator: tools/bench.sh [DESIGN] [RUN ...]
# EXTRA_MODELS may name more model files, such as kit cells that the RTL instantiates.
set -eu

cd "$(dirname "$0")/.."
design=${1:-engine}
[ $# -gt 0 ] && shift

files=$(python3 -c "
import json, os, sys
design = json.load(open('designs/$design.json'))
models = ['sim/models/%s.v' % name for name in design['macros']]
print(' '.join([m for m in models if os.path.exists(m)] + design['files'] + design['bench']['files']))
")
top=$(python3 -c "import json; print(json.load(open('designs/$design.json'))['bench']['top'])")
runs=${*:-$(python3 -c "
import json
print(' '.join(p.split('=')[1] for p in json.load(open('designs/$design.json'))['bench']['plusargs']))
")}

mkdir -p build/verif/bench
failed=0
for run in $runs; do
    log=build/verif/bench/$design.$run.log
    if poppy sim --threads 4 ${EXTRA_MODELS:-} $files --top "$top" +test="$run" +period_ns=1.0 >"$log" 2>&1 \
        && [ "$(grep -v '^\[' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "$run pass"
    else
        echo "$run FAIL: $(grep 'BENCH FAIL' "$log" | head -n 1)"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ]
