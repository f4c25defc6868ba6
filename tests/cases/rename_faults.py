import re
import sys

import klayout.db as db


# SHAPE MOVED
# The first shape of the cell on its lowest layer goes 0.1 um east. The shape
# is found in a function of its own, so that its iterator is closed before
# the layout changes.
def first_shape(layout, cell):
    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    for index in sorted(infos, key=lambda index: (infos[index].layer, infos[index].datatype)):
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                return index, shape
    return None, None


def move_shape(source, target, name):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{source} has no cell {name}")
    index, shape = first_shape(layout, cell)
    if shape is None:
        sys.exit(f"cell {name} of {source} has no shape")
    before = str(shape)
    shape.transform(db.Trans(int(round(0.1 / layout.dbu)), 0))
    print(f"{name}: {before} on {layout.get_info(index)} moved 0.1 um east")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)


# PIN MOVED
# The first rectangle of the first pin goes 0.1 um east.
def move_pin(source, target):
    with open(source) as channel:
        lines = channel.read().split("\n")
    pin = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(.*)$", line)
        if pin and match:
            fields = list(match.groups())
            for position in (1, 5):
                fields[position] = f"{float(fields[position]) + 0.1:.4f}"
            lines[number] = "".join(fields)
            print(f"pin {pin}: line {number + 1} moved 0.1 um east")
            with open(target, "w") as channel:
                channel.write("\n".join(lines))
            return
    sys.exit(f"{source} has no pin rectangle")


# OUTPUT INVERTED
# The buffer on the first output port that one drives, scan outputs aside,
# becomes an inverter.
def invert_output(source, target):
    with open(source) as channel:
        text = channel.read()
    outputs = set(re.findall(r"\n\s*output\s+(?:\[[^\]]*\]\s+)?(\w+)\s*;", text)) - {"scan_out"}
    pattern = re.compile(r"\n(\s*)(?:BUF|HB)\S+(\s+\S+\s*\([^;]*\.Y\((\w+)(\[\d+\])?\)\s*\)\s*;)")
    for match in pattern.finditer(text):
        if match.group(3) in outputs:
            text = text[:match.start()] + f"\n{match.group(1)}INVx2_ASAP7_75t_L{match.group(2)}" + text[match.end():]
            print(f"{match.group(3)}{match.group(4) or ''}: buffer replaced by an inverter")
            with open(target, "w") as channel:
                channel.write(text)
            return
    sys.exit(f"no buffer drives an output of {source}")


if __name__ == "__main__":
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    if kind == "shape" and len(sys.argv) == 5:
        move_shape(*sys.argv[2:])
    elif kind == "pin" and len(sys.argv) == 4:
        move_pin(*sys.argv[2:])
    elif kind == "invert" and len(sys.argv) == 4:
        invert_output(*sys.argv[2:])
    else:
        sys.exit("usage: rename_faults.py shape GDS OUT CELL | pin LEF OUT | invert NETLIST OUT")
