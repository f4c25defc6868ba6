import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 6:
    sys.exit("usage: reserve_picture.py TURN.gds TURN.def EDGES.txt OUT.png WIDTH")
gds, def_file, edges_file, png = sys.argv[1:5]
width = int(sys.argv[5])
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
MACRO = "fakeregfile_64x64"
MACRO_BOX = db.DBox(0, 0, 8.36, 28.0)

view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
die = top.dbbox()

# MACROS
with open(def_file) as file:
    text = file.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
macros = []
pattern = rf"^\s*- \S+ {MACRO} .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
for x, y, orientation in re.findall(pattern, text, re.M):
    turned = db.DTrans(ORIENTATIONS[orientation], False, 0, 0)
    corner = turned * MACRO_BOX
    macros.append(db.DTrans(float(x) / scale - corner.left, float(y) / scale - corner.bottom) * turned * MACRO_BOX)
if not macros:
    sys.exit(f"reserve_picture: no {MACRO} in {def_file}")

# EDGES OVER THE RESERVE
edges = []
with open(edges_file) as file:
    for line in file:
        words = line.split()
        if len(words) >= 5:
            edges.append(db.DBox(*map(float, words[1:5])).enlarged(0.3, 0.3))

styles = {"macro": (0x9ecae1, 0x08519c, 2), "edge": (0xd62728, 0xd62728, 1)}
layers = {name: layout.layer(db.LayerInfo(1000 + number, 0)) for number, name in enumerate(styles)}
for box in macros:
    top.shapes(layers["macro"]).insert(box)
for box in edges:
    top.shapes(layers["edge"]).insert(box)
print(f"reserve_picture: {len(macros)} macros, {len(edges)} gcell edges over the reserve")

# M3 to M6 show faintly under the macros and edges.
view.clear_layers()


def show(layer, fill, frame, line):
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = line
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


for metal in (30, 40, 50, 60):
    show(layout.layer(db.LayerInfo(metal, 0)), 0xe4e4e4, 0xe4e4e4, 1)
for name, style in styles.items():
    show(layers[name], *style)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
height = int(width * die.height() / die.width())
view.resize(width, height)
view.zoom_box(die)
view.save_image(png, width, height)
