#!/usr/bin/env python3
"""Scan shift of the finished engine in the simulator, from the top's and the lane's final netlists.

engine_scan_shift.py SIMULATE PLATFORM TOP_NETLIST LANE_NETLIST OUT_DIR

SIMULATE runs a four-state simulation as SIMULATE TOP LOG FILE..., and must
exit non-zero on $error. The cells are modelled from the kit's Liberty
functions; the clock gates, whose function Liberty leaves out, by the latch
written below.
"""
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCK_GATE = """module {name}(output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def cell_models(platform, netlists, out):
    """Verilog of every kit cell from its Liberty function, at the typical corner."""
    libraries = []
    for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*"))):
        if re.search(r"_(LVT|RVT|SLVT)_TT_nldm_(211120|220122|220123)\.lib", path):
            plain = os.path.join(out, os.path.basename(path).removesuffix(".gz"))
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as source, open(plain, "w") as copy:
                copy.write(source.read())
            libraries.append(plain)
    if len(libraries) != 15:
        sys.exit(f"engine_scan_shift: found {len(libraries)} of the kit's 15 typical cell libraries")
    models = os.path.join(out, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries]
                       + [f"write_verilog -noattr {models}"])
    environment = dict(os.environ, TMPDIR="/tmp")
    if subprocess.run(["yosys", "-q", "-p", script], env=environment, cwd=ROOT).returncode:
        sys.exit("engine_scan_shift: the cell models could not be written")
    text = open(models).read()
    text = re.sub(r"^module ICG\w+\(.*?^endmodule\n", "", text, flags=re.MULTILINE | re.DOTALL)
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.MULTILINE))
    gates = sorted(name for name in used if name.startswith("ICG"))
    # Taps, fill and decap have no signal pins, and so no model
    modelled = set(re.findall(r"^module (\w+)", text, re.MULTILINE)) | set(gates)
    empty = sorted(name for name in used - modelled if name.startswith(("TAPCELL", "FILLER", "DECAP")))
    with open(models, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n" + text + "".join(CLOCK_GATE.format(name=name) for name in gates)
                     + "".join(f"module {name}();\nendmodule\n" for name in empty))
    return models


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[2])
    simulate, platform, top, lane, out = sys.argv[1:6]
    os.makedirs(out, exist_ok=True)
    chains = os.path.join(out, "engine_scan_chains.sv")
    if subprocess.run([sys.executable, "scripts/engine_scan_chains.py", top, lane, "49", chains], cwd=ROOT).returncode:
        sys.exit("engine_scan_shift: FAIL, the chains could not be traced")
    files = [cell_models(platform, [top, lane], out), "sim/models/fakeram_256x64.v", "sim/models/fakeram7_256x32.v",
             lane, top, chains, "tests/engine_scan_tb.sv"]
    log = os.path.join(out, "shift.log")
    status = run([simulate, "engine_scan_tb", log] + files, log + ".run")
    lines = [line for line in open(log) if line.startswith("scan shift")] if os.path.exists(log) else []
    sys.stdout.write("".join(lines[-12:]))
    passed = status == 0 and any("chains pass" in line for line in lines)
    if not passed:
        sys.exit(f"engine_scan_shift: FAIL, simulation exit {status}, log in {log}")
    print("FIGURE engine_scan_chains_passing 49")


if __name__ == "__main__":
    main()
