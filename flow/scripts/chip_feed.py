import sys

import odb

# The chip's M8 straps alternate VSS and VDD, each rail at 24 um pitch, VSS at y = 24k and VDD at y = 12 + 24k
# from the block's lower edge (the integration notes, section Power). Each lands on every M7 pin of its own rail.
PITCH = 24.0
PHASE = {"VSS": 0.0, "VDD": 12.0}

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bottom = block.getDieArea().yMin() / dbu

lines = ["[power]"]
for name, phase in PHASE.items():
    net = block.findNet(name)
    straps = [box for wire in net.getSWires() for box in wire.getWires()
              if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7" and box.getDY() > box.getDX()]
    if not straps:
        sys.exit(f"chip_feed: {name} has no M7 straps in {sys.argv[1]}")
    points = []
    for box in straps:
        x = (box.xMin() + box.xMax()) / 2 / dbu
        low, high = box.yMin() / dbu, box.yMax() / dbu
        step = int((low - bottom - phase) // PITCH)
        y = bottom + phase + step * PITCH
        while y <= high:
            if y >= low:
                points.append(f'["M7", {x:.3f}, {y:.3f}]')
            y += PITCH
    lines.append(f"sources.{name} = [{', '.join(points)}]")
    print(f"chip_feed: {len(points)} {name} feed points on {len(straps)} straps")

with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
