#!/usr/bin/env python3
"""Checks that a level's hand-off views name the same pins.

    check_views.py TOP LEF GDS NETLIST LIBERTY...

The LEF's signal pins must be the netlist's ports, with the same directions,
and VDD and VSS must be there as supply pins. Every LEF pin must have a label
of its name in the GDS's top cell, lying on one of the pin's own shapes, and
the GDS must have no other label. Every Liberty view must have the LEF's
signal pins with the same directions. Exits 1 on any difference.
"""
import re
import sys
from collections import Counter

import klayout.db as db

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 5


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_views: no MACRO {top} in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        boxes = [tuple(float(value) for value in box)
                 for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "boxes": boxes}
    return pins


def netlist_ports(path, top):
    ports = {}
    inside = False
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = bool(header.match(line))
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    if not inside:
        sys.exit(f"check_views: no module {top} in {path}")
    return ports


def gds_labels(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"check_views: no cell {top} in {path}")
    labels = []
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            point = text.trans.disp
            labels.append((text.string, point.x * layout.dbu, point.y * layout.dbu))
    return labels


def liberty_pins(path, top):
    text = open(path).read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M)
    if not cell:
        sys.exit(f"check_views: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        pins[match.group(1)] = match.group(2)
    return pins


def compare(title, expected, found, problems):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    differing = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for label, names in (("missing", missing), ("extra", extra), ("direction differs", differing)):
        if names:
            shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
            problems.append(f"{title}: {len(names)} {label}: {shown}")


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: check_views.py TOP LEF GDS NETLIST LIBERTY...")
    top, lef, gds, netlist, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    problems = []

    pins = lef_pins(lef, top)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, use in SUPPLIES.items():
        if pins.get(name, {}).get("use") != use:
            problems.append(f"LEF: no {name} pin with USE {use}")

    ports = netlist_ports(netlist, top)
    compare("netlist ports against LEF pins", signals, ports, problems)

    labels = gds_labels(gds, top)
    names = [name for name, _, _ in labels]
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        problems.append(f"GDS: {len(repeated)} labels repeated: {', '.join(repeated[:SHOWN])}")
    compare("GDS labels against LEF pins", {name: True for name in pins}, {name: True for name in names}, problems)
    off_pin = []
    for name, x, y in labels:
        boxes = pins.get(name, {}).get("boxes", [])
        if boxes and not any(x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001
                             for x1, y1, x2, y2 in boxes):
            off_pin.append(name)
    if off_pin:
        problems.append(f"GDS: {len(off_pin)} labels off their LEF pin: {', '.join(sorted(off_pin)[:SHOWN])}")

    for library in libraries:
        compare(f"Liberty {library} against LEF pins", signals, liberty_pins(library, top), problems)

    summary = (f"{len(signals)} signal pins in the LEF, {len(ports)} netlist ports, {len(labels)} GDS labels, "
               f"{len(libraries)} Liberty views")
    if problems:
        for problem in problems:
            print(f"check_views {top}: {problem}")
        print(f"check_views {top}: FAIL ({summary})")
        sys.exit(1)
    print(f"check_views {top}: pass ({summary})")


if __name__ == "__main__":
    main()
