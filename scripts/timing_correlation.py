#!/usr/bin/env python3
"""Worst paths of two or more timing sessions, endpoint by endpoint."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PARTS = ("launch", "data", "capture", "port", "uncertainty", "pessimism", "library")


# Report lines

def split_line(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    return numbers, " ".join(words)


def parse_path(lines):
    path = {"capture_pin": None}
    start = end = ""
    section = "launch"
    edge, last_time, last_pin = 0.0, None, None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
            continue
        if line.startswith("Endpoint:"):
            end = line.split()[1]
            continue
        if line.startswith("Path Type:"):
            path["type"] = line.split()[2]
            continue
        numbers, text = split_line(line)
        if not numbers:
            continue
        delay, time = (numbers[-2], numbers[-1]) if len(numbers) >= 2 else (None, numbers[-1])
        pin = text.split(" (")[0]
        if text.startswith("slack"):
            path["slack"] = time
            break
        if section == "launch":
            if text.startswith("clock ") and "edge)" in text:
                edge = time
                path["launch_edge"] = time
            elif text.startswith("clock network delay"):
                path["launch"] = delay
            elif text == "input external delay":
                path.setdefault("launch", last_time - edge)
                path["input_delay"] = delay
                path["launch_time"] = time
            elif text == "data arrival time":
                path["arrival"] = time
                path["end_pin"] = last_pin
                section = "capture"
            elif pin.startswith(start + "/") and "launch_time" not in path:
                path.setdefault("launch", time - edge)
                path["launch_time"] = time
            if text != "data arrival time":
                last_time, last_pin = time, pin
            continue
        if (text.startswith("clock ") and "edge)" in text) or text in ("max_delay", "min_delay"):
            edge = time
            path["capture"] = 0.0
        elif text.startswith("clock network delay"):
            path["capture"] = delay
            path["capture_pin"] = "network"
        elif text == "output external delay":
            path["output_delay"] = delay
        elif text == "clock uncertainty":
            path["uncertainty"] = delay
        elif text == "clock reconvergence pessimism":
            path["pessimism"] = delay
        elif text.startswith("library") or text.endswith("time borrowed"):
            path["library"] = path.get("library", 0.0) + delay
        elif text == "data required time":
            section = "done"
        elif delay is not None and path["capture_pin"] != "network" and "uncertainty" not in path \
                and "output_delay" not in path and "library" not in path:
            path["capture"] = time - edge
            path["capture_pin"] = pin
    if "slack" not in path or "arrival" not in path:
        return None
    path["launch"] = path.get("launch", 0.0)
    path["input_delay"] = path.get("input_delay", 0.0)
    launch_time = path.get("launch_time", path.get("launch_edge", 0.0) + path["launch"])
    path["data"] = path["arrival"] - launch_time - path["input_delay"]
    return path


def read_paths(names):
    paths = []
    for name in names:
        with open(name) as handle:
            text = handle.read().splitlines()
        block = []
        for line in text:
            if line.startswith("Startpoint:"):
                block = [line]
            elif block:
                block.append(line)
                if "slack (" in line:
                    path = parse_path(block)
                    if path:
                        paths.append(path)
                    block = []
    times = [abs(path["arrival"]) for path in paths]
    scale = 1000.0 if times and max(times) < 50 else 1.0
    for path in paths:
        for key, value in list(path.items()):
            if isinstance(value, float):
                path[key] = value * scale
    return paths


# Comparison

def worst_by_endpoint(paths, kind):
    found = {}
    for path in paths:
        if path.get("type") != kind:
            continue
        key = path["end_pin"]
        if key not in found or path["slack"] < found[key]["slack"]:
            found[key] = path
    return found


def parts(first, second, kind):
    sign = 1.0 if kind == "max" else -1.0
    change = {}
    change["launch"] = -sign * (second["launch"] - first["launch"])
    change["data"] = -sign * (second["data"] - first["data"])
    change["capture"] = sign * (second.get("capture", 0.0) - first.get("capture", 0.0))
    change["port"] = -sign * (second["input_delay"] - first["input_delay"]) \
        + sign * (second.get("output_delay", 0.0) - first.get("output_delay", 0.0))
    for key in ("uncertainty", "pessimism", "library"):
        change[key] = sign * (second.get(key, 0.0) - first.get(key, 0.0))
    change["rest"] = second["slack"] - first["slack"] - sum(change.values())
    return change


def short(pin, width):
    return pin if len(pin) <= width else "..." + pin[-(width - 3):]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Each set is LABEL=REPORT[,REPORT...], the text of report_checks (full or full_clock_expanded, "
               "ps or ns). Two sets split each slack change into its parts; more sets list the slack under "
               "each, with the step from the set before.")
    parser.add_argument("sets", nargs="+", help="LABEL=REPORT[,REPORT...]")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--width", type=int, default=60, help="longest endpoint name shown")
    parser.add_argument("--rank", default="", help="label whose worst paths are listed (default: every set's)")
    options = parser.parse_args()

    kind = "max" if options.check == "setup" else "min"
    labels, sets = [], []
    for item in options.sets:
        label, _, files = item.partition("=")
        if not files:
            parser.error(f"{item}: give LABEL=REPORT")
        found = worst_by_endpoint(read_paths(files.split(",")), kind)
        if not found:
            sys.exit(f"{label}: no {options.check} paths in {files}")
        labels.append(label)
        sets.append(found)

    ranking = [sets[labels.index(options.rank)]] if options.rank else sets
    chosen = []
    for found in ranking:
        for pin in sorted(found, key=lambda key: found[key]["slack"])[:options.top]:
            if pin not in chosen:
                chosen.append(pin)
    missing = [pin for pin in chosen if any(pin not in found for found in sets)]
    chosen = [pin for pin in chosen if pin not in missing]
    chosen.sort(key=lambda pin: min(found[pin]["slack"] for found in sets))

    if len(sets) == 2:
        first, second = sets
        header = ["endpoint", labels[0], labels[1], "change"] + list(PARTS) + ["rest"]
        rows = []
        for pin in chosen:
            change = parts(first[pin], second[pin], kind)
            rows.append([short(pin, options.width), f"{first[pin]['slack']:.1f}", f"{second[pin]['slack']:.1f}",
                         f"{second[pin]['slack'] - first[pin]['slack']:+.1f}"]
                        + [f"{change[key]:+.1f}" for key in PARTS + ("rest",)])
    else:
        header = ["endpoint", labels[0]] + [f"{label} (step)" for label in labels[1:]]
        rows = []
        for pin in chosen:
            row = [short(pin, options.width), f"{sets[0][pin]['slack']:.1f}"]
            for before, after in zip(sets, sets[1:]):
                row.append(f"{after[pin]['slack']:.1f} ({after[pin]['slack'] - before[pin]['slack']:+.1f})")
            rows.append(row)
    print(table(rows, header))
    if len(sets) == 2:
        loose = [row[0] for row in rows if abs(float(row[-1])) > 0.5]
        if loose:
            print(f"the parts leave more than 0.5 ps unexplained on {len(loose)} endpoints: {', '.join(loose[:3])}")
    if missing:
        print(f"{len(missing)} endpoints of the lists are missing from a set: {', '.join(missing[:5])}"
              + (" ..." if len(missing) > 5 else ""))
    worst = [min(found[pin]["slack"] for pin in found) for found in sets]
    print("worst " + options.check + ": " + ", ".join(f"{label} {value:.1f} ps" for label, value in zip(labels, worst)))


if __name__ == "__main__":
    main()
