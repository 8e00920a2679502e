#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# margin.py
# Setup slack the ECO lost at SS, with causes
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

USAGE = """\
Two passes. In each, eco/margin.tcl runs once per database:

  FLOW_HOME=/opt/orfs/flow BUILD=<folder with final.odb and final.spef> \\
  MARGIN_OUT=<dump> [MARGIN_PATHS=<endpoint list>] \\
      openroad -threads 4 -no_init -exit eco/margin.tcl

  1. Without MARGIN_PATHS, dump rel.tsv from the release and eco.tsv from
     the ECO, then list the endpoints that lost more than the threshold:
       margin.py --release rel.tsv --eco eco.tsv --list-out lost.txt --out report.txt

  2. With MARGIN_PATHS=lost.txt, dump both again, which also writes
     rel.tsv.paths and eco.tsv.paths, then read the causes:
       margin.py --release rel.tsv --eco eco.tsv \\
           --rel-paths rel.tsv.paths --paths eco.tsv.paths \\
           --nets eco_nets_reroute.txt --cells eco_cells_added.txt --out report.txt

Any list serves in pass 2. With every timed endpoint of rel.tsv as the list,
the release's paths serve each later ECO, which then needs one session only;
each paths file then fills about 50 MB.

The cause of each loss is read from the endpoint's worst ECO path: the
changed nets and added cells on its data path and clock network, and the
clock latencies against the release's worst path to the same endpoint.
"""

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")
FIELDS = {"absent": 2, "unconstrained": 2, "endpoint": 6, "launch": 3, "capture": 3, "clock": 4, "data": 3, "end": 1}


def fail(message):
    print(f"margin.py: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# OpenDB escapes brackets and slashes in names, the timer does not.
def plain(name):
    return name.replace("\\", "")


def read_lines(path, kind):
    path = Path(path)
    if not path.is_file():
        fail(f"no {kind} {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{kind} {path} is empty")
    return lines


def count_line(path, lines, word):
    match = re.fullmatch(rf"# (\d+) {word}", lines[-1])
    if not match:
        fail(f"{path} does not end in its '# N {word}' line, so it is cut short or is no margin.tcl output")
    return int(match.group(1))


def read_dump(path):
    lines = read_lines(path, "slack dump")
    expected = count_line(path, lines, "endpoints")
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 2 or not (fields[1] == "INF" or NUMBER.fullmatch(fields[1])):
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[0] in slacks:
            fail(f"{path}:{number}: {fields[0]} a second time")
        slacks[fields[0]] = None if fields[1] == "INF" else float(fields[1])
    if len(slacks) != expected:
        fail(f"{path} holds {len(slacks)} endpoints, its last line says {expected}")
    return slacks


def read_names(path, kind):
    return {plain(line.strip()) for line in read_lines(path, kind) if line.strip()}


def read_time(text, path, number):
    if text == "-":
        return None
    if not NUMBER.fullmatch(text):
        fail(f"{path}:{number}: '{text}' is no time")
    return float(text)


def read_paths(path):
    lines = read_lines(path, "path file")
    expected = count_line(path, lines, "paths")
    paths = {}
    records = 0
    current = None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if FIELDS.get(kind) != len(fields):
            fail(f"{path}:{number}: cannot read '{line}'")
        if kind in ("absent", "unconstrained", "endpoint"):
            if current:
                fail(f"{path}:{number}: the path to {current['endpoint']} has no end line")
            records += 1
        elif not current:
            fail(f"{path}:{number}: '{kind}' line outside a path")
        if kind in ("absent", "unconstrained"):
            paths[fields[1]] = None
        elif kind == "endpoint":
            current = dict(endpoint=fields[1], slack=read_time(fields[2], path, number),
                           arrival=read_time(fields[3], path, number), required=read_time(fields[4], path, number),
                           setup=read_time(fields[5], path, number),
                           launch=None, capture=None, clock=[], data=[])
        elif kind in ("launch", "capture"):
            current[kind] = (fields[1], read_time(fields[2], path, number))
        elif kind == "clock":
            if fields[1] not in ("launch", "capture"):
                fail(f"{path}:{number}: cannot read '{line}'")
            current["clock"].append((fields[1], fields[2], fields[3]))
        elif kind == "data":
            current["data"].append((fields[1], fields[2]))
        else:
            if not current["launch"] or not current["capture"] or not current["data"]:
                fail(f"{path}:{number}: the path to {current['endpoint']} lacks its launch, capture or data lines")
            paths[current["endpoint"]] = current
            current = None
    if current:
        fail(f"{path}: the path to {current['endpoint']} has no end line")
    if records != expected:
        fail(f"{path} holds {records} paths, its last line says {expected}")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

def changes(pins, nets, cells, label=""):
    found = []
    for pin, net in pins:
        for text, listed in ((f"{label}net {plain(net)}", plain(net) in nets),
                             (f"{label}cell {plain(instance(pin) or '')}", plain(instance(pin) or "") in cells)):
            if listed and text not in found:
                found.append(text)
    return found


def difference(eco, release):
    if eco is None or release is None:
        return None
    return eco - release


# Slack lost = launch + data + setup - capture - crpr, each the ECO's value
# less the release's, crpr being the pessimism removed at the common clock.
def cause(eco, release, loss, nets, cells, threshold):
    launch = difference(eco["launch"][1], release["launch"][1])
    capture = difference(eco["capture"][1], release["capture"][1])
    setup = eco["setup"] - release["setup"]
    data = crpr = None
    if launch is not None:
        data = (eco["arrival"] - eco["launch"][1]) - (release["arrival"] - release["launch"][1])
        if capture is not None:
            crpr = launch + data + setup - capture - loss

    # The clock counts where it costs half the threshold, and beside changes
    # on the data path only where it costs half the loss.
    parts = changes(eco["data"], nets, cells)
    clock = None if crpr is None else launch - capture - crpr
    if clock is not None and clock >= threshold / 2 and (not parts or clock >= loss / 2):
        found = []
        for side, delay in (("launch", launch), ("capture", -capture)):
            pins = [(pin, net) for kind, pin, net in eco["clock"] if kind == side]
            if delay > 0 and pins:
                found += changes(pins, nets, cells - {instance(pins[-1][0])}, f"{side} clock ")
        parts += found or ["clock latency"]
    if not parts:
        parts = ["no changed net or added cell on the path"]
    moved = eco["launch"][0] != release["launch"][0]
    return "; ".join(parts), launch, data, setup, capture, crpr, moved


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def shown(value):
    return "-" if value is None else f"{value:.2f}"


def start_text(moved):
    return "-" if moved is None else "moved" if moved else "same"


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", required=True, help="release slack dump from margin.tcl")
    parser.add_argument("--eco", required=True, help="ECO slack dump from margin.tcl")
    parser.add_argument("--paths", help="ECO worst paths (MARGIN_OUT.paths)")
    parser.add_argument("--rel-paths", help="release worst paths to the same endpoints")
    parser.add_argument("--nets", help="nets the ECO rerouted or whose pins changed, one a line")
    parser.add_argument("--cells", help="cells the ECO added, one a line")
    parser.add_argument("--removed", help="cells the ECO removed, to mark the release endpoints it took away")
    parser.add_argument("--threshold", type=float, default=2.0, help="loss in ps worth a record (default 2)")
    parser.add_argument("--list-out", help="file for the endpoints that lost more than the threshold")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()
    if bool(args.paths) != bool(args.rel_paths):
        parser.error("--paths and --rel-paths go together")
    if args.paths and not (args.nets and args.cells):
        parser.error("--paths needs --nets and --cells")

    # Dumps
    release = read_dump(args.release)
    eco = read_dump(args.eco)
    removed = read_names(args.removed, "removed cell list") if args.removed else set()

    # Lost endpoints
    lost = []
    absent = []
    unconstrained = []
    for pin, slack in release.items():
        if slack is None:
            continue
        if pin not in eco:
            absent.append(pin)
        elif eco[pin] is None:
            unconstrained.append(pin)
        elif slack - eco[pin] > args.threshold:
            lost.append((slack - eco[pin], pin))
    lost.sort(key=lambda item: (-item[0], item[1]))
    new = sorted(pin for pin in eco if pin not in release)

    if args.list_out:
        Path(args.list_out).write_text("".join(f"{pin}\n" for loss, pin in lost))

    # Causes from the paths
    rows = []
    if args.paths:
        nets = read_names(args.nets, "net list")
        cells = read_names(args.cells, "cell list")
        eco_paths = read_paths(args.paths)
        release_paths = read_paths(args.rel_paths)
        missing = [pin for loss, pin in lost if not eco_paths.get(pin) or not release_paths.get(pin)]
        if missing:
            fail(f"{len(missing)} endpoints that lost slack have no path in {args.paths} or {args.rel_paths}, "
                 f"such as {missing[0]}: run margin.tcl on both databases with MARGIN_PATHS set to the --list-out list")
        for loss, pin in lost:
            for paths, dump, path_file in ((eco_paths, eco, args.paths), (release_paths, release, args.rel_paths)):
                if abs(paths[pin]["slack"] - dump[pin]) > 0.01:
                    fail(f"{pin} has slack {paths[pin]['slack']} in {path_file} but {dump[pin]} in its dump: "
                         "the paths come from another run")
            rows.append((pin, release[pin], eco[pin], loss)
                        + cause(eco_paths[pin], release_paths[pin], loss, nets, cells, args.threshold))
    else:
        rows = [(pin, release[pin], eco[pin], loss, "paths not read") + (None,) * 6 for loss, pin in lost]

    # Summary
    timed = [sum(1 for slack in dump.values() if slack is not None) for dump in (release, eco)]
    report = [
        f"Setup slack lost at SS, more than {args.threshold:g} ps",
        "Generated by eco/margin.py (make eco_margin)",
        "",
        f"release  {args.release}: {len(release)} endpoints, {timed[0]} timed",
        f"ECO      {args.eco}: {len(eco)} endpoints, {timed[1]} timed",
        f"lost     {len(lost)} endpoints",
        f"absent   {len(absent)} timed release endpoints not in the ECO",
        f"untimed  {len(unconstrained)} timed release endpoints unconstrained in the ECO",
        f"new      {len(new)} ECO endpoints not in the release",
        "",
        "Causes",
        "",
        f"{'count':>6} {'largest loss':>13} {'worst ECO slack':>16}  cause",
    ]
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[4]].append(row)
    for text, members in sorted(groups.items(), key=lambda item: -max(row[3] for row in item[1])):
        report.append(f"{len(members):>6} {max(row[3] for row in members):>13.2f} "
                      f"{min(row[2] for row in members):>16.2f}  {text}")

    # Endpoint table
    report += [
        "",
        "Endpoints",
        "",
        "Slacks and changes in ps, ECO less release, on each database's worst path to the endpoint:",
        "loss = launch + data + setup - capture - crpr. launch: clock latency at the launching register, or",
        "arrival at the input port; data: data path delay; setup: setup time, or output delay; capture:",
        "clock latency at the capturing register; crpr: clock reconvergence pessimism removed, the rest.",
        "start is 'moved' where the release's worst path starts elsewhere. cause: the listed changed nets and",
        "added cells on the ECO's path, in path order, and the clock where it costs the slack.",
        "",
        f"{'release':>8} {'ECO':>8} {'loss':>7} {'launch':>7} {'data':>7} {'setup':>7} {'capture':>7} {'crpr':>7} "
        f"{'start':>5}  endpoint  cause",
    ]
    for pin, before, after, loss, text, launch, data, setup, capture, crpr, moved in rows:
        report.append(f"{before:>8.2f} {after:>8.2f} {loss:>7.2f} {shown(launch):>7} {shown(data):>7} "
                      f"{shown(setup):>7} {shown(capture):>7} {shown(crpr):>7} {start_text(moved):>5}  {pin}  {text}")

    # Absent and unconstrained
    if absent:
        report += ["", "Release endpoints absent in the ECO", ""]
        report += [pin + ("  (removed cell)" if instance(pin) in removed else "") for pin in sorted(absent)]
    if unconstrained:
        report += ["", "Release endpoints unconstrained in the ECO", ""] + sorted(unconstrained)

    Path(args.out).write_text("\n".join(report) + "\n")
    print(f"margin.py: {len(lost)} endpoints lost more than {args.threshold:g} ps, {len(groups)} causes, "
          f"{len(absent)} absent in the ECO; report {args.out}")


if __name__ == "__main__":
    main()
