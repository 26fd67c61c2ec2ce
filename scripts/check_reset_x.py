#!/usr/bin/env python3
"""Run the engine RTL from an all-unknown start through its resets and fail on any unknown control output."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/reset_x_tb.sv"
BENCH_TOP = "engine_reset_x_tb"
CELL_MODELS = ["tests/models/ICGx4_ASAP7_75t_L.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", default=ROOT,
                        help="folder whose designs/engine.json and RTL are checked (default: this repository)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif2", "reset_x"))
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM",
                                                              os.path.join(ROOT, "tools", "four_state_sim.sh")),
                        help="hook that runs a bench in four states: HOOK TOP LOG FILE...")
    arguments = parser.parse_args()

    rtl_root = os.path.abspath(arguments.rtl_root)
    with open(os.path.join(rtl_root, "designs", "engine.json")) as handle:
        design = json.load(handle)

    # Memory models of the macros; the lane is a macro with RTL of its own
    models = [os.path.join(ROOT, "sim", "models", name + ".v") for name in design["macros"]]
    models = [model for model in models if os.path.exists(model)]
    files = models + [os.path.join(ROOT, model) for model in CELL_MODELS]
    files += [os.path.join(rtl_root, name) for name in design["files"]]
    files.append(os.path.join(ROOT, BENCH))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        print("reset check FAIL: missing " + " ".join(missing))
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, "reset_x.log")
    try:
        result = subprocess.run([arguments.simulator, BENCH_TOP, log] + files, cwd=ROOT)
    except OSError as error:
        print("reset check FAIL: the simulator hook did not start: %s" % error)
        return 1
    if not os.path.exists(log):
        print("reset check FAIL: no log from the simulator hook")
        return 1

    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    printed = [line for line in lines if line.startswith("RESET X")]
    for line in printed:
        print(line)
    passed = result.returncode == 0 and printed and printed[-1] == "RESET X PASS" \
        and not any(line.startswith("RESET X FAIL") for line in printed)
    if not passed:
        if not printed:
            print("\n".join(lines[-20:]))
        print("reset check FAIL (exit %d), log in %s" % (result.returncode, log))
        return 1
    print("reset check pass, log in %s" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
