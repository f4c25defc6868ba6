import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 7:
    sys.exit("usage: layout_picture.py MERGED.gds TOP.def TURN.def MACRO.lef OUT.png WIDTH")
gds, top_def, turn_def, macro_lef, png = sys.argv[1:6]
width = int(sys.argv[6])

BUS_PIN = re.compile(r"slot_data\d*\[")
CLOCK_PIN = "adc_clk"
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def placement(box, orientation, x, y):
    turned = db.DTrans(ORIENTATIONS[orientation], False, 0, 0)
    corner = turned * box
    return db.DTrans(x - corner.left, y - corner.bottom) * turned


def components(text, scale):
    found = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orientation in re.findall(pattern, section(text, "COMPONENTS"), re.M):
        found.append((name, master, float(x) / scale, float(y) / scale, orientation))
    return found


def scale_of(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


# INPUTS
with open(top_def) as file:
    top_text = file.read()
with open(turn_def) as file:
    turn_text = file.read()
with open(macro_lef) as file:
    lef_text = file.read()
top_scale = scale_of(top_text)
turn_scale = scale_of(turn_text)

view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
die = top.dbbox()

# PARTITIONS
# A partition is a cell of the merged GDS with cells of its own. Its outline
# is its GDS extent, placed as the top's DEF places the instance.
partitions = {}
for name, master, x, y, orientation in components(top_text, top_scale):
    cell = layout.cell(master)
    if cell is not None and cell.child_cells() > 0:
        box = db.DBox(0, 0, cell.dbbox().right, cell.dbbox().top)
        partitions[name] = (master, placement(box, orientation, x, y) * box)
if not partitions:
    sys.exit("layout_picture: no partition instance in " + top_def)

# MACROS
# The macros' GDS cells are empty, so their outlines come from the LEF.
macros = {}
for name, width_text, height_text in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+)", lef_text, re.M | re.S):
    macros[name] = db.DBox(0, 0, float(width_text), float(height_text))
turn_design = re.search(r"^DESIGN (\S+)", turn_text, re.M).group(1)
turn_boxes = [box for master, box in partitions.values() if master == turn_design]
macro_boxes = []
for turn_box in turn_boxes:
    for name, master, x, y, orientation in components(turn_text, turn_scale):
        if master in macros:
            box = placement(macros[master], orientation, x, y) * macros[master]
            macro_boxes.append(box.moved(turn_box.left, turn_box.bottom))
if not macro_boxes:
    sys.exit("layout_picture: no macro of " + macro_lef + " in " + turn_def)

# TOP NETS
# Wires keep their points only. Layers, vias and patches are dropped.
pins = {}
cells = {}
wires = {}
for statement in section(top_text, "NETS").split(";")[1:]:
    head, _, routing = statement.partition("+")
    words = head.split()
    if not words or words[0] != "-":
        continue
    net = words[1]
    pins[net] = re.findall(r"\( (\S+) (\S+) \)", head)
    for instance, pin in pins[net]:
        cells.setdefault(instance, {})[pin] = net
    runs = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / top_scale, last[1] if y == "*" else int(y) / top_scale))
        if len(points) > 1:
            runs.append(points)
    wires[net] = runs


# Nets reached through buffers and inverters, entering each on pin ENTER
def follow(seeds, enter, leave):
    reached = set(seeds)
    pending = list(seeds)
    while pending:
        net = pending.pop()
        for instance, pin in pins[net]:
            cell_pins = cells.get(instance, {})
            if pin == enter and set(cell_pins) == {"A", "Y"} and cell_pins[leave] not in reached:
                reached.add(cell_pins[leave])
                pending.append(cell_pins[leave])
    return reached


# BUS AND CLOCK TREE
# The bus runs from the groups' slot outputs through hold buffers into the
# stations' flops, and from the flops through inverters to the corner turn's
# slot inputs. The clock tree is traced back from the partitions' clock pins
# through its buffers to the top's port, which leaves out the top's own leaf.
turn_names = {name for name, (master, box) in partitions.items() if master == turn_design}
bus_out = [net for net in pins if any(i in partitions and i not in turn_names and BUS_PIN.match(p) for i, p in pins[net])]
bus_in = [net for net in pins if any(i in turn_names and BUS_PIN.match(p) for i, p in pins[net])]
bus = follow(bus_out, "A", "Y") | follow(bus_in, "Y", "A")
taps = [net for net in pins if any(i in partitions and p == CLOCK_PIN for i, p in pins[net])]
clock = follow(taps, "Y", "A")
if not bus_out or not bus_in or not taps:
    sys.exit("layout_picture: no bus or clock nets at the partitions' pins in " + top_def)
if not any(("PIN", CLOCK_PIN) in pins[net] for net in clock):
    sys.exit(f"layout_picture: the clock tree in {top_def} does not reach the port {CLOCK_PIN}")
print(f"layout_picture: {len(partitions)} partitions, {len(macro_boxes)} macros, "
      f"{len(bus)} bus nets, {len(clock)} clock tree nets ({', '.join(sorted(clock))})")

# OVERLAYS
# Fill, frame, line width in pixels and whether hollow, drawn in this order
styles = {
    "label": (0x000000, 0x000000, 2, False),
    "macro": (0x9ecae1, 0x08519c, 2, False),
    "bus": (0xff7f0e, 0xff7f0e, 1, False),
    "partition": (0x000000, 0x000000, 3, True),
    "halo": (0xffffff, 0xffffff, 1, False),
    "clock": (0x7b1fa2, 0x7b1fa2, 1, False),
}
layers = {name: layout.layer(db.LayerInfo(1000 + number, 0)) for number, name in enumerate(styles)}


# The view marks a text's origin with a dot. Labels are drawn first and start
# on a partition's outline, inside a legend swatch or under a speck of the
# white halo, which hides the dot.
def label(text, x, y, size=4.0):
    shape = db.DText(" " + text, x, y)
    shape.size = size
    top.shapes(layers["label"]).insert(shape)


for name, (master, box) in partitions.items():
    top.shapes(layers["partition"]).insert(box)
    label(name, box.left, box.top - 6)
for box in macro_boxes:
    top.shapes(layers["macro"]).insert(box)
# A white halo keeps the clock tree apart from the bus that it runs through.
for nets, name, line in ((bus, "bus", 0.15), (clock, "halo", 2.0), (clock, "clock", 1.0)):
    for net in nets:
        for run in wires[net]:
            top.shapes(layers[name]).insert(db.DPath([db.DPoint(*point) for point in run], line))

# LEGEND
band = 21.0
legend = {"partition": "partition", "macro": "register-file macro", "bus": f"{len(bus_in)}-bit bus",
          "clock": f"{CLOCK_PIN} H-tree"}
for number, (name, text) in enumerate(legend.items()):
    left = die.left + 2 + (number % 2) * die.width() * 0.4
    bottom = die.bottom - 16 + (1 - number // 2) * 8
    top.shapes(layers[name]).insert(db.DBox(left, bottom + 1, left + 8, bottom + 6))
    label(text, left + 7.5, bottom + 2)
footer = db.DPoint(die.left + 1, die.bottom - band + 0.5)
label("drawn by scripts/layout_picture.py", footer.x, footer.y, 3.0)
top.shapes(layers["halo"]).insert(db.DBox(footer, footer).enlarged(0.5, 0.5))

# LAYER LIST
# M3 to M7 of every level show faintly under the overlays. M1, M2 and the M8
# and M9 supply straps would cover the rest.
view.clear_layers()


def show(layer, fill, frame, line, hollow):
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = line
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


for metal in (30, 40, 50, 60, 70):
    show(layout.layer(db.LayerInfo(metal, 0)), 0xe4e4e4, 0xe4e4e4, 1, False)
for name, style in styles.items():
    show(layers[name], *style)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.max_hier()

area = db.DBox(die.left, die.bottom - band, die.right, die.top)
height = int(width * area.height() / area.width())
view.resize(width, height)
view.zoom_box(area)
view.save_image(png, width, height)
