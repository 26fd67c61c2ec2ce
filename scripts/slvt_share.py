#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist.

    slvt_share.py NETLIST LIMIT_PCT [NAME]
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: slvt_share.py NETLIST LIMIT_PCT [NAME]")
    netlist, limit = sys.argv[1], float(sys.argv[2])
    name = sys.argv[3] if len(sys.argv) > 3 else "slvt"
    flavours = {}
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s", open(netlist).read(), re.M):
        cell, flavour = match.groups()
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"slvt: no standard cells in {netlist}")
    share = 100.0 * flavours.get("SL", 0) / total
    print(f"slvt: {total} cells, LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}, "
          f"SLVT {flavours.get('SL', 0)} ({share:.1f}%)")
    print(f"FIGURE {name}_pct {share:.1f}")
    if share > limit:
        sys.exit(f"slvt: FAIL {share:.1f}% of the cells are SLVT, over {limit:g}%")


if __name__ == "__main__":
    main()
