"""Lists the drawn layers on which two GDS files of one design differ.

    python scripts/mask_diff.py OLD.gds NEW.gds LAYER_PROPERTIES.lyp

Each drawing layer of the layer properties is read flat from both top cells
and compared by XOR. One line a layer gives the area that differs, and the
last line the masks that change.
"""
import re
import sys

import klayout.db as db


def drawing_layers(path):
    layers = []
    with open(path) as properties:
        for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", properties.read()):
            layers.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if not layers:
        sys.exit(f"mask diff: {path} names no drawing layer")
    return layers


def flat_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old_path, new_path, properties = sys.argv[1:]
    old = db.Layout()
    old.read(old_path)
    new = db.Layout()
    new.read(new_path)
    if old.top_cell().name != new.top_cell().name:
        sys.exit(f"mask diff: top cells {old.top_cell().name} and {new.top_cell().name} differ")

    changed = []
    for layer, datatype, name in drawing_layers(properties):
        before = flat_region(old, layer, datatype)
        after = flat_region(new, layer, datatype)
        difference = before ^ after
        area = difference.area() * old.dbu * old.dbu
        state = "changed" if not difference.is_empty() else "unchanged"
        print(f"{name:8s} {layer:3d}/{datatype:<3d} {state:9s} {area:10.4f} um2 differ")
        if not difference.is_empty():
            changed.append(name)
    print("masks changed: " + (", ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main()
