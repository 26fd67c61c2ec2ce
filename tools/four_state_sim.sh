#!/bin/sh
# Four-state simulation of a bench from an unknown start: tools/four_state_sim.sh TOP LOG FILE... [+PLUSARG...]
# Exits non-zero when the simulator does, which it does on $error or a failed assertion.
set -eu

top=$1
log=$2
shift 2
poppy sim --threads "${SIM_THREADS:-4}" "$@" --top "$top" >"$log" 2>&1
