# Congestion map picture

# Run with: python3 congestion_png.py MAP.csv MAP.png
# Each global-route cell is one block of pixels, coloured from white (idle)
# through yellow to red (full) and black (over capacity).
import csv
import struct
import sys
import zlib

rows = list(csv.DictReader(open(sys.argv[1])))
if not rows:
    sys.exit("congestion_png: no cells in " + sys.argv[1])
xs = sorted({float(row["x_um"]) for row in rows})
ys = sorted({float(row["y_um"]) for row in rows})
ratio = {}
for row in rows:
    capacity = int(row["capacity"])
    ratio[(float(row["x_um"]), float(row["y_um"]))] = int(row["usage"]) / capacity if capacity else 1.0


def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        shade = value / 0.5
        return (255, 255, int(255 * (1 - shade)))
    shade = (value - 0.5) / 0.5
    return (255, int(255 * (1 - shade)), 0)


scale = 2
width = len(xs) * scale
height = len(ys) * scale
lines = []
for y in reversed(ys):
    line = bytearray([0])
    for x in xs:
        line += bytes(colour(ratio.get((x, y), 0.0))) * scale
    lines += [bytes(line)] * scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
png += chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
worst = max(ratio.values())
print(f"congestion_png: {len(xs)} x {len(ys)} cells, fullest {100 * worst:.0f}%, wrote {sys.argv[2]}")
