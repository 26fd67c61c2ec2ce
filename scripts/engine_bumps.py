#!/usr/bin/env python3
"""Bump feed points for the engine's drop analysis.

Usage: engine_bumps.py [--check] DEF CONFIG...

Writes the list under its marker in every configuration named, or with
--check fails unless each already holds exactly that list.
"""

import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 16.0
LAYER = "M9"
MARKER = "# Bumps: written by scripts/engine_bumps.py from the floorplan; do not edit below"


def read_def(path):
    """Die size in um, and each rail's M9 straps as (x, width, y_low, y_high)."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (float(die[3]) - float(die[1])) / units, (float(die[4]) - float(die[2])) / units
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for match in re.finditer(rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            strap_width, x, y1 = (float(value) / units for value in match.groups()[:3])
            x2, y2 = (x if match[4] == "*" else float(match[4]) / units, y1 if match[5] == "*" else float(match[5]) / units)
            if x2 != x:
                continue
            straps.setdefault(net, []).append((x, strap_width, min(y1, y2), max(y1, y2)))
    if not {"VDD", "VSS"} <= straps.keys():
        sys.exit(f"engine_bumps: {path} has no {LAYER} straps for both VDD and VSS")
    return width, height, straps


def bumps(width, height):
    """(net, x, y) of each bump centre, with the array centred and every pad on the die.

    Each rail has a 50 um array. Along a row VDD and VSS alternate every 25 um,
    and each row starts with the other rail, so like bumps are staggered.
    """
    step = PITCH / 2
    columns = int((width - PAD) // step) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = (width - (columns - 1) * step) / 2
    y0 = (height - (rows - 1) * PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, x0 + column * step, y0 + row * PITCH


def points(straps, x, y):
    """Points along each of the rail's straps under a pad, about one strap width apart.

    M9 is thin, so a pad is modelled as the strap segments that it covers, not as
    one point, which would overstate the drop around it.
    """
    found = []
    for centre, strap_width, low, high in straps:
        if abs(centre - x) > PAD / 2 - strap_width / 2:
            continue
        bottom, top = max(y - PAD / 2, low), min(y + PAD / 2, high)
        count = max(1, round((top - bottom) / strap_width))
        found += [(centre, bottom + (index + 0.5) * (top - bottom) / count) for index in range(count)]
    return found


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    arguments = arguments[check:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    width, height, straps = read_def(arguments[0])
    sources = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    for net, x, y in bumps(width, height):
        under = points(straps[net], x, y)
        if not under:
            sys.exit(f"engine_bumps: no {net} strap on {LAYER} under the pad at ({x:.2f}, {y:.2f})")
        sources[net] += under
        pads[net] += 1

    lines = [MARKER, "[power.sources]"]
    for net, found in sources.items():
        lines.append(f"{net} = [")
        lines += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
    body = "\n".join(lines) + "\n"
    print(f"engine_bumps: die {width:.2f} x {height:.2f} um, "
          + ", ".join(f"{net} {pads[net]} bumps and {len(found)} points" for net, found in sources.items()))

    stale = []
    for name in arguments[1:]:
        config = Path(name)
        text = config.read_text()
        if check:
            if MARKER not in text or text[text.index(MARKER):] != body:
                stale.append(name)
            continue
        head = text[:text.index(MARKER)] if MARKER in text else text.rstrip("\n") + "\n\n"
        config.write_text(head + body)
        print(f"engine_bumps: wrote {name}")
    if stale:
        sys.exit(f"engine_bumps: the bump list of {', '.join(stale)} differs from the floorplan's; run make engine-bumps")
    if check:
        print(f"engine_bumps: {', '.join(arguments[1:])} hold the floorplan's list")


if __name__ == "__main__":
    main()
