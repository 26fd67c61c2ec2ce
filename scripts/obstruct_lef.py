#!/usr/bin/env python3
"""Obstructs whole routing layers of a block's LEF abstract, but for its pins.

    obstruct_lef.py TECH_LEF IN_LEF OUT_LEF LAYER...

Each named layer is obstructed over the whole outline. A pin on that layer
keeps a window two track pitches wider than the pin on every side, and a
window that reaches the outline runs out to it, so that the parent's wires can
come in on the pin's own layer from outside.
"""
import re
import sys

import klayout.db as db

DBU = 1000


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer and layer not in pitches:
            pitches[layer] = min(float(word) for word in words[1:] if word != ";")
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def to_box(numbers):
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in numbers)
    return db.Box(x1, y1, x2, y2)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: obstruct_lef.py TECH_LEF IN_LEF OUT_LEF LAYER...")
    tech_lef, source, target, layers = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    pitches = layer_pitches(tech_lef)
    missing = [layer for layer in layers if layer not in pitches]
    if missing:
        sys.exit("obstruct_lef: no pitch for " + ", ".join(missing) + " in " + tech_lef)

    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("obstruct_lef: no SIZE in " + source)
    outline = to_box(["0", "0", size.group(1), size.group(2)])

    # Pin shapes by layer, from every PORT of every PIN
    pins = {layer: [] for layer in layers}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in pins:
                pins[layer].append(to_box(words[1:5]))
    pin_count = sum(len(shapes) for shapes in pins.values())
    if pin_count == 0:
        sys.exit("obstruct_lef: no pin shapes on " + ", ".join(layers))

    obstructions = {}
    for layer in layers:
        # The router holds an obstruction to the wide-metal spacing, which on
        # M5 is three times the plain one, so one pitch is not enough
        margin = round(2 * pitches[layer] * DBU)
        windows = db.Region()
        for box in pins[layer]:
            window = box.enlarged(margin, margin)
            if box.left <= outline.left:
                window.left = outline.left
            if box.right >= outline.right:
                window.right = outline.right
            if box.bottom <= outline.bottom:
                window.bottom = outline.bottom
            if box.top >= outline.top:
                window.top = outline.top
            windows.insert(window)
        region = db.Region(outline) - windows
        region = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        obstructions[layer] = sorted(polygon.bbox() for polygon in region.each())

    # The named layers' old obstructions give way to the new ones
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    kept = []
    if obs:
        layer = None
        for line in obs.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if layer not in layers and words:
                kept.append(line)
    lines = ["  OBS"] + kept
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        for box in obstructions[layer]:
            lines.append(f"      RECT {box.left / DBU:g} {box.bottom / DBU:g} {box.right / DBU:g} {box.top / DBU:g} ;")
    lines.append("  END")
    block = "\n".join(lines) + "\n"
    if obs:
        text = text[:obs.start()] + block + text[obs.end() + 1:]
    else:
        end = re.search(r"^END\s+\S+\s*$", text, re.M)
        text = text[:end.start()] + block + text[end.start():]
    open(target, "w").write(text)

    counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in layers)
    print(f"obstruct_lef: {pin_count} pin shapes kept open; obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
