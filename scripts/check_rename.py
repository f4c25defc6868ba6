import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

from check_gds_merge import cell_difference
from rename_views import kit_cells

LEVELS = ("xbar_top", "slice_group", "corner_turn")
SUFFIX = "_ns"
PREFIX = "ns_"
SHOWN = 10

# NAME POSITIONS
# Every name found in one of these places is passed through the map, so a
# place the renaming missed or a name it should have left alone both show.
NAME = r"[A-Za-z_][\w$]*"
POSITIONS = {
    ".v": [r"^([ \t]*module[ \t]+)(NAME)(?=[ \t(;]|$)", r"^([ \t]*)(NAME)(?=[ \t]+\S+[ \t]*\()"],
    ".lef": [r"^([ \t]*(?:MACRO|END|FOREIGN)[ \t]+)(NAME)(?=[ \t]|$)"],
    ".lib": [r'^([ \t]*cell[ \t]*\([ \t]*"?)(NAME)(?="?[ \t]*\))',
             r'^([ \t]*library[ \t]*\([ \t]*"?)(NAME?)(?=_(?:SS|TT|FF)"?[ \t]*\))'],
    ".spef": [r'^(\*DESIGN[ \t]+")([^"]+)(?=")', r"(\*D[ \t]+)(NAME)(?=[ \t]|$)"],
    ".sdc": [r"^([ \t]*current_design[ \t]+)(NAME)(?=[ \t]|$)"],
    ".txt": [],
}
POSITIONS = {suffix: [re.compile(rule.replace("NAME", NAME), re.M) for rule in rules]
             for suffix, rules in POSITIONS.items()}

results = []


def report(passed, text):
    print(("pass " if passed else "FAIL ") + text)
    results.append(passed)


def read_map(path):
    name_map = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] in name_map:
                raise ValueError(f"line {number} is not one new name for one old name")
            name_map[fields[0]] = fields[1]
    return name_map


def check_map(name_map):
    wrong = [old for old, new in name_map.items()
             if new != (old + SUFFIX if old in LEVELS else PREFIX + old)]
    missing = [level for level in LEVELS if level not in name_map]
    clashes = len(set(name_map.values())) != len(name_map)
    passed = not wrong and not missing and not clashes
    detail = f"{len(LEVELS)} designs, {len(name_map) - len(LEVELS)} structures prefixed"
    if missing:
        detail += f", no entry for {' '.join(missing)}"
    if wrong:
        detail += f", {len(wrong)} entries off the naming rule such as {wrong[0]}"
    if clashes:
        detail += ", two old names share a new one"
    report(passed, f"name map: {detail}")


def renamed_path(relative, name_map):
    folder, name = os.path.split(relative)
    for level in LEVELS:
        if re.match(rf"{level}(?=[._])", name):
            return os.path.join(folder, name_map.get(level, level) + name[len(level):])
    return relative


def map_text(text, suffix, name_map):
    if suffix == ".rst":
        lines = text.split("\n")
        for index in range(len(lines) - 1):
            title, underline = lines[index], lines[index + 1]
            if title in name_map and re.fullmatch(r"([-=~^*+#])\1*", underline) and len(underline) >= len(title):
                lines[index] = name_map[title]
                lines[index + 1] = underline[0] * len(lines[index])
        return "\n".join(lines)
    for rule in POSITIONS[suffix]:
        text = rule.sub(lambda match: match.group(1) + name_map.get(match.group(2), match.group(2)), text)
    return text


def check_text(signed, renamed, label, suffix, name_map):
    with open(signed, encoding="latin-1", newline="") as channel:
        expected = map_text(channel.read(), suffix, name_map).split("\n")
    with open(renamed, encoding="latin-1", newline="") as channel:
        found = channel.read().split("\n")
    differing = [number for number, (first, second) in enumerate(zip(expected, found), 1) if first != second]
    if not differing and len(expected) == len(found):
        report(True, f"text {label}: {len(found)} lines equal after the map")
        return
    detail = f"{len(differing)} lines differ after the map"
    if differing:
        detail += f", first at line {differing[0]}: {found[differing[0] - 1].strip()[:80]!r}"
    if len(expected) != len(found):
        detail += f", {len(expected)} lines expected and {len(found)} found"
    report(False, f"text {label}: {detail}")


# Runs in a worker process, so it returns its lines instead of printing them.
def compare_gds(signed, renamed, label, name_map, kit):
    first = db.Layout()
    first.read(signed)
    second = db.Layout()
    second.read(renamed)
    if abs(first.dbu - second.dbu) > 1e-12:
        return [(False, f"gds {label}: database units {first.dbu} and {second.dbu} um")]

    problems = []
    first_names = [first.cell(index).name for index in range(first.cells())]
    second_names = {second.cell(index).name for index in range(second.cells())}
    for name in first_names:
        new = name_map.get(name, name)
        if (name in name_map) == (name in kit):
            kind = "a kit cell and renamed" if name in kit else "neither a kit cell nor renamed"
            problems.append(f"{name} is {kind}")
        if new not in second_names:
            problems.append(f"no structure {new} for {name}")
            continue
        for problem in cell_difference(first.cell(name), second.cell(new), lambda child: name_map.get(child, child)):
            problems.append(f"{new}: {problem}")
    for name in sorted(second_names - {name_map.get(name, name) for name in first_names}):
        problems.append(f"{name} has no signed structure")

    if not problems:
        renamed_count = sum(1 for name in first_names if name in name_map)
        return [(True, f"gds {label}: {len(first_names)} structures equal, {renamed_count} renamed, "
                       f"{len(first_names) - renamed_count} kit cells kept")]
    lines = [(False, f"gds {label}: {problem}") for problem in problems[:SHOWN]]
    if len(problems) > SHOWN:
        lines.append((False, f"gds {label}: and {len(problems) - SHOWN} more differences"))
    return lines


def files(folder):
    found = set()
    for path, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(path, name), folder))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_rename.py SIGNED_DIR OUT_DIR [RENAMED_FILE ...]")
    signed, out = sys.argv[1:3]
    only = set(sys.argv[3:])

    try:
        name_map = read_map(os.path.join(out, "name_map.txt"))
        check_map(name_map)
    except (OSError, ValueError) as error:
        report(False, f"name map: {error}")
        name_map = {}
    kit = kit_cells()

    # FILE PAIRS
    pairs = {renamed_path(relative, name_map): relative for relative in files(signed)}
    if not pairs:
        report(False, f"file {signed}: no signed views")
    renamed_files = files(out) - {"name_map.txt", os.path.join("reports", "check_rename.txt")}
    if only:
        pairs = {renamed: relative for renamed, relative in pairs.items() if renamed in only}
        renamed_files &= only
        for name in sorted(only - set(pairs) - renamed_files):
            report(False, f"file {name}: on neither side")
    for name in sorted(renamed_files - set(pairs)):
        report(False, f"file {name}: no signed file maps to it")

    # The GDS pairs are compared side by side in three worker processes while
    # the text files are read.
    with ProcessPoolExecutor(max_workers=3) as pool:
        layouts = {renamed: pool.submit(compare_gds, os.path.join(signed, relative), os.path.join(out, renamed),
                                        renamed, name_map, kit)
                   for renamed, relative in pairs.items()
                   if renamed.endswith(".gds") and renamed in renamed_files}
        for renamed in sorted(pairs):
            relative = pairs[renamed]
            suffix = os.path.splitext(renamed)[1]
            if renamed not in renamed_files:
                report(False, f"file {renamed}: missing, the renamed copy of {relative}")
                continue
            try:
                if suffix == ".gds":
                    for passed, text in layouts[renamed].result():
                        report(passed, text)
                elif suffix in POSITIONS or suffix == ".rst":
                    check_text(os.path.join(signed, relative), os.path.join(out, renamed), renamed, suffix, name_map)
                else:
                    report(False, f"file {renamed}: no check for this kind of file")
            except Exception as error:
                report(False, f"file {renamed}: {type(error).__name__}: {error}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
