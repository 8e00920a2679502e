# ----------------------------------------------------------------------------
# routed_picture.py
# Routed layout picture with units and signal wires
# ----------------------------------------------------------------------------

import sys

import numpy

from picture import COLOURS, write_png

WIDTH       = 760
BACKGROUND  = (16, 16, 22)
TEXT        = (225, 225, 225)
SRAM_TEXT   = (30, 30, 30)
BLUR        = 5
MIN_DENSITY = 0.15
CELL_SHADE  = 0.7

LEGEND_UNITS = ["tap_file", "recursion_lane", "weight_file", "combining_lane",
                "sample_input", "sum_output", "register_file", "other", "sram"]

# Name, layers, colour, wire length a pixel for full strength, opacity.
# The upper wires run in dense bundles over the files, so no group is
# opaque, or the units under the bundles would be lost.
LAYER_GROUPS = [
    ("M2-M3", ("M2", "M3"), (200, 180, 255), 12.0, 0.25),
    ("M4-M5", ("M4", "M5"), (100, 255, 230), 1.0,  0.30),
    ("M6-M7", ("M6", "M7"), (255, 255, 255), 1.0,  0.40),
]

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

# 5x7 glyphs, one hex byte a row from the top, bit 4 at the left
GLYPHS = {
    " ": "00000000000000", "_": "0000000000001f", "-": "0000001f000000", "/": "01010204081010",
    ".": "00000000000c0c", "[": "0e08080808080e", "]": "0e02020202020e", "M": "111b1515111111",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
}
ADVANCE = 6
LINE    = 9


def text_mask(lines):
    mask = numpy.zeros((LINE * len(lines), ADVANCE * max(len(line) for line in lines)), dtype=bool)
    for number, line in enumerate(lines):
        for position, character in enumerate(line):
            glyph = GLYPHS.get(character, GLYPHS.get(character.lower(), GLYPHS[" "]))
            for row, bits in enumerate(bytes.fromhex(glyph)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        mask[number * LINE + row, position * ADVANCE + column] = True
    return mask


def stamp(image, mask, left, top, colour):
    height, width = mask.shape
    image[top:top + height, left:left + width][mask] = colour

# ----------------------------------------------------------------------------
# Rasters
# ----------------------------------------------------------------------------

def box_blur(mask, size):
    padded = numpy.pad(mask.astype(float), size // 2)
    total = numpy.pad(padded.cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
    return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]) / size ** 2


# Length of the spans from starts to ends in every pixel of their lines,
# with the pixels at both ends counted by their fraction.
def span_cover(size, lines, starts, ends):
    count, length = size
    full = numpy.zeros((count, length + 1))
    part = numpy.zeros((count, length + 1))
    starts = numpy.clip(starts, 0, length)
    ends = numpy.clip(ends, 0, length)
    first = numpy.floor(starts).astype(int)
    last = numpy.floor(ends).astype(int)
    numpy.add.at(full, (lines, first), 1.0)
    numpy.add.at(full, (lines, last), -1.0)
    numpy.add.at(part, (lines, first), first - starts)
    numpy.add.at(part, (lines, last), ends - last)
    return (numpy.cumsum(full, axis=1) + part)[:, :length]


def wire_cover(segments, die, scale, height, width):
    x0 = (segments[:, 0] - die[0]) * scale
    x1 = (segments[:, 2] - die[0]) * scale
    y0 = height - (segments[:, 1] - die[1]) * scale
    y1 = height - (segments[:, 3] - die[1]) * scale
    across = segments[:, 1] == segments[:, 3]

    rows = numpy.clip(numpy.floor(y0[across]).astype(int), 0, height - 1)
    cover = span_cover((height, width), rows,
                       numpy.minimum(x0, x1)[across], numpy.maximum(x0, x1)[across])
    columns = numpy.clip(numpy.floor(x0[~across]).astype(int), 0, width - 1)
    cover += span_cover((width, height), columns,
                        numpy.minimum(y0, y1)[~across], numpy.maximum(y0, y1)[~across]).T
    return cover

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main(cells_path, wires_path, png_path):
    rows = [line.split() for line in open(cells_path) if line.strip()]
    if not rows or rows[0][0] != "die":
        sys.exit(f"{cells_path}: no die line")
    die = [float(value) for value in rows[0][1:5]]
    cells = [row for row in rows[1:] if row[0] not in ("region", "sram")]
    srams = [row for row in rows[1:] if row[0] == "sram"]
    if not srams:
        sys.exit(f"{cells_path}: no SRAM")

    wires = {}
    for line in open(wires_path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"{wires_path}: cannot read '{line.strip()}'")
        wires.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
    drawn = [layer for _, layers, *_ in LAYER_GROUPS for layer in layers]
    if not any(layer in wires for layer in drawn):
        sys.exit(f"{wires_path}: no routed wire on {' '.join(drawn)}")
    for layer in sorted(set(wires) - set(drawn)):
        print(f"{layer}: {len(wires[layer])} segments not drawn")

    scale = WIDTH / (die[2] - die[0])
    width = WIDTH
    height = int(round((die[3] - die[1]) * scale))
    legend_rows = 2
    legend_height = 8 + legend_rows * 14
    image = numpy.zeros((height + legend_height, width, 3))
    image[:, :] = BACKGROUND
    layout = image[:height]

    def box(values):
        x0, y0, x1, y1 = (float(value) for value in values[:4])
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = height - max(1, int((y1 - die[1]) * scale))
        bottom = height - int((y0 - die[1]) * scale)
        return left, right, top, bottom

    # Unit areas
    # Each pixel takes the unit that covers most of its neighbourhood,
    # because single cells at this scale only give noise that hides the
    # wires. Pixels with few cells around them stay background.
    units = [unit for unit in COLOURS if unit != "sram"]
    owner = numpy.full((height, width), -1)
    for kind, *values in cells:
        left, right, top, bottom = box(values)
        owner[top:bottom, left:right] = units.index(kind if kind in units else "other")
    shares = numpy.array([box_blur(owner == index, BLUR) for index in range(len(units))])
    dominant = numpy.where(shares.sum(axis=0) > MIN_DENSITY, shares.argmax(axis=0), -1)
    colours = numpy.array([COLOURS[unit] for unit in units], dtype=float)
    placed = dominant >= 0
    layout[placed] = layout[placed] * (1.0 - CELL_SHADE) + colours[dominant[placed]] * CELL_SHADE

    for kind, *values in srams:
        left, right, top, bottom = box(values)
        layout[top:bottom, left:right] = COLOURS["sram"]

    # Wires, lowest group first
    # Strengths are cut to quarter steps, which keeps the PNG to about a
    # third of its size.
    for name, layers, colour, saturation, opacity in LAYER_GROUPS:
        segments = [segment for layer in layers for segment in wires.get(layer, [])]
        if not segments:
            print(f"{name}: no segments")
            continue
        cover = wire_cover(numpy.array(segments), die, scale, height, width)
        alpha = (numpy.round(numpy.clip(cover / saturation, 0.0, 1.0) * 4) / 4 * opacity)[:, :, None]
        layout[:] = layout * (1.0 - alpha) + numpy.array(colour) * alpha
        print(f"{name}: {len(segments)} segments")

    # Unit outlines over the wires
    edge = numpy.zeros((height, width), dtype=bool)
    edge[1:, :] |= dominant[1:, :] != dominant[:-1, :]
    edge[:-1, :] |= dominant[:-1, :] != dominant[1:, :]
    edge[:, 1:] |= dominant[:, 1:] != dominant[:, :-1]
    edge[:, :-1] |= dominant[:, :-1] != dominant[:, 1:]
    edge &= placed
    layout[edge] = colours[dominant[edge]]

    # SRAM outlines and names
    for kind, *values in srams:
        left, right, top, bottom = box(values)
        layout[top, left:right] = SRAM_TEXT
        layout[bottom - 1, left:right] = SRAM_TEXT
        layout[top:bottom, left] = SRAM_TEXT
        layout[top:bottom, right - 1] = SRAM_TEXT
        name = values[4] if len(values) > 4 else "sram"
        mask = numpy.rot90(text_mask(name.split("/")))
        if mask.shape[0] < bottom - top and mask.shape[1] < right - left:
            stamp(layout, mask, (left + right - mask.shape[1]) // 2, (top + bottom - mask.shape[0]) // 2, SRAM_TEXT)
        else:
            print(f"{name}: name does not fit its box")

    # Legend strip
    entries = [(unit, COLOURS[unit]) for unit in LEGEND_UNITS]
    entries += [(name, colour) for name, _, colour, *_ in LAYER_GROUPS]
    per_row = (len(entries) + legend_rows - 1) // legend_rows
    column_width = width // per_row
    for index, (label, colour) in enumerate(entries):
        left = 6 + (index % per_row) * column_width
        top = height + 6 + (index // per_row) * 14
        image[top:top + 8, left:left + 10] = colour
        stamp(image, text_mask([label]), left + 14, top, TEXT)

    write_png(png_path, numpy.clip(image, 0, 255).astype(numpy.uint8))
    print(f"saved {png_path}, {width}x{height + legend_height}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: routed_picture.py CELLS WIRES PNG")
    main(*sys.argv[1:])
