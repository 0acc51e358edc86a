"""Picture of a GDS with the kit's layer colours, every level of the hierarchy shown.

klayout -zz -r flow/scripts/gds_picture.py -rd gds=FILE.gds -rd lyp=LAYERS.lyp -rd png=PICTURE.png -rd width=PIXELS
"""

import sys

import pya

width = int(globals().get("width", "900"))
view = pya.LayoutView()
view.load_layout(gds, lyp, True)
layout = view.cellview(0).layout()
tops = sorted(layout.top_cells(), key=lambda cell: cell.dbbox().area())
if not tops:
    sys.exit(f"no top cell in {gds}")
top = tops[-1]
view.select_cell(top.cell_index(), 0)
box = top.dbbox()
height = int(width * box.height() / box.width())
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels of {top.name}")
