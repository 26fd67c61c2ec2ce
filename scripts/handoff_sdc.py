#!/usr/bin/env python3
"""Writes a self-contained copy of a level's SDC for one corner.

    handoff_sdc.py PROJECT_SDC ARRIVALS CORNER OUT_SDC

The project's SDC counts its port budgets from the mean clock arrival at the
port registers, through procedures that the sign-off command installs and an
integrator's timer does not have. Here each budget becomes a plain delay from
the clock's edge: the budget plus (inputs) or less (outputs) the arrival at
the reference register that those procedures chose, as measured in the routed
database at this corner (ARRIVALS, one line a clock: name, pin, early and
late arrival in ps).
"""
import re
import sys

BLOCK_PROPAGATED = re.compile(
    r"^(# Propagated clocks after the tree\n)?"
    r"if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*set_propagated_clock \[all_clocks\]\n\}\n",
    re.M)
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+)(.*)$")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_sdc.py PROJECT_SDC ARRIVALS CORNER OUT_SDC")
    source, arrivals_file, corner, target = sys.argv[1:5]

    arrivals = {}
    for line in open(arrivals_file):
        name, pin, early, late = line.split()
        arrivals[name] = (pin, float(early), float(late))

    text = open(source).read()
    text, count = BLOCK_PROPAGATED.subn("", text)
    values = {}
    references = {}
    lines = []
    resolved = 0
    for number, line in enumerate(text.splitlines(), 1):
        setting = re.match(r"^\s*set (\w+) (-?[\d.]+)\s*$", line)
        if setting:
            values[setting.group(1)] = float(setting.group(2))

        if line.strip() == "source /opt/signoff/sdc.tcl":
            lines.append("# The routed clock trees are timed as built")
            lines.append("set_propagated_clock [all_clocks]")
            continue

        reference = re.match(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$", line)
        if reference:
            variable, clock = reference.groups()
            if clock not in arrivals:
                sys.exit(f"handoff_sdc: no arrival of {clock} in {arrivals_file}")
            pin, early, late = arrivals[clock]
            references[variable] = clock
            lines.append(f"# {clock} reaches the reference register {pin} at {early:.3f} ps early and "
                         f"{late:.3f} ps late ({corner})")
            continue

        delay = DELAY.match(line)
        if delay:
            indent, command, variable, side, value, rest = delay.groups()
            if variable not in references:
                sys.exit(f"handoff_sdc: {source}:{number} uses ${variable}, which is no clock arrival")
            if value.startswith("$"):
                if value[1:] not in values:
                    sys.exit(f"handoff_sdc: {source}:{number} uses {value}, which has no plain value")
                budget = values[value[1:]]
            else:
                budget = float(value)
            clock = references[variable]
            _, early, late = arrivals[clock]
            # An input's delay adds to the arrival and an output's takes it
            # off. The timer takes an input's maximum and an output's minimum
            # against the late arrival, the others against the early one.
            late_side = (command == "set_input_delay") == (side == "max")
            arrival = late if late_side else early
            figure = budget + arrival if command == "set_input_delay" else budget - arrival
            lines.append(f"{indent}{command} -clock {clock} -{side} {figure:.3f}{rest}")
            resolved += 1
            continue

        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "/opt/signoff" in line:
            sys.exit(f"handoff_sdc: {source}:{number} still needs the sign-off procedures: {line.strip()}")
        lines.append(line)

    if not resolved:
        sys.exit(f"handoff_sdc: no port budget found in {source}")
    title, body = lines[0], lines[1:]
    while body and not body[0].strip():
        body.pop(0)
    header = [title, f"# Hand-off copy for the {corner} corner, with the port budgets resolved", ""]
    with open(target, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"handoff_sdc: {target}: {resolved} port delays resolved at {corner}")


if __name__ == "__main__":
    main()
