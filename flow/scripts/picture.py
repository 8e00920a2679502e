# ----------------------------------------------------------------------------
# picture.py
# Layout picture coloured by unit
# ----------------------------------------------------------------------------

import sys
import struct
import zlib

import numpy

SCALE = 3.0

COLOURS = {
    "sram":           (150, 150, 150),
    "tap_file":       (230, 120, 30),
    "recursion_lane": (240, 200, 60),
    "weight_file":    (40, 120, 220),
    "combining_lane": (110, 180, 240),
    "sample_input":   (60, 200, 90),
    "sum_output":     (200, 60, 200),
    "register_file":  (220, 60, 60),
    "other":          (90, 90, 110),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(cells_path, png_path):
    rows = [line.split() for line in open(cells_path) if line.strip()]
    die = [float(value) for value in rows[0][1:]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (20, 20, 28)

    def box(values):
        x0, y0, x1, y1 = (float(value) for value in values[:4])
        left = int((x0 - die[0]) * SCALE)
        right = max(left + 1, int((x1 - die[0]) * SCALE))
        top = height - max(1, int((y1 - die[1]) * SCALE))
        bottom = height - int((y0 - die[1]) * SCALE)
        return left, right, top, bottom

    for kind, *values in rows[1:]:
        if kind in ("region", "die"):
            continue
        left, right, top, bottom = box(values)
        image[top:bottom, left:right] = COLOURS.get(kind, COLOURS["other"])

    # Region outlines in white
    for kind, *values in rows[1:]:
        if kind != "region":
            continue
        left, right, top, bottom = box(values)
        image[top, left:right] = 255
        image[bottom - 1, left:right] = 255
        image[top:bottom, left] = 255
        image[top:bottom, right - 1] = 255

    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
