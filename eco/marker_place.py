#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# marker_place.py
# The route check's markers placed: their distance from the checker's tile
# lines, the shapes of the nets that they name at that place from the DEF,
# and the checker's result on windows of other sizes and offsets
# ----------------------------------------------------------------------------
#
#   select LOG OUT             marker lines of a markers log (held_nets.py
#                              markers) as a tab-separated list
#   shapes DEF LEF MARKERS     shapes of the named nets within 0.2 um of each
#                              marker, and whether the marker's box lies
#                              inside one net's own merged metal
#   table WINDOWS MARKERS      the checker's result by window, and a verdict
#                              for each marker: "in every window" where every
#                              window that holds the marker's place with
#                              0.2 um around it finds it, otherwise "moves with
#                              the window"
#
# The checker (drt::check_drc) cuts the layout into tiles of seven global
# route cells, 7 x 0.57 = 3.99 um, on the global route grid from the die's
# origin.

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import held_nets  # noqa: E402

TILE = 3990          # nm, seven global route cells of 570 nm
NEAR = 200           # nm around a marker in which shapes are listed
BOX = re.compile(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


class PlaceError(Exception):
    pass


def parse_box(text):
    found = BOX.fullmatch(text.strip())
    if not found:
        raise PlaceError(f"unparsed marker box '{text}'")
    return tuple(round(float(value) * 1000) for value in found.groups())


def read_markers(path):
    markers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise PlaceError(f"{path} line {number} is not a marker: {line}")
        kind, layer, box, sources = fields
        nets = [source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")]
        markers.append({"type": kind, "layer": layer, "text": box, "box": parse_box(box),
                        "sources": sources, "nets": nets})
    if not markers:
        raise PlaceError(f"no markers in {path}")
    return markers


def select(args):
    lines = []
    for line in Path(args.log).read_text().splitlines():
        if line.startswith("    ") and " | " in line:
            fields = [field.strip() for field in line.strip().split(" | ")]
            if len(fields) != 4:
                raise PlaceError(f"unparsed marker line: {line}")
            parse_box(fields[2])
            lines.append("\t".join(fields))
    if not lines:
        raise PlaceError(f"no marker lines in {args.log}")
    Path(args.output).write_text("".join(line + "\n" for line in lines))
    print(f"select: {len(lines)} markers written to {args.output}")
    return 0


def tile_offset(low, high):
    """Signed distance in nm from the box to the nearest tile line, 0 where
    a line crosses the box, with that line."""
    line = round((low + high) / 2 / TILE) * TILE
    if low <= line <= high:
        return 0, line
    return (line - high if line > high else line - low), line


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def lef_via_rects(path, units=1000):
    rects = collections.defaultdict(list)
    via = layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "VIA" and via is None and len(words) >= 2:
            via = words[1]
        elif via is not None and words[0] == "END" and words[1:2] == [via]:
            via = layer = None
        elif via is not None and words[0] == "LAYER":
            layer = words[1]
        elif via is not None and words[0] == "RECT" and layer:
            values = [round(float(value) * units) for value in words[1:5]]
            rects[via].append((layer, tuple(values)))
    return rects


def def_via_rects(body):
    rects = {}
    for statement in held_nets.statements(body):
        text = " ".join(statement)
        name = text.split()[1]
        found = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if found:
            rects[name] = [(layer, tuple(int(value) for value in values)) for layer, *values in found]
    return rects


def item_rects(item, widths, via_rects):
    """Rectangles (layer, x1, y1, x2, y2) of a parsed routing item."""
    if item[0] == "wire":
        _, layer, width, start, end = item
        half = width // 2
        if start[1] == end[1]:
            return [(layer, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)]
        return [(layer, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))]
    _, layer, name, at = item
    if name not in via_rects:
        raise PlaceError(f"no geometry for via {name}")
    return [(cut, at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3])
            for cut, box in via_rects[name]]


def near(rect, box, margin):
    return (rect[1] <= box[2] + margin and box[0] - margin <= rect[3]
            and rect[2] <= box[3] + margin and box[1] - margin <= rect[4])


def covered(box, rects):
    """Whether the union of the rectangles covers the box (on a grid made of
    their own edges)."""
    xs = sorted({box[0], box[2]} | {v for r in rects for v in (r[1], r[3]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for r in rects for v in (r[2], r[4]) if box[1] < v < box[3]})
    if box[0] == box[2] or box[1] == box[3]:
        # A marker of no area: a point or an edge; covered if it lies in
        # the interior of the union, not on its boundary.
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(r[1] < cx < r[3] and r[2] < cy < r[4] for r in rects) and \
            all(any(r[1] < x < r[3] and r[2] < y < r[4] for r in rects)
                for x in (box[0] - 0.5, box[2] + 0.5) for y in (box[1] - 0.5, box[3] + 0.5))
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[1] <= cx <= r[3] and r[2] <= cy <= r[4] for r in rects):
                return False
    return True


def gap(a, b):
    dx = max(a[1] - b[3], b[1] - a[3], 0)
    dy = max(a[2] - b[4], b[2] - a[4], 0)
    return dx, dy


def shapes(args):
    markers = read_markers(args.markers)
    text = Path(args.def_file).read_text()
    sections = {entry[0]: entry for entry in held_nets.split_sections(text) if entry[0]}
    units = 1000
    header = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not header or int(header.group(1)) != units:
        raise PlaceError("the DEF is not in units of 1000 a micron")
    widths, via_layers = held_nets.read_lef(args.lef, units)
    via_rects = lef_via_rects(args.lef)
    if "VIAS" in sections:
        via_layers.update(held_nets.block_vias(sections["VIAS"][2], widths))
        via_rects.update(def_via_rects(sections["VIAS"][2]))
    rules = held_nets.nondefault_rules(sections["NONDEFAULTRULES"][2]) if "NONDEFAULTRULES" in sections else {}
    wanted = {name for marker in markers for name in marker["nets"]}
    nets = {}
    for statement in held_nets.statements(sections["NETS"][2]):
        words = statement[0].split()
        name = words[1] if len(words) > 1 else ""
        if name.replace("\\", "") in {entry.replace("\\", "") for entry in wanted}:
            net = held_nets.Net(statement)
            nets[net.name.replace("\\", "")] = net
    missing = {name for name in wanted if name.replace("\\", "") not in nets}
    if missing:
        raise PlaceError(f"nets not in the DEF: {sorted(missing)}")

    rects = {}
    for name, net in nets.items():
        items = held_nets.parse_routing(net, widths, rules, via_layers)
        rects[name] = [rect for item in items for rect in item_rects(item, widths, via_rects)]

    results = []
    for index, marker in enumerate(markers):
        box = marker["box"]
        dx, xline = tile_offset(box[0], box[2])
        dy, yline = tile_offset(box[1], box[3])
        print(f"marker {index}: {marker['type']} {marker['layer']} {marker['text']} {marker['sources']}")
        print(f"    tile lines: x {xline / 1000:.3f} um at {dx} nm, y {yline / 1000:.3f} um at {dy} nm")
        inside = []
        for name in marker["nets"]:
            own = [rect for rect in rects[name.replace("\\", "")] if rect[0] == marker["layer"]]
            local = [rect for rect in own if near(rect, box, NEAR)]
            for rect in local:
                print(f"    {name} {rect[0]} ({rect[1] / 1000:.3f}, {rect[2] / 1000:.3f}) - "
                      f"({rect[3] / 1000:.3f}, {rect[4] / 1000:.3f})")
            if not local:
                print(f"    {name}: no {marker['layer']} shape within {NEAR} nm")
            inside.append(covered(box, local) if local else False)
        if len(marker["nets"]) == 2:
            first = [r for r in rects[marker["nets"][0].replace("\\", "")] if r[0] == marker["layer"] and near(r, box, NEAR)]
            second = [r for r in rects[marker["nets"][1].replace("\\", "")] if r[0] == marker["layer"] and near(r, box, NEAR)]
            pairs = [(gap(a, b), a, b) for a in first for b in second]
            if pairs:
                (gx, gy), a, b = min(pairs, key=lambda entry: entry[0][0] ** 2 + entry[0][1] ** 2)
                distance = (gx * gx + gy * gy) ** 0.5
                kind = "corner to corner" if gx and gy else "edge to edge"
                print(f"    nearest shapes of the two nets: {kind}, dx {gx} nm, dy {gy} nm, {distance:.1f} nm")
                results.append((index, "two nets", f"{kind} {distance:.1f} nm"))
            else:
                results.append((index, "two nets", "no shapes"))
        else:
            where = "inside the net's own metal" if all(inside) else "at an edge of the net's metal"
            print(f"    marker box {where}")
            results.append((index, "one net", where))
    with open(args.output, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["marker", "type", "layer", "box", "nets", "tile_x_nm", "tile_y_nm", "kind", "shapes"])
        for (index, kind, result), marker in zip(results, markers):
            dx, _ = tile_offset(marker["box"][0], marker["box"][2])
            dy, _ = tile_offset(marker["box"][1], marker["box"][3])
            writer.writerow([index, marker["type"], marker["layer"], marker["text"], " ".join(marker["nets"]),
                             dx, dy, kind, result])
    print(f"shapes: {len(markers)} markers, written to {args.output}")
    return 0


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def table(args):
    markers = read_markers(args.markers)
    rows = list(csv.DictReader(open(args.windows)))
    if not rows:
        raise PlaceError(f"no windows in {args.windows}")
    seen = collections.defaultdict(list)
    for row in rows:
        if row["status"] != "0":
            raise PlaceError(f"window {row['window']} of marker {row['marker']} did not run")
        seen[int(row["marker"])].append(row)
    verdicts = []
    for index, marker in enumerate(markers):
        entries = seen.get(index)
        if not entries:
            raise PlaceError(f"no windows for marker {index}")
        found = [entry for entry in entries if entry["found"] == "1"]
        box = marker["box"]
        whole = []
        for entry in entries:
            x1, y1, x2, y2 = (int(value) for value in entry["box"].split())
            if x1 <= box[0] - NEAR and y1 <= box[1] - NEAR and x2 >= box[2] + NEAR and y2 >= box[3] + NEAR:
                whole.append(entry)
        missed = [entry for entry in whole if entry["found"] != "1"]
        if not whole:
            raise PlaceError(f"no window holds the place of marker {index} with {NEAR} nm around it")
        verdict = "moves with the window" if missed else "in every window"
        verdicts.append(verdict)
        print(f"marker {index}: {marker['type']} {marker['layer']} {marker['text']}: found in "
              f"{len(found)} of {len(entries)} windows ({len(whole)} holding its place with {NEAR} nm around it), {verdict}")
        for entry in entries:
            print(f"    {entry['window']:<22} {entry['box']:<34} {'found' if entry['found'] == '1' else '-'}"
                  f"{'' if entry in whole else '  (cuts the place)'}")
    counts = collections.Counter(verdicts)
    print("table: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("select")
    command.add_argument("log")
    command.add_argument("output")
    command = commands.add_parser("shapes")
    command.add_argument("def_file")
    command.add_argument("lef")
    command.add_argument("markers")
    command.add_argument("output")
    command = commands.add_parser("table")
    command.add_argument("windows")
    command.add_argument("markers")
    args = parser.parse_args()
    try:
        return {"select": select, "shapes": shapes, "table": table}[args.command](args)
    except (PlaceError, held_nets.DefError, OSError) as error:
        print(f"marker_place: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
