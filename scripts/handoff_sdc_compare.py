#!/usr/bin/env python3
"""Compares the worst slacks that a level's own SDC and its hand-off copy give.

    handoff_sdc_compare.py FOLDER NAME...

For each NAME (level_mode_corner), FOLDER holds NAME.project and NAME.handoff
(group, check and worst slack in ps a line) and NAME.arrivals. The paths from
the inputs must agree within 0.05 ps. Paths to the outputs, and so the worst
of all paths, may read less slack under the hand-off copy, by the clock reconvergence credit
that the timer gives between the launching register and the reference
register, which a plain output delay cannot carry; that credit is at most the
reference register's spread from early to late arrival. They must never read
more.
"""
import sys

TOLERANCE_PS = 0.05


def read_slacks(path):
    slacks = {}
    for line in open(path):
        group, check, value = line.split()
        slacks[(group, check)] = None if value == "none" else float(value)
    return slacks


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_sdc_compare.py FOLDER NAME...")
    folder, names = sys.argv[1], sys.argv[2:]
    failed = []
    print(f"{'level, mode, corner':24} {'paths':8} {'check':6} {'project':>10} {'hand-off':>10} {'change':>8}  allowed")
    for name in names:
        project = read_slacks(f"{folder}/{name}.project")
        handoff = read_slacks(f"{folder}/{name}.handoff")
        spread = max(float(late) - float(early)
                     for _, _, early, late in (line.split() for line in open(f"{folder}/{name}.arrivals")))
        if set(project) != set(handoff) or not project:
            failed.append(f"{name}: the two runs report different groups")
            continue
        for key in sorted(project):
            group, check = key
            before, after = project[key], handoff[key]
            if before is None or after is None:
                good = before is None and after is None
                change = "n/a"
            else:
                delta = after - before
                change = f"{delta:+.2f}"
                if group in ("outputs", "all"):
                    good = -spread - TOLERANCE_PS <= delta <= TOLERANCE_PS
                else:
                    good = abs(delta) <= TOLERANCE_PS
            allowed = f"-{spread:.1f} to 0" if group in ("outputs", "all") else "0"
            shown = [f"{value:10.2f}" if value is not None else f"{'none':>10}" for value in (before, after)]
            print(f"{name:24} {group:8} {check:6} {shown[0]} {shown[1]} {change:>8}  {allowed}"
                  f"{'' if good else '  FAIL'}")
            if not good:
                failed.append(f"{name} {group} {check}: {change} ps")
    if failed:
        print("handoff SDC comparison: FAIL on " + "; ".join(failed))
        sys.exit(1)
    print(f"handoff SDC comparison: pass on {len(names)} level, mode and corner sets")


if __name__ == "__main__":
    main()
