#!/usr/bin/env python3
"""Net activity of the finished engine in the workload run, for the idle power check.

engine_power_activity.py SIMULATE PLATFORM TOP_NETLIST LANE_NETLIST OUT_DIR

The bench's workload run is simulated twice on the final netlists, lanes
included: once for the FIGUREs that give its busy and idle windows, then with
tests/engine_power_dump.sv dumping every net of the top and the lanes from the
start of the busy window to the end of the idle one. OUT_DIR gets window.vcd
and windows.env, which exports the four times in ns. BENCH_ROOT, if set, is a
folder whose tb/, tests/ and tests/cases replace the repository's (a patched
copy of a later release), and BENCH_PERIOD_NS the clock period (1.0 unless set).
"""
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from engine_scan_shift import ROOT, cell_models  # noqa: E402

BENCH = ["tb/engine_scoreboard.sv", "tb/engine_tb.sv", "tests/engine_power_dump.sv"]
WINDOWS = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")


def workload(simulate, files, log, *plusargs):
    period = os.environ.get("BENCH_PERIOD_NS", "1.0")
    command = [simulate, "engine_tb", log] + files + ["+test=workload", f"+period_ns={period}", *plusargs]
    if os.environ.get("BENCH_ROOT"):
        command.append("+cases=" + os.path.join(os.environ["BENCH_ROOT"], "tests", "cases"))
    with open(log + ".run", "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read() if os.path.exists(log) else ""
    if status or "BENCH PASS" not in text:
        sys.exit(f"engine_power_activity: FAIL, the workload run fails on the final netlists, log in {log}")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.MULTILINE)}


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[2])
    simulate, platform, top, lane, out = sys.argv[1:6]
    os.makedirs(out, exist_ok=True)
    bench = [os.path.join(os.environ.get("BENCH_ROOT", ""), name) for name in BENCH]
    files = [cell_models(platform, [top, lane], out), "sim/models/fakeram_256x64.v",
             "sim/models/fakeram7_256x32.v", lane, top] + bench

    figures = workload(simulate, files, os.path.join(out, "windows.log"))
    missing = [name for name in WINDOWS if name not in figures]
    if missing:
        sys.exit(f"engine_power_activity: FAIL, the workload run prints no {', '.join(missing)}")
    vcd = os.path.join(out, "window.vcd")
    dumped = workload(simulate, files, os.path.join(out, "dump.log"), f"+dump_file={vcd}",
                      f"+dump_from_ns={figures['busy_start_ns']:g}", f"+dump_to_ns={figures['idle_end_ns']:g}")
    if any(dumped.get(name) != figures[name] for name in WINDOWS):
        sys.exit("engine_power_activity: FAIL, the dumping run's windows differ from the first run's")
    with open(os.path.join(out, "windows.env"), "w") as handle:
        for name in WINDOWS:
            handle.write(f"export {name.upper()}={figures[name]:g}\n")
    print("engine_power_activity: " + ", ".join(f"{name} {figures[name]:g}" for name in WINDOWS))


if __name__ == "__main__":
    main()
