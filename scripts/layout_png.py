# =============================================================================
# layout_png.py    Placement picture of a level, coloured by unit
# =============================================================================
#
# openroad -python -exit scripts/layout_png.py --odb FILE --png FILE [--width 640]

import argparse
import struct
import zlib

import odb

# Unit colours, first match wins
UNITS = [
    ("u_lane/u_mac", (214, 39, 40)),
    ("u_lane/u_pool", (255, 127, 14)),
    ("u_lane/u_probe", (44, 160, 44)),
    ("u_lane/u_fifo", (148, 103, 189)),
    ("u_lane/u_neighbor", (148, 103, 189)),
    ("u_lane/", (188, 189, 34)),
    ("u_store/", (31, 119, 180)),
    ("u_crossbar", (214, 39, 40)),
    ("u_collector", (255, 127, 14)),
    ("u_decoder", (44, 160, 44)),
    ("u_dispatcher", (148, 103, 189)),
    ("query_", (23, 190, 207)),
    ("u_ingest", (188, 189, 34)),
    ("u_group", (140, 86, 75)),
]
OTHER = (127, 127, 127)
MACRO = (90, 90, 90)
BLOCK = (200, 215, 235)
TAP = (225, 225, 225)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return BLOCK if "pge_bank" in master.getName() else MACRO
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        return TAP
    name = inst.getName()
    for prefix, colour in UNITS:
        if name.startswith(prefix) or f"/{prefix}" in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = (args.width - 1) / die.dx()
width = args.width
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, frame=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(width, x1 + 1)):
            edge = x in (x0, x1) or y in (y0, y1)
            if frame and not edge:
                continue
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE if frame else colour)


# Blocks and macros first, then standard cells over the empty area
insts = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in insts:
    if inst.isPlaced():
        fill(inst.getBBox(), colour_of(inst))
for inst in insts:
    if inst.isPlaced() and inst.getMaster().isBlock():
        fill(inst.getBBox(), None, frame=True)
fill(die, None, frame=True)

write_png(args.png, width, height, pixels)
print(f"wrote {args.png} ({width} x {height})")
