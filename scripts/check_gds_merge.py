import collections
import os
import sys

import klayout.db as db

from rename_views import kit_cells


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def own_shapes(cell, key):
    index = cell.layout().find_layer(*key)
    if index is None:
        return db.Region(), []
    shapes = cell.shapes(index)
    return db.Region(shapes), sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))


# The text of an instance array gives its transformation and array vectors
# after the cell index, which differs from one layout to the other, as do
# property ids.
def instances(cell, rename):
    layout = cell.layout()
    names = [rename(layout.cell(index).name) for index in range(layout.cells())]
    properties = {0: ""}
    keys = collections.Counter()
    for inst in cell.each_inst():
        if inst.prop_id not in properties:
            properties[inst.prop_id] = str(layout.properties(inst.prop_id))
        keys[names[inst.cell_index], str(inst.cell_inst).split(" ", 1)[1], properties[inst.prop_id]] += 1
    return keys


# Own shapes of each layer by XOR, text labels and instance lists, with the
# child names of the first cell passed through rename. Nothing is flattened.
# The XOR is taken per net property, which the layout writer puts on every
# wire, so a shape moved to another net shows too.
def cell_difference(first, second, rename=lambda name: name):
    problems = []
    for key in sorted(layer_keys(first.layout()) | layer_keys(second.layout())):
        first_region, first_texts = own_shapes(first, key)
        second_region, second_texts = own_shapes(second, key)
        same = db.Region.SamePropertiesConstraint
        xor = first_region.not_(second_region, same) + second_region.not_(first_region, same)
        if not xor.is_empty():
            area = xor.bbox().to_dtype(first.layout().dbu)
            problems.append(f"layer {key[0]}/{key[1]} XOR {xor.count()} polygons in {area} um")
        if first_texts != second_texts:
            problems.append(f"layer {key[0]}/{key[1]} texts differ")
    first_instances = instances(first, rename)
    second_instances = instances(second, lambda name: name)
    if first_instances != second_instances:
        missing = sum((first_instances - second_instances).values())
        extra = sum((second_instances - first_instances).values())
        problems.append(f"instances differ, {missing} missing and {extra} extra")
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds_merge.py EW.gds NS.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot read {path}: {error}")
            sys.exit(1)
        layouts.append(layout)
    first, second = layouts

    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"FAIL database units differ, {first.dbu} and {second.dbu} um")
        sys.exit(1)

    # SHARED NAMES
    names = {first.cell(index).name for index in range(first.cells())}
    shared = sorted(names & {second.cell(index).name for index in range(second.cells())})
    kit = kit_cells()
    failed = 0
    for name in shared:
        problems = cell_difference(first.cell(name), second.cell(name))
        if problems:
            print(f"FAIL {name} has two contents: {'; '.join(problems)}")
            failed += 1

    kit_shared = sum(1 for name in shared if name in kit)
    print(f"{len(shared)} shared names checked ({kit_shared} kit cells, {len(shared) - kit_shared} others), "
          f"{len(names)} and {second.cells()} structures")
    if failed:
        print(f"FAIL {failed} shared names with two contents in "
              f"{os.path.basename(sys.argv[1])} and {os.path.basename(sys.argv[2])}")
        sys.exit(1)
    print(f"pass {os.path.basename(sys.argv[1])} and {os.path.basename(sys.argv[2])} merge without a clash")


if __name__ == "__main__":
    main()
