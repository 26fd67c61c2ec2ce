#!/usr/bin/env python3
"""Finishes the engine's abstract for chip placement.

    handoff_engine_lef.py TECH_LEF OCCUPIED_LEF POWER_SHAPES OUT_LEF

M1 to M7 are obstructed over the outline but at the signal pins, as for the
lane. M8 and M9 carry the grid only, so they are left open but for the VDD and
VSS straps, which become the supply pins (POWER_SHAPES: net, layer and box in
um, one strap a line).
"""
import os
import re
import subprocess
import sys

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
USES = {"VDD": "POWER", "VSS": "GROUND"}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_engine_lef.py TECH_LEF OCCUPIED_LEF POWER_SHAPES OUT_LEF")
    tech_lef, occupied, power_file, target = sys.argv[1:5]

    straps = {net: {layer: [] for layer in POWER_LAYERS} for net in USES}
    for line in open(power_file):
        net, layer, *box = line.split()
        straps[net][layer].append([float(value) for value in box])
    for net, layers in straps.items():
        for layer, boxes in layers.items():
            if not boxes:
                sys.exit(f"handoff_engine_lef: no {net} strap on {layer} in {power_file}")

    partial = target + ".signal"
    obstruct = os.path.join(os.path.dirname(os.path.abspath(__file__)), "obstruct_lef.py")
    subprocess.run([sys.executable, obstruct, tech_lef, occupied, partial] + OBSTRUCTED, check=True)
    text = open(partial).read()
    os.remove(partial)

    # Open M8 and M9: drop their obstructions
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    kept = []
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words and layer not in POWER_LAYERS:
            kept.append(line)
    text = text[:obs.start(1)] + "\n" + "\n".join(kept) + "\n" + text[obs.end(1):]

    # Supply pins from the straps
    for net, use in USES.items():
        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in POWER_LAYERS:
            lines.append(f"      LAYER {layer} ;")
            for x1, y1, x2, y2 in sorted(straps[net][layer]):
                lines.append(f"        RECT {x1:g} {y1:g} {x2:g} {y2:g} ;")
        lines += ["    END", f"  END {net}"]
        block = "\n".join(lines) + "\n"
        pin = re.search(rf"^\s*PIN {net}\s*$.*?^\s*END {net}\s*$\n", text, re.M | re.S)
        if pin:
            text = text[:pin.start()] + block + text[pin.end():]
        else:
            obs = re.search(r"^\s*OBS\s*$", text, re.M)
            text = text[:obs.start()] + block + text[obs.start():]
    open(target, "w").write(text)

    counts = ", ".join(f"{net} {sum(len(boxes) for boxes in layers.values())}" for net, layers in straps.items())
    print(f"handoff_engine_lef: {target}: M1 to M7 obstructed, supply straps {counts}")


if __name__ == "__main__":
    main()
