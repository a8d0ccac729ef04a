# ============================================================================
# layout_image.py : PNG picture of a placed DEF through KLayout
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# Cell sizes from the LEF files, in microns.
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]

# One layer a class of instance: macros, flops, clock gates, taps, other
# logic, and the signal pins.
picture = db.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("placed")
classes = {
    "tap": ("#d0d0d0", picture.layer(4, 0)),
    "logic": ("#3fa34d", picture.layer(5, 0)),
    "flop": ("#1f5fbf", picture.layer(2, 0)),
    "gate": ("#e08000", picture.layer(3, 0)),
    "macro": ("#8c8c9c", picture.layer(1, 0)),
    "pin": ("#d01010", picture.layer(6, 0)),
    "outline": ("#000000", picture.layer(7, 0)),
}

for cell, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if cell not in sizes:
        continue
    width, height = (round(v * units) for v in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if cell.startswith("fake"):
        kind = "macro"
    elif cell.startswith(("SDF", "DFF")):
        kind = "flop"
    elif cell.startswith("ICG"):
        kind = "gate"
    elif cell.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    top.shapes(classes[kind][1]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

for x, y in re.findall(r"\+ LAYER M[45] .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pins, re.S):
    top.shapes(classes["pin"][1]).insert(db.Box(int(x) - 600, int(y) - 600, int(x) + 600, int(y) + 600))

top.shapes(classes["outline"][1]).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (colour, layer) in classes.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer).layer}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 480)
