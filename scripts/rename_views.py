import os
import re
import shutil
import sys

import klayout.db as db

DESIGNS = {"xbar_top": "xbar_top_ns", "slice_group": "slice_group_ns", "corner_turn": "corner_turn_ns"}
PREFIX = "ns_"
NAMES = "|".join(DESIGNS)

# NAME POSITIONS
# Only these places name a design. A net or instance that merely starts with
# a design name (slice_group_x) keeps its name.
RULES = {
    ".v": [r"^([ \t]*module[ \t]+)(NAMES)(?=[ \t(;]|$)", r"^([ \t]*)(NAMES)(?=[ \t]+\S+[ \t]*\()"],
    ".lef": [r"^([ \t]*(?:MACRO|END|FOREIGN)[ \t]+)(NAMES)(?=[ \t]|$)"],
    ".lib": [r'^([ \t]*cell[ \t]*\([ \t]*"?)(NAMES)(?="?[ \t]*\))',
             r'^([ \t]*library[ \t]*\([ \t]*"?)(NAMES)(?=_(?:SS|TT|FF)"?[ \t]*\))'],
    ".spef": [r'^(\*DESIGN[ \t]+")(NAMES)(?=")', r"(\*D[ \t]+)(NAMES)(?=[ \t]|$)"],
    ".sdc": [r"^([ \t]*current_design[ \t]+)(NAMES)(?=[ \t]|$)"],
    ".txt": [],
}
RULES = {suffix: [re.compile(rule.replace("NAMES", NAMES), re.M) for rule in rules] for suffix, rules in RULES.items()}


def rename_text(text, suffix):
    for rule in RULES[suffix]:
        text = rule.sub(lambda match: match.group(1) + DESIGNS[match.group(2)], text)
    return text


# The pin order table heads each level with its name, and the underline must
# grow with the name or the document no longer parses.
def rename_headings(text):
    lines = text.split("\n")
    for index in range(len(lines) - 1):
        title, underline = lines[index], lines[index + 1]
        if title in DESIGNS and underline and set(underline) == {underline[0]} and len(underline) >= len(title):
            lines[index] = DESIGNS[title]
            lines[index + 1] = underline[0] * len(DESIGNS[title])
    return "\n".join(lines)


# Kit cells keep their names: the standard cells of the kit's GDS and the
# register-file macros.
def kit_cells():
    names = set(os.environ.get("KIT_MACROS", "fakeregfile_64x64").split())
    paths = os.environ.get("KIT_GDS", "").split()
    if not paths:
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds")
        paths = [f"{kit}/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(layout.cell(index).name for index in range(layout.cells()))
    return names


def rename_gds(source, target, kit, name_map):
    layout = db.Layout()
    layout.read(source)
    names = {}
    for index in range(layout.cells()):
        name = layout.cell(index).name
        if name in DESIGNS:
            names[name] = DESIGNS[name]
        elif name not in kit:
            names[name] = PREFIX + name
    kept = {layout.cell(index).name for index in range(layout.cells())} - set(names)
    clashes = kept & set(names.values())
    if clashes:
        sys.exit(f"rename_views: {source}: the new name {sorted(clashes)[0]} is a kit cell")
    for old, new in names.items():
        layout.cell(old).name = new
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    name_map.update(names)
    return len(names), len(kept)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_views.py SIGNED_DIR OUT_DIR")
    signed, out = sys.argv[1:]
    if not os.path.isfile(os.path.join(signed, "xbar_top.gds")):
        sys.exit(f"rename_views: {signed} has no xbar_top.gds")
    # The output folder is emptied first, so it must lie apart from the signed one.
    folders = (os.path.realpath(signed), os.path.realpath(out))
    if os.path.commonpath(folders) in folders:
        sys.exit(f"rename_views: {out} and {signed} overlap")

    kit = kit_cells()
    name_map = {}
    file_name = re.compile(rf"^({NAMES})(?=[._])")
    shutil.rmtree(out, ignore_errors=True)

    for folder, _, files in sorted(os.walk(signed)):
        relative = os.path.relpath(folder, signed)
        os.makedirs(os.path.join(out, relative), exist_ok=True)
        for name in sorted(files):
            source = os.path.join(folder, name)
            target = os.path.join(out, relative, file_name.sub(lambda match: DESIGNS[match.group(1)], name))
            suffix = os.path.splitext(name)[1]
            if suffix == ".gds":
                renamed, kept = rename_gds(source, target, kit, name_map)
                print(f"{os.path.relpath(target, out)}: {renamed} structures renamed, {kept} kit cells kept")
                continue
            with open(source, encoding="latin-1", newline="") as channel:
                text = channel.read()
            if suffix == ".rst":
                text = rename_headings(text)
            elif suffix in RULES:
                text = rename_text(text, suffix)
            else:
                sys.exit(f"rename_views: no rule for {source}")
            with open(target, "w", encoding="latin-1", newline="") as channel:
                channel.write(text)

    name_map.update(DESIGNS)
    with open(os.path.join(out, "name_map.txt"), "w") as channel:
        for old in sorted(name_map):
            channel.write(f"{old} {name_map[old]}\n")
    print(f"{out}: {len(name_map)} names in name_map.txt")


if __name__ == "__main__":
    main()
