#!/usr/bin/env python3
"""Copies a Liberty view and states in its library comment what it rests on.

    handoff_liberty.py IN_LIB OUT_LIB CORNER
"""
import re
import sys

NOTES = {
    "slow": "Estimate: the memories inside each lane have a typical view only, "
            "which this corner takes with a 10% derate each way.",
    "fast": "Estimate: the memories inside each lane have a typical view only, "
            "which this corner takes with a 10% derate each way.",
    "typical": "The memories inside each lane are timed by their own typical view, "
               "with a 10% derate each way.",
}


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in NOTES:
        sys.exit("usage: handoff_liberty.py IN_LIB OUT_LIB slow|typical|fast")
    source, target, corner = sys.argv[1:4]
    text = open(source).read()
    comment = f'  comment : "{NOTES[corner]}";'
    text, count = re.subn(r'^\s*comment\s*:\s*"[^"]*"\s*;', comment, text, count=1, flags=re.M)
    if not count:
        text, count = re.subn(r"^(library\s*\([^)]*\)\s*\{)$", r"\1\n" + comment, text, count=1, flags=re.M)
    if not count:
        sys.exit(f"handoff_liberty: no library group in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
