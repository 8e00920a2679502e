#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# neighbours.py
# Held nets in the ECO route's markers
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MARKER = re.compile(r"violation type: .*?\n\s*srcs: (.*?)\n", re.S)
CHECKER = re.compile(r"^    [^|]+\|[^|]+\|[^|]+\|(.*)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's marker report of its last iteration, or the checker's "
                                       "markers after the splice")
    parser.add_argument("nets", help="list of nets to route, one a line, extended in place")
    args = parser.parse_args()

    with open(args.nets) as lines:
        listed = [line.strip() for line in lines if line.strip()]
    with open(args.report) as report:
        text = report.read()
    if text.startswith("markers:"):
        markers = CHECKER.findall(text)
        if "markers: FAIL" in text and not markers:
            sys.exit(f"neighbours: no marker of {args.report} could be read")
    else:
        markers = MARKER.findall(text)
        if "violation type" in text and not markers:
            sys.exit(f"neighbours: no marker of {args.report} could be read")

    # Supplies and the ECO's own nets stay as they are; any other net that
    # a marker names is routed again with the ECO.
    added = []
    for sources in markers:
        for source in sources.split():
            kind, _, name = source.partition(":")
            if kind != "net" or name in ("VDD", "VSS") or name in listed or name in added:
                continue
            added.append(name)

    with open(args.nets, "a") as lines:
        for name in added:
            lines.write(name + "\n")
    print(f"neighbours: {len(markers)} markers, {len(added)} held nets added to {len(listed)} listed")
    if not added:
        print("neighbours: no held net to add, so another round cannot help")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
