import os
import struct
import sys
import zlib

import numpy as np

source, target, levels = sys.argv[1], sys.argv[2], int(sys.argv[3])

# PPM FROM THE LAYOUT VIEWER
with open(source, "rb") as file:
    data = file.read()
fields = data.split(maxsplit=4)
if fields[0] != b"P6" or fields[3] != b"255":
    sys.exit(f"{source}: not an 8-bit binary PPM")
width, height = int(fields[1]), int(fields[2])
pixels = np.frombuffer(fields[4][: width * height * 3], np.uint8).reshape(height, width, 3).copy()

# MARKS
# Block outlines, pin edges and keep-outs, in microns over the area that the
# viewer drew, as the layout script lists them beside the picture.
OUTLINE = (255, 255, 255)
PIN_EDGE = (255, 128, 0)
KEEPOUT = (255, 255, 255)
NEW_CELL = (255, 0, 255)


def line(x0, y0, x1, y1, colour, thickness):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for t in np.linspace(0.0, 1.0, steps):
        x = int(round(x0 + t * (x1 - x0)))
        y = int(round(y0 + t * (y1 - y0)))
        low = -(thickness // 2)
        pixels[max(y + low, 0):max(y + low + thickness, 0), max(x + low, 0):max(x + low + thickness, 0)] = colour


marks = source + ".marks"
if os.path.exists(marks):
    with open(marks) as file:
        entries = [line_text.split() for line_text in file if line_text.strip()]
    left, bottom, right, top = map(float, entries[0][1:])

    def to_pixels(x, y):
        return (x - left) * (width - 1) / (right - left), (top - y) * (height - 1) / (top - bottom)

    for kind, *values in entries[1:]:
        x0, y0 = to_pixels(*map(float, values[:2]))
        if kind == "dot":
            line(x0 - 1, y0, x0 + 1, y0, NEW_CELL, 3)
            continue
        x1, y1 = to_pixels(*map(float, values[2:]))
        if kind == "box":
            for a, b, c, d in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
                line(a, b, c, d, OUTLINE, 1)
        elif kind == "edge":
            line(x0, y0, x1, y1, PIN_EDGE, 3)
        elif kind == "cross":
            for a, b, c, d in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0),
                               (x0, y0, x1, y1), (x0, y1, x1, y0)):
                line(a, b, c, d, KEEPOUT, 2)
        else:
            sys.exit(f"{marks}: unknown mark {kind}")

# PALETTE
# Each channel is cut to a few levels, so the routing's blended colours
# share a palette and the picture stays small.
step = 255 / (levels - 1)
codes = np.rint(pixels / step).astype(np.uint16)
index = ((codes[..., 0] * levels + codes[..., 1]) * levels + codes[..., 2]).astype(np.uint8)
palette = bytes(np.rint(np.array([(r, g, b) for r in range(levels) for g in range(levels)
                                  for b in range(levels)]) * step).astype(np.uint8).ravel())

# PNG
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

rows = b"".join(b"\0" + row.tobytes() for row in index)
with open(target, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    file.write(chunk(b"PLTE", palette))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
