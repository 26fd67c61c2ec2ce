#!/usr/bin/env python3
"""Build the bench of a design in Verilator and run its plusargs entries."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="engine", help="name under designs/")
    parser.add_argument("--runs", nargs="*", help="run only these tests (by +test value)")
    parser.add_argument("--models", default="sim/models", help="folder of the macros' simulation models")
    parser.add_argument("--extra", nargs="*",
                        default=["tests/models/ICGx4_ASAP7_75t_L.sv", "tests/lane_clock_check.sv"],
                        help="more model and checker files, such as kit cells")
    parser.add_argument("--rtl-root", default=ROOT,
                        help="folder that holds the design's files (default: this repository)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build", default="build/verif2/bench", help="build folder, one subfolder a design")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "designs", arguments.design + ".json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    build = os.path.join(ROOT, arguments.build, arguments.design)
    binary = os.path.join(build, "V" + bench["top"])

    # The bench's files come first only when it tests a block in place
    rtl_root = os.path.abspath(arguments.rtl_root)
    files = [os.path.join(rtl_root, name) if name.startswith("rtl/") else name
             for name in list(design["files"]) + list(bench["files"])]
    models = [os.path.join(arguments.models, name + ".v") for name in design.get("macros", [])]
    models = [model for model in models if os.path.exists(os.path.join(ROOT, model))]
    models += arguments.extra
    period = design["clocks"][0]["period_ns"]

    if not arguments.no_build:
        os.makedirs(build, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-O2", "-j", str(arguments.jobs), "--top-module", bench["top"],
                   "--Mdir", build, "-o", "V" + bench["top"]] + models + files
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode:
            sys.stdout.write(result.stdout[-4000:] + result.stderr[-8000:])
            print("build failed")
            return 1
        print("built in %.0f s" % (time.time() - started))

    failed = 0
    total = 0.0
    for plusargs in bench["plusargs"]:
        words = plusargs.split() + ["+period_ns=%s" % period]
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        if arguments.runs and not any("test=%s" % run in words[0] for run in arguments.runs):
            continue
        log = os.path.join(build, name.replace("=", "_").replace(",", "_") + ".log")
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run([binary] + words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        elapsed = time.time() - started
        total += elapsed
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        printed = [line for line in lines if not line.startswith("- ")]
        last = printed[-1] if printed else ""
        passed = result.returncode == 0 and last == "BENCH PASS" and \
            not any("BENCH FAIL" in line for line in lines)
        failed += not passed
        print("%-20s %-4s %6.1f s  %s" % (name, "pass" if passed else "FAIL", elapsed, last[:100]))
        for line in printed:
            if line.startswith("FIGURE"):
                print("    " + line)
    print("total %.1f s, %d failed" % (total, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
