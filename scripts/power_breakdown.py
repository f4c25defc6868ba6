#!/usr/bin/env python3
"""Power of one level at sign-off, split by kind, by cell group and by module.

Reads sign-off's per-instance power table (power/instances.tsv, watts), its
group list (power/clocks.log, lines 'GROUP clock|sequential NAME'), and the
level's final netlist. A register, clock gate or named cell belongs to the
module that its name gives (MODULES below). A combinational cell, hold cell
or repair buffer belongs to the modules of the registers and ports that its
output reaches through other combinational cells, its power shared equally
among them. Cells that reach no register or port are listed as 'unreached'.

    power_breakdown.py LEVEL SIGNOFF_RUN_DIR NETLIST [--tsv OUT]

Prints the tables as reStructuredText. It stops with an error on a line of
the power table or netlist that it cannot read, on an instance of the table
that the netlist lacks, or when the module shares do not add up to the total.
"""

import argparse
import collections
import re
import sys

# Module of a named cell, first match wins. Every level lists its clock tree,
# port buffers, spare cells and scan cells too.
COMMON_TAIL = [
    ("clock tree", r"^(clkbuf|clkload|clock_root_pad|clock_pad|clock_leaf)|_clock_leaf\d+$|^u_band\d+_u_bank\d+_u_macro_clock_leaf"),
    ("spare cells", r"^spare_"),
    ("scan", r"^scan_"),
]
MODULES = {
    "slice_group": [
        ("input and delay line", r"^u_delay\.(input_q|pointer_q|g_entry\[)"),
        ("delay-line selects", r"^u_delay\.g_slice\[\d+\]\.select_q"),
        ("tap multiplexers", r"^u_delay\.g_slice\[\d+\]\.tap_q"),
        ("crossbar selects", r"^u_crossbar\.g_slot\[\d+\]\.(select_q|u_select_gate)"),
        ("stage-1 parts", r"^u_crossbar\.(g_slot\[\d+\]\.g_part|.*part)"),
        ("stage 2 and slot registers", r"^u_crossbar\.g_slot\[\d+\]\.(combine_q|slot_q)"),
        ("crossbar swap sequence", r"^u_crossbar\."),
        ("configuration", r"^u_cfg\."),
    ] + COMMON_TAIL,
    "corner_turn": [
        ("band input registers", r"^u_band\d+\.quarter_q"),
        ("bank write data", r"^u_band\d+\.bank_write_data"),
        ("bank read data", r"^u_band\d+\.bank_read_data"),
        ("engine registers", r"^u_band\d+\.engine_data"),
        ("bank control copies", r"^u_band\d+\.(write_rotation_q|read_rotation_q|bank_write_address|bank_read_address|bank_enable)"),
        ("schedule", r"^u_schedule\."),
    ] + COMMON_TAIL,
    "xbar_top": [
        ("bus stations", r"^u_station\d+\."),
        ("registers", r"^u_(registers|port|timer|reset)\."),
        ("port buffers", r"^(west_port_buffer|east_port_buffer)"),
    ] + COMMON_TAIL,
}
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD = re.compile(r"^(hold|hold_pad)\d+$")
MACRO_CELLS = ("fakeram", "fakeregfile", "slice_group", "corner_turn")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_table(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: cannot read '{line.strip()}'")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_groups(path):
    groups = {}
    with open(path) as f:
        for line in f:
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                groups[name.strip().replace("\\", "")] = group
    return groups


def read_netlist(path):
    """Instances with their pin-to-net maps, from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"power_breakdown: {path}: cannot read '{statement[:80]}'")
        cell, name, pins = match.groups()
        name = name.lstrip("\\").replace("\\", "")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.replace("\\", "").strip()
            if net.startswith("{"):
                # A bus pin joined to a concatenation: one entry per bit net
                for bit, part in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{bit}]"] = part.strip()
            else:
                connections[pin] = net
        instances[name] = (cell, connections)
    return instances


def module_of(level, name):
    for module, pattern in MODULES[level]:
        if re.search(pattern, name):
            return module
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(MODULES))
    parser.add_argument("run_dir")
    parser.add_argument("netlist")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    table = read_table(f"{args.run_dir}/power/instances.tsv")
    groups = read_groups(f"{args.run_dir}/power/clocks.log")
    netlist = read_netlist(args.netlist)

    # Each named cell's module; the others are traced to their loads.
    own = {}
    for name in netlist:
        module = module_of(args.level, name)
        if module is None and PORT_BUFFER.match(name):
            module = "port buffers"
        if module is None and netlist[name][0].startswith(("TIEHI", "TIELO")):
            module = "ties"
        if module is None and netlist[name][0].startswith(MACRO_CELLS):
            module = "paths into macros and partitions"
        if module is not None:
            own[name] = module
        elif groups.get(name) == "sequential" and not netlist[name][0].startswith(MACRO_CELLS):
            sys.exit(f"power_breakdown: register {name} matches no module")

    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUT_PINS]
               for name, (cell, pins) in netlist.items()}

    reached = {}

    def reach(name):
        if name in own:
            return frozenset([own[name]])
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        result = set()
        for net in outputs[name]:
            targets = loads.get(net, [])
            if not targets:
                result.add("nets to ports")
            for load in targets:
                result |= reach(load)
        reached[name] = frozenset(result)
        return reached[name]

    sys.setrecursionlimit(100000)
    kinds = ["internal", "switching", "leakage"]
    by_module = collections.defaultdict(lambda: [0.0] * 4)
    by_group = collections.defaultdict(lambda: [0.0] * 4)
    hold = [0.0] * 4
    total = [0.0] * 4
    for name, (cell, internal, switching, leakage, power) in table.items():
        figures = [internal, switching, leakage, power]
        if name not in netlist:
            if power == 0.0:
                continue
            sys.exit(f"power_breakdown: {name} has power but is not in {args.netlist}")
        if cell.startswith(MACRO_CELLS):
            group = "macro"
        else:
            group = groups.get(name, "combinational")
        for i in range(4):
            total[i] += figures[i]
            by_group[group][i] += figures[i]
        if group == "macro":
            targets = ["macros and partitions"]
        elif name in own:
            targets = [own[name]]
        else:
            targets = sorted(reach(name)) or ["unreached"]
        if HOLD.match(name):
            for i in range(4):
                hold[i] += figures[i]
        for target in targets:
            for i in range(4):
                by_module[target][i] += figures[i] / len(targets)

    module_sum = sum(v[3] for v in by_module.values())
    if abs(module_sum - total[3]) > 1e-9 * max(1.0, abs(total[3])) + 1e-12:
        sys.exit(f"power_breakdown: module shares add to {module_sum} W, not {total[3]} W")

    def mw(value):
        return f"{1e3 * value:.3f}"

    print(f"{args.level}: {mw(total[3])} mW in all (internal {mw(total[0])}, switching {mw(total[1])}, "
          f"leakage {mw(total[2])}); hold cells {mw(hold[3])} mW")
    print()
    print("Group | internal | switching | leakage | total (mW)")
    for group in sorted(by_group, key=lambda g: -by_group[g][3]):
        print(" | ".join([group] + [mw(v) for v in by_group[group]]))
    print()
    print("Module | internal | switching | leakage | total (mW) | share")
    for module in sorted(by_module, key=lambda m: -by_module[m][3]):
        v = by_module[module]
        print(" | ".join([module] + [mw(x) for x in v] + [f"{100 * v[3] / total[3]:.1f} %"]))
    if args.tsv:
        with open(args.tsv, "w") as f:
            f.write("module\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for module, v in sorted(by_module.items()):
                f.write("\t".join([module] + [mw(x) for x in v]) + "\n")


if __name__ == "__main__":
    main()
