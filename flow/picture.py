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
pixels = np.frombuffer(fields[4][: width * height * 3], np.uint8).reshape(height, width, 3)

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
