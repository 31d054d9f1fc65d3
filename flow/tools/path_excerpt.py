#!/usr/bin/env python3
"""Excerpt the worst setup and hold path of each mode at SS and FF from the ECO check's path reports.

Usage: path_excerpt.py TITLE FUNC_PATHS.rpt SHIFT_PATHS.rpt > excerpt.txt
Each report holds the worst path of every path group at each corner, as written by
flow/scripts/eco_check.tcl; this keeps the worst of each corner and path type.
"""
import re
import sys


def paths(report):
    text = open(report).read()
    found = []
    for chunk in text.split("Startpoint:")[1:]:
        body = "Startpoint:" + chunk
        corner = re.search(r"^Corner: (\w+)", body, re.M)
        kind = re.search(r"^Path Type: (max|min)", body, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not (corner and kind and slack):
            sys.exit(f"path_excerpt: unparsed path in {report}")
        end = body.index(slack.group(0)) + len(slack.group(0))
        found.append((corner.group(1), kind.group(1), float(slack.group(1)), body[:end].rstrip()))
    if not found:
        sys.exit(f"path_excerpt: no path in {report}")
    return found


def main():
    title, func, shift = sys.argv[1:4]
    print(title)
    print("Worst path of each corner and check, from the ECO check's reports on the final database,")
    print("cut by flow/tools/path_excerpt.py. func uses bwf_func.sdc, shift bwf_flow_shift.sdc (scan_en free).")
    for mode, report in (("func", func), ("shift", shift)):
        found = paths(report)
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            for kind, check in (("max", "setup"), ("min", "hold")):
                chosen = [p for p in found if p[0] == corner and p[1] == kind]
                if not chosen:
                    sys.exit(f"path_excerpt: no {check} path at {corner} in {report}")
                worst = min(chosen, key=lambda p: p[2])
                print(f"\n==== {mode} mode, {label}, {check}, worst slack {worst[2]:.1f} ps\n")
                print(worst[3])


if __name__ == "__main__":
    main()
