# Picture of a placed or routed design from its DEF, drawn with KLayout
# Usage: layout_picture.py DEF PNG [--spares]
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
mark_spares = "--spares" in sys.argv[1:]
def_file, png_file = arguments[0], arguments[1]

# Kit LEFs for the cells and the three macros
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
# Cells and macros only: the routed wires would cover the whole strip
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Spare groups
# Each group (components spare_gNN_*) is framed on a layer of its own, with
# its number beside it. The DEF's places are the cells' lower left corners,
# so the frame reaches 1 um past them on every side.
if mark_spares:
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    groups = {}
    for group, x, y in re.findall(r"^\s*-\s+spare_g(\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        groups.setdefault(group, []).append((int(x), int(y)))
    if not groups:
        sys.exit(f"layout_picture: no spare cells in {def_file}")
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
    scale = layout.dbu * units
    margin = units
    for group, places in groups.items():
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        box = db.Box(round((min(xs) - margin) / scale), round((min(ys) - margin) / scale),
                     round((max(xs) + 2 * margin) / scale), round((max(ys) + 2 * margin) / scale))
        top.shapes(marker).insert(box)
        top.shapes(marker).insert(db.Text(group, db.Trans(box.right, box.top)))
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff2020
    properties.frame_color = 0xff2020
    properties.dither_pattern = 0
    properties.width = 2
    properties.name = "spares"
    view.insert_layer(view.end_layers(), properties)
    print(f"layout_picture: {len(groups)} spare groups marked")

view.zoom_fit()
view.save_image(png_file, 1200, 340)
