#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist: engine_slvt_share.py NETLIST LIMIT_PCT"""
import collections
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: engine_slvt_share.py NETLIST LIMIT_PCT")
    netlist, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f"engine_slvt_share: {error}")
    flavours = collections.Counter()
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", text, re.MULTILINE):
        if not master.startswith(PHYSICAL):
            flavours[master.rsplit("_", 1)[1]] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"engine_slvt_share: no standard cells in {netlist}")
    share = 100.0 * flavours["SL"] / total
    print(f"FIGURE engine_slvt_pct {share:.1f}")
    print(f"engine_slvt_share: {flavours['SL']} of {total} cells SLVT ({share:.1f}%), "
          f"LVT {flavours['L']}, RVT {flavours['R']}, limit {limit:g}%")
    if share >= limit:
        sys.exit(f"engine_slvt_share: FAIL, {share:.1f}% against {limit:g}%")


if __name__ == "__main__":
    main()
