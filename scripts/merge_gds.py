import argparse
import re
import sys

import klayout.db as db


def same_content(first, second, layer_pairs):
    for first_layer, second_layer in layer_pairs:
        ours = db.Region(first.shapes(first_layer))
        theirs = db.Region(second.shapes(second_layer))
        if not (ours ^ theirs).is_empty():
            return False
    ours = sorted((first.layout().cell(inst.cell_index).name, str(inst.trans)) for inst in first.each_inst())
    theirs = sorted((second.layout().cell(inst.cell_index).name, str(inst.trans)) for inst in second.each_inst())
    return ours == theirs


def copy_cell(source, target, layers, cells):
    for source_layer, target_layer in layers.items():
        target.shapes(target_layer).insert(source.shapes(source_layer))
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = cells[inst.cell_index]
        target.insert(array)


def merge(chip, path, log):
    part = db.Layout()
    part.read(path)
    tops = part.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {path} has {len(tops)} top cells")
    name = tops[0].name
    slot = chip.cell(name)
    if slot is None:
        sys.exit(f"merge_gds: the top has no cell {name} for {path}")
    if not slot.is_empty():
        sys.exit(f"merge_gds: cell {name} of the top is not empty")

    layers = {index: chip.layer(part.get_info(index)) for index in part.layer_indexes()}
    cells = {}
    added = reused = renamed = 0
    # Children come before their parents, so every instance finds its cell.
    for index in part.each_cell_bottom_up():
        cell = part.cell(index)
        if cell.name == name:
            copy_cell(cell, slot, layers, cells)
            cells[index] = slot.cell_index()
            continue
        existing = chip.cell(cell.name)
        if existing is not None and same_content(cell, existing, layers.items()):
            cells[index] = existing.cell_index()
            reused += 1
            continue
        new_name = cell.name if existing is None else f"{cell.name}_{name}"
        if existing is not None:
            renamed += 1
        target = chip.create_cell(new_name)
        copy_cell(cell, target, layers, cells)
        cells[index] = target.cell_index()
        added += 1
    print(f"{name}: {added} cells added ({renamed} renamed on a clash), {reused} taken from the top", file=log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top, with the partitions as empty cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("partitions", nargs="+", help="GDS of each partition, top cell named as in the top")
    options = parser.parse_args()

    chip = db.Layout()
    chip.read(options.top)
    if len(chip.top_cells()) != 1:
        sys.exit(f"merge_gds: {options.top} has {len(chip.top_cells())} top cells")
    top = chip.top_cells()[0]

    for path in options.partitions:
        merge(chip, path, sys.stdout)

    # Every cell in use must have a layout, the register files aside.
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = chip.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without layout, such as {empty[0]}")

    # The format is named, because the flow writes to a temporary name.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    chip.write(options.out, save)
    print(f"{options.out}: {sum(1 for _ in top.each_inst())} instances in {top.name}, "
          f"{len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
