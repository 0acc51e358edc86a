"""Picture of a placed or routed database. Named cells (registers, clock gates) are coloured by unit, and
the unnamed logic that synthesis leaves is light grey.

openroad -exit -no_init -python flow/scripts/layout_picture.py DATABASE PICTURE.png [PIXELS_PER_UM]
"""

import re
import struct
import sys
import zlib

import odb

UNITS = [
    (r"^u_integrity", (230, 140, 40)),
    (r"^u_control", (40, 150, 60)),
    (r"^u_writeout\.g_bank\\?\[0\\?\]", (60, 90, 220)),
    (r"^u_writeout\.g_bank\\?\[1\\?\]", (120, 60, 200)),
    (r"^u_writeout\.g_bank\\?\[2\\?\]", (0, 160, 190)),
    (r"^u_writeout\.g_bank\\?\[3\\?\]", (200, 50, 140)),
    (r"^u_writeout", (150, 120, 60)),
    (r"^u_reg", (120, 120, 120)),
]
OTHER = (200, 200, 200)
# the trunk, tree buffers and clock gates, drawn over the units
CLOCK = re.compile(r"^(clock_|sram_clock_|clkbuf|u_gate_)")
CLOCK_COLOUR = (0, 0, 0)
MACRO = (90, 90, 90)
PINS = (220, 0, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * scale) + 1
    height = int(die.yMax() / dbu * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour):
        x0, x1 = int(box.xMin() / dbu * scale), int(box.xMax() / dbu * scale)
        y0, y1 = int(box.yMin() / dbu * scale), int(box.yMax() / dbu * scale)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[x] = colour

    placed = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName()
        colour = next((colour for pattern, colour in UNITS if re.match(pattern, name)), OTHER)
        if CLOCK.match(name) or master.getName().startswith("ICG"):
            colour = CLOCK_COLOUR
        fill(inst.getBBox(), colour)
        placed += 1
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, PINS)
    if placed == 0:
        sys.exit(f"no placed cell in {database}")

    write_png(picture, pixels, width, height)
    print(f"{picture}: {width} x {height} pixels, {placed} cells")


main()
