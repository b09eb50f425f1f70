import struct
import sys
import zlib

import numpy

boxes_file, image_file = sys.argv[1], sys.argv[2]
scale = 4.0
colours = {
    "notch": (70, 30, 30),
    "cell": (150, 150, 150),
    "flop": (230, 200, 80),
    "macro": (60, 110, 200),
}

rows = [line.split() for line in open(boxes_file)]
die = [float(value) for value in rows[0][1:]]
width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
picture = numpy.full((height, width, 3), 20, dtype=numpy.uint8)

# macros last, so that their outlines stay on top
for kind in ("notch", "cell", "flop", "macro"):
    for row in rows:
        if row[0] != kind:
            continue
        x0, y0, x1, y1 = (int(float(value) * scale) for value in row[1:])
        top, bottom = height - 1 - y1, height - 1 - y0
        picture[top:bottom + 1, x0:x1 + 1] = colours[kind]
        if kind == "macro":
            picture[top:bottom + 1, [x0, x1]] = 255
            picture[[top, bottom], x0:x1 + 1] = 255


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + picture[y].tobytes() for y in range(height))
with open(image_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
