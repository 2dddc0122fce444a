# ------------------------------------------------------------------
# congestion_picture.py    Route guide density map before detailed route
# ------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--guide", default="build/flow/5_1_grt.guide")
parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
parser.add_argument("--out", default="runs/congestion.png")
parser.add_argument("--report", default="build/flow/reports/grt_congestion_map.txt")
args = parser.parse_args()

# Layer direction, track pitch (um) and global-route adjustment, as in
# flow/grt.tcl
layers = {
    "Metal2": ("V", 0.48, 0.35),
    "Metal3": ("H", 0.42, 0.25),
    "Metal4": ("V", 0.48, 0.10),
    "Metal5": ("H", 0.42, 0.10),
}

# Die, units and SRAM outlines
text = open(args.def_file).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macro_sizes = {"RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34),
               "RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78)}
macros = []
for master, x, y, orientation in re.findall(r"- \S+ (RM_IHPSG13_\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text):
    width, height = macro_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / unit, int(y) / unit, width, height))

# Guide boxes
boxes = []
with open(args.guide) as guide:
    for line in guide:
        fields = line.split()
        if len(fields) == 5 and fields[4] in layers:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
if not boxes:
    raise SystemExit("no route guides in " + args.guide)

# The smallest guide box is one gcell
gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
demand = {name: numpy.zeros((rows, columns)) for name in layers}
# A box of one gcell is a pin or via patch, so only boxes that run
# along their layer's direction count as wires
for x1, y1, x2, y2, name in boxes:
    span = (x2 - x1) if layers[name][0] == "H" else (y2 - y1)
    if span <= gcell:
        continue
    demand[name][(y1 - die[1]) // gcell:(y2 - die[1]) // gcell, (x1 - die[0]) // gcell:(x2 - die[0]) // gcell] += 1

# Guide demand against the adjusted track count of all four layers.
# The guides take in neighbouring gcells, so this overstates what the
# router uses, and the global router's overflow count stays the figure
# that decides. The map shows where demand gathers.
total_demand = sum(demand.values())
total_capacity = sum(gcell / unit / pitch * (1.0 - adjustment) for _, pitch, adjustment in layers.values())
usage = total_demand / total_capacity

with open(args.report, "w") as report:
    report.write("gcell %.2f um, %d x %d gcells, %d guide boxes\n" % (gcell / unit, columns, rows, len(boxes)))
    used = usage[usage > 0]
    for percentile in (50, 90, 99, 100):
        report.write("guide demand over tracks, %3d th percentile of used gcells: %.2f\n" % (percentile, numpy.percentile(used, percentile)))
    report.write("SRAM areas are counted with all four layers, of which only Metal5 is open\n")

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
# Blue is empty and red is full. White is over the track count. The
# SRAM outlines are drawn in black.

scale = 2
ratio = numpy.clip(usage, 0.0, 1.0)
red = (255 * ratio).astype(numpy.uint8)
green = (255 * numpy.clip(1.0 - 2.0 * numpy.abs(ratio - 0.5), 0.0, 1.0)).astype(numpy.uint8)
blue = (255 * (1.0 - ratio)).astype(numpy.uint8)
image = numpy.stack([red, green, blue], axis=2)
image[usage > 1.0] = (255, 255, 255)
image = numpy.flipud(image).repeat(scale, axis=0).repeat(scale, axis=1)

height, width = image.shape[:2]
for x, y, macro_width, macro_height in macros:
    left = int((x * unit - die[0]) / gcell * scale)
    right = int(((x + macro_width) * unit - die[0]) / gcell * scale)
    top = height - 1 - int(((y + macro_height) * unit - die[1]) / gcell * scale)
    bottom = height - 1 - int((y * unit - die[1]) / gcell * scale)
    image[top:bottom + 1, [left, right]] = 0
    image[[top, bottom], left:right + 1] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + row.tobytes() for row in image)
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print("congestion map: %s (%d x %d gcells)" % (args.out, columns, rows))
