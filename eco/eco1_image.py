# ============================================================================
# eco1_image.py : PNG pictures of the ECO's new cells through KLayout
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, whole_png, counters_png = sys.argv[1], sys.argv[2], sys.argv[3]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

picture = db.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("eco1")
classes = {
    "other": ("#c8c8c8", picture.layer(1, 0)),
    "flop": ("#7f9fdf", picture.layer(2, 0)),
    "macro": ("#8c8c9c", picture.layer(3, 0)),
    "counter": ("#d01010", picture.layer(4, 0)),
    "hold": ("#e08000", picture.layer(5, 0)),
    "outline": ("#000000", picture.layer(6, 0)),
}

# Fill and taps are left out. New cells of the whole-die picture get a
# marker of 3 um, since a cell of 0.27 um would not show.
counter_boxes = []
markers = []
pattern = r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, cell, x, y, orient in re.findall(pattern, components):
    if cell not in sizes or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = (round(v * units) for v in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if name.startswith("eco1_counter"):
        kind = "counter"
        counter_boxes.append(box)
    elif name.startswith("eco1_hold"):
        kind = "hold"
    elif cell.startswith("fake"):
        kind = "macro"
    elif cell.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "other"
    top.shapes(classes[kind][1]).insert(box)
    if kind in ("counter", "hold"):
        markers.append((kind, box.center()))

if not counter_boxes:
    sys.exit("eco1_image.py: no cell named eco1_counter* in the DEF")

marker_top = picture.create_cell("markers")
half = round(1.5 * units)
for kind, centre in markers:
    marker_top.shapes(classes[kind][1]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
marker_top.shapes(classes["outline"][1]).insert(db.Box(*die))
top.insert(db.CellInstArray(marker_top.cell_index(), db.Trans()))


def save(png, window, width, height, with_markers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    if not with_markers:
        picture.cell("markers").clear()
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
    view.zoom_box(db.DBox(*(value / units for value in window)))
    view.save_image(png, width, height)


save(whole_png, die, 1800, 480, True)

area = counter_boxes[0]
for box in counter_boxes[1:]:
    area = area + box
margin = round(6 * units)
save(counters_png, [area.left - margin, area.bottom - margin, area.right + margin, area.top + margin],
     900, 600, False)
