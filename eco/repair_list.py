#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repair_list.py
# ECO nets and keep-outs from the checker's markers
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LINE = re.compile(r"^    ([^|]+)\|\s*(\S+)\s*\|\s*\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)\s*\|(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers", help="the marker check's log after the splice")
    parser.add_argument("listed", help="nets of the ECO's route, one a line")
    parser.add_argument("nets", help="output: listed nets that a marker names")
    parser.add_argument("keepouts", help="output: layer and box of each marker in database units")
    parser.add_argument("--held", action="store_true", help="take the held nets that a marker names too")
    args = parser.parse_args()

    with open(args.listed) as lines:
        listed = {line.strip() for line in lines if line.strip()}
    names = []
    boxes = []
    with open(args.markers) as log:
        text = log.read()
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        kind, layer, x1, y1, x2, y2, sources = match.groups()
        box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
        boxes.append(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}")
        for source in sources.split():
            kind, _, name = source.partition(":")
            if kind != "net" or name in ("VDD", "VSS") or name in names:
                continue
            if name in listed or args.held:
                names.append(name)
    if "markers: FAIL" in text and not boxes:
        sys.exit(f"repair_list: no marker of {args.markers} could be read")
    if not names:
        sys.exit("repair_list: no marker names a net to route again")
    with open(args.nets, "w") as out:
        out.write("".join(name + "\n" for name in names))
    with open(args.keepouts, "w") as out:
        out.write("".join(box + "\n" for box in boxes))
    print(f"repair_list: {len(boxes)} markers, {len(names)} nets to route again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
