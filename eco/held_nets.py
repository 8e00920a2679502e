#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# held_nets.py
# Held nets as special wiring, and shape comparisons
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_lef(path, units):
    """Routing layer widths in DEF units and the routing layers of each via."""
    widths = {}
    via_layers = {}
    layer = via = kind = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and via is None and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "VIA" and layer is None and via is None:
            via = words[1]
            via_layers[via] = []
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
        elif layer is not None:
            if words[0] == "TYPE":
                kind = words[1]
            elif kind == "ROUTING" and layer not in widths and re.fullmatch(r"WIDTH\s+[\d.]+\s*;", line):
                widths[layer] = round(float(words[1]) * units)
        elif via is not None and words[0] == "LAYER":
            via_layers[via].append(words[1])
    for name in via_layers:
        via_layers[name] = [entry for entry in via_layers[name] if entry in widths]
    return widths, via_layers


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def statements(lines):
    """Statements of a DEF section body, each from '-' to its closing ';'."""
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        raise DefError(f"unterminated statement: {current[0].strip()}")


def split_sections(text):
    """Header lines, then (name, head, body, tail) for each section."""
    lines = text.split("\n")
    layout = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
            name = words[0]
            end = lines.index(f"END {name}", index)
            layout.append((name, lines[index], lines[index + 1:end], lines[end]))
            index = end + 1
        else:
            layout.append(("", lines[index], None, None))
            index += 1
    return layout


def block_vias(body, widths):
    """Routing layers of each via of the VIAS section."""
    layers = {}
    for statement in statements(body):
        text = " ".join(statement)
        name = text.split()[1]
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if found:
            layers[name] = [found.group(1), found.group(2)]
        else:
            rects = re.findall(r"\+ RECT (\S+)", text)
            layers[name] = [entry for entry in dict.fromkeys(rects) if entry in widths]
    return layers


def nondefault_rules(body):
    """Layer widths and wire extensions of each non-default rule."""
    rules = {}
    name = None
    for line in body:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            entry = {"width": int(words[words.index("WIDTH") + 1])}
            if "WIREEXT" in words:
                entry["ext"] = int(words[words.index("WIREEXT") + 1])
            rules[name][words[2]] = entry
    return rules


# ----------------------------------------------------------------------------
# Regular wiring
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, statement):
        text = " ".join(line.strip() for line in statement)
        if not text.endswith(";"):
            raise DefError(f"no ';' after {text[:80]}")
        text = text[:-1].strip()
        words = text.split()
        self.name = words[1]
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text + " ")
        if match:
            start = match.start()
            rest = text[match.end():]
            stop = re.search(r"(^|\s)\+ ", rest)
            self.routing = rest[:stop.start()] if stop else rest
            self.header = text[:start].strip()
            self.trailer = rest[stop.end():].strip() if stop else ""
        else:
            self.routing = ""
            self.header = text
            self.trailer = ""
        parts = re.split(r"\s\+\s", self.header)
        self.connections = parts[0].split(" ", 2)[2] if len(parts[0].split()) > 2 else ""
        self.options = [entry.strip() for entry in parts[1:] if entry.strip()]
        if self.trailer:
            self.options += [entry.strip() for entry in re.split(r"(?:^|\s)\+\s", self.trailer) if entry.strip()]
        self.rule = None
        for option in self.options:
            if option.startswith("NONDEFAULTRULE "):
                self.rule = option.split()[1]


def tokens(routing):
    return re.findall(r"\(|\)|[^\s()]+", routing)


def parse_routing(net, widths, rules, via_layers):
    """Special wiring elements with the geometry of a net's regular wiring:
    ('wire', layer, width, (x1, y1), (x2, y2)) and ('via', layer, name, (x, y))."""
    items = []
    words = tokens(net.routing)
    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise DefError(f"{net.name}: routing ends early")
        word = words[position]
        position += 1
        return word

    def peek():
        return words[position] if position < len(words) else None

    def point(last):
        if take() != "(":
            raise DefError(f"{net.name}: point expected")
        values = []
        while peek() != ")":
            values.append(take())
        take()
        if len(values) not in (2, 3):
            raise DefError(f"{net.name}: bad point {values}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
        return x, y, ext

    while position < len(words):
        word = take()
        if word == "NEW":
            word = take()
        layer = word
        rule = net.rule
        while peek() in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            keyword = take()
            if keyword == "TAPER":
                rule = None
            elif keyword == "TAPERRULE":
                rule = take()
            else:
                raise DefError(f"{net.name}: {keyword} is not handled")
        last = None
        while position < len(words) and peek() != "NEW":
            if peek() == "(":
                current = point(last or (0, 0))
                if last is not None:
                    items.append(segment(net, layer, rule, last, current, widths, rules))
                last = current
            elif peek() == "RECT":
                take()
                if take() != "(":
                    raise DefError(f"{net.name}: RECT without '('")
                delta = [int(take()) for _ in range(4)]
                if take() != ")":
                    raise DefError(f"{net.name}: RECT without ')'")
                if last is None:
                    raise DefError(f"{net.name}: RECT without a point")
                items.append(patch(net, layer, last, delta))
            elif peek() in ("VIRTUAL", "MASK"):
                raise DefError(f"{net.name}: {peek()} is not handled")
            else:
                name = take()
                if name not in via_layers:
                    raise DefError(f"{net.name}: unknown via {name}")
                if last is None:
                    raise DefError(f"{net.name}: via {name} without a point")
                if peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise DefError(f"{net.name}: rotated via {name} is not handled")
                items.append(("via", layer, name, (last[0], last[1])))
                bottom, top = via_layers[name][0], via_layers[name][-1]
                layer = top if layer == bottom else bottom
                last = (last[0], last[1], None)
    return items


def layer_width(net, layer, rule, widths, rules):
    if rule is not None:
        entry = rules.get(rule, {}).get(layer)
        if entry is None:
            raise DefError(f"{net.name}: rule {rule} has no layer {layer}")
        return entry["width"], entry.get("ext", entry["width"] // 2)
    if layer not in widths:
        raise DefError(f"{net.name}: no width for layer {layer}")
    return widths[layer], widths[layer] // 2


def segment(net, layer, rule, start, end, widths, rules):
    width, default_ext = layer_width(net, layer, rule, widths, rules)
    if width % 2:
        raise DefError(f"{net.name}: odd width {width} on {layer}")
    ext_start = default_ext if start[2] is None else start[2]
    ext_end = default_ext if end[2] is None else end[2]
    if start[:2] == end[:2]:
        raise DefError(f"{net.name}: zero-length segment at {start[:2]}")
    if start[1] == end[1]:
        (low, low_ext), (high, high_ext) = sorted([(start[0], ext_start), (end[0], ext_end)])
        return ("wire", layer, width, (low - low_ext, start[1]), (high + high_ext, start[1]))
    if start[0] == end[0]:
        (low, low_ext), (high, high_ext) = sorted([(start[1], ext_start), (end[1], ext_end)])
        return ("wire", layer, width, (start[0], low - low_ext), (start[0], high + high_ext))
    raise DefError(f"{net.name}: diagonal segment {start[:2]} {end[:2]}")


def patch(net, layer, origin, delta):
    """A RECT patch as one special path. Its even side is the path width,
    because an odd width has no centre line on the DEF grid."""
    x1, y1 = origin[0] + delta[0], origin[1] + delta[1]
    x2, y2 = origin[0] + delta[2], origin[1] + delta[3]
    width, height = x2 - x1, y2 - y1
    if width <= 0 or height <= 0:
        raise DefError(f"{net.name}: empty RECT {delta}")
    if width % 2 == 0 and (width <= height or height % 2):
        return ("wire", layer, width, ((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2))
    if height % 2 == 0:
        return ("wire", layer, height, (x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2))
    raise DefError(f"{net.name}: RECT {delta} has no even side")


def special_routing(items):
    lines = []
    for index, item in enumerate(items):
        lead = "+ FIXED" if index == 0 else "  NEW"
        if item[0] == "wire":
            _, layer, width, start, end = item
            lines.append(f"      {lead} {layer} {width} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        else:
            _, layer, name, at = item
            lines.append(f"      {lead} {layer} 0 ( {at[0]} {at[1]} ) {name}")
    return lines


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_names(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


SPECIAL_OPTIONS = ("USE ", "SOURCE ", "WEIGHT ", "PROPERTY ", "ORIGINAL ", "PATTERN ", "ESTCAP ", "FIXEDBUMP")


def hold(args):
    text = Path(args.input).read_text()
    layout = split_sections(text)
    sections = {entry[0]: entry for entry in layout if entry[0]}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, via_layers = read_lef(args.lef, units)
    via_layers.update(block_vias(sections["VIAS"][2], widths) if "VIAS" in sections else {})
    rules = nondefault_rules(sections["NONDEFAULTRULES"][2]) if "NONDEFAULTRULES" in sections else {}
    reroute = set(read_names(args.nets))

    held, kept, dropped = [], [], collections.Counter()
    found = set()
    shapes = unrouted = 0
    for statement in statements(sections["NETS"][2]):
        net = Net(statement)
        if net.name in reroute:
            found.add(net.name)
            options = "".join(f" + {option}" for option in net.options)
            kept.append(f"    - {net.name} {net.connections}{options} ;")
            continue
        items = parse_routing(net, widths, rules, via_layers)
        shapes += len(items)
        if not items and net.connections.count("(") > 1:
            unrouted += 1
        options = []
        for option in net.options:
            if option.startswith(SPECIAL_OPTIONS):
                options.append(f" + {option}")
            else:
                dropped[option.split()[0]] += 1
        lines = [f"    - {net.name} {net.connections}{''.join(options)}"]
        lines += special_routing(items)
        lines[-1] += " ;"
        held.append("\n".join(lines))
    missing = reroute - found
    if missing:
        raise DefError(f"{len(missing)} nets of the list are not in the DEF, such as {sorted(missing)[0]}")

    special = [" ".join(entry.strip() for entry in statement) for statement in statements(sections["SPECIALNETS"][2])]
    with open(args.output, "w") as out:
        for name, head, body, tail in layout:
            if name == "SPECIALNETS":
                out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
                out.write("\n".join(body) + "\n")
                out.write("\n".join(held) + "\n")
                out.write(tail + "\n")
            elif name == "NETS":
                out.write(f"NETS {len(kept)} ;\n")
                out.write("\n".join(kept) + "\n")
                out.write(tail + "\n")
            elif name:
                out.write("\n".join([head] + body + [tail]) + "\n")
            else:
                out.write(head + "\n")
    print(f"held nets: {len(held)} as special wiring, {shapes} shapes, {unrouted} of them without wires")
    print(f"nets to route: {len(kept)}")
    for option, count in sorted(dropped.items()):
        print(f"options left out of the special nets: {option} on {count} nets")


def wires(args):
    """The routed wiring of the listed nets, as encoder steps for route.tcl."""
    text = Path(args.input).read_text()
    sections = {entry[0]: entry for entry in split_sections(text) if entry[0]}
    names = read_names(args.nets)
    wanted = set(names)
    found = {}
    for statement in statements(sections["NETS"][2]):
        net = Net(statement)
        if net.name in wanted:
            found[net.name] = net
    missing = wanted - set(found)
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in {args.input}, such as {sorted(missing)[0]}")
    with open(args.output, "w") as out:
        for name in names:
            steps = encoder_steps(found[name])
            if not steps:
                raise DefError(f"{name} has no routing in {args.input}")
            out.write(f"{{{name}}} {{{' '.join('{' + step + '}' for step in steps)}}}\n")
    print(f"routed wiring of {len(names)} nets written to {args.output}")


def encoder_steps(net):
    """path LAYER RULE, point X Y [EXT], via NAME and rect DX1 DY1 DX2 DY2,
    in the order of the DEF, which is the order of the wire encoder."""
    steps = []
    words = tokens(net.routing)
    position = 0
    expect_layer = True
    last = None
    while position < len(words):
        word = words[position]
        position += 1
        if word == "NEW":
            expect_layer = True
        elif expect_layer:
            steps.append(f"path {word} {net.rule or '-'}")
            expect_layer = False
        elif word == "TAPER":
            steps[-1] = steps[-1].rsplit(" ", 1)[0] + " -"
        elif word == "TAPERRULE":
            steps[-1] = steps[-1].rsplit(" ", 1)[0] + f" {words[position]}"
            position += 1
        elif word == "(":
            close = words.index(")", position)
            values = words[position:close]
            position = close + 1
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            steps.append(" ".join(["point", x, y] + values[2:]))
        elif word == "RECT":
            steps.append("rect " + " ".join(words[position + 1:position + 5]))
            position += 6
        elif word in ("VIRTUAL", "MASK", "STYLE"):
            raise DefError(f"{net.name}: {word} is not handled")
        else:
            steps.append(f"via {word}")
    return steps


def compare(args):
    reroute = set(read_names(args.nets))

    def load(path):
        shapes = collections.defaultdict(collections.Counter)
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if len(words) != 6:
                    raise DefError(f"{path} line {number} is not a shape: {line.strip()}")
                shapes[words[0]][tuple(words[1:])] += 1
        return shapes

    before, after = load(args.before), load(args.after)
    if not before or not after:
        print(f"compare: FAIL, no shapes in {args.before if not before else args.after}")
        return 1
    held = (set(before) | set(after)) - reroute
    changed = []
    total = 0
    for name in sorted(held):
        total += sum(before[name].values())
        if before[name] != after[name]:
            changed.append(name)
    print(f"compare: {len(held)} held nets, {total} shapes in {args.before}")
    for name in changed[:10]:
        lost = before[name] - after[name]
        new = after[name] - before[name]
        print(f"compare: {name} lost {sum(lost.values())} shapes, gained {sum(new.values())}")
        for shape in list(lost)[:3]:
            print(f"    lost   {' '.join(shape)}")
        for shape in list(new)[:3]:
            print(f"    gained {' '.join(shape)}")
    if args.moved:
        with open(args.moved, "w") as channel:
            channel.write("".join(name + "\n" for name in changed))
        print(f"compare: {len(changed)} nets off the list changed, written to {args.moved}")
        return 0
    if changed:
        print(f"compare: FAIL, {len(changed)} held nets changed")
        return 1
    routed = [name for name in reroute if after.get(name)]
    print(f"compare: PASS, every held shape unchanged; {len(routed)} of {len(reroute)} listed nets have shapes in {args.after}")
    return 0


def markers(args):
    """Checker markers after the splice against those before it."""
    listed = set(read_names(args.nets))

    def load(path):
        found = set()
        with open(path) as channel:
            for line in channel:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4:
                    found.add(tuple(fields))
        return found

    for path in (args.before, args.after):
        if not Path(path).exists():
            print(f"markers: no marker list {path}")
            return 1
    before, after = load(args.before), load(args.after)
    new = sorted(after - before)
    naming = sorted(marker for marker in after
                    if any(source.split(":", 1)[-1] in listed for source in marker[3].split()))
    print(f"markers: {len(before)} before the splice, {len(after)} after, {len(new)} new, "
          f"{len(naming)} naming a listed net")
    for marker in sorted(set(new) | set(naming)):
        print("    " + " | ".join(marker))
    if new or naming:
        print("markers: FAIL")
        return 1
    print("markers: PASS")
    return 0


def damage(args):
    """A copy of a held DEF with one special wire 1 DBU longer."""
    lines = Path(args.input).read_text().split("\n")
    start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS")))
    for index in range(start, len(lines)):
        match = re.match(r"(\s+(?:\+ FIXED|NEW) M3 \d+ \( \d+ \d+ \) \( \d+ )(\d+)( \).*)", lines[index])
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
            print(f"damaged line {index + 1}: {lines[index].strip()}")
            break
    else:
        raise DefError("no M3 special wire to damage")
    Path(args.output).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--lef", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("wires")
    command.add_argument("--nets", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("compare")
    command.add_argument("--nets", required=True)
    command.add_argument("--moved", help="list the changed nets off the list here instead of failing on them")
    command.add_argument("before")
    command.add_argument("after")
    command = commands.add_parser("markers")
    command.add_argument("--nets", required=True)
    command.add_argument("before")
    command.add_argument("after")
    command = commands.add_parser("damage")
    command.add_argument("input")
    command.add_argument("output")
    args = parser.parse_args()
    try:
        status = {"hold": hold, "wires": wires, "compare": compare, "markers": markers,
                  "damage": damage}[args.command](args)
    except DefError as error:
        print(f"held_nets: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
