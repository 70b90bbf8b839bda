# GDS read back: one top cell, sbd_top, of the abstract's size

import re
import sys

import klayout.db

gds_path, lef_path = sys.argv[1:3]
layout = klayout.db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["sbd_top"]:
    sys.exit(f"{gds_path}: top cells {tops}, not sbd_top alone")

with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.MULTILINE)
if not size:
    sys.exit(f"{lef_path}: no SIZE")
width, height = (float(value) for value in size.groups())

box = layout.top_cell().dbbox()
if max(abs(box.left), abs(box.bottom), abs(box.width() - width), abs(box.height() - height)) > 0.001:
    sys.exit(f"{gds_path}: sbd_top spans {box}, the abstract 0,0 to {width},{height}")
print(f"gds: sbd_top, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
