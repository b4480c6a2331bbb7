#!/usr/bin/env python3
"""Cell histogram of the control logic"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Spare cluster contents by function, as flow/spares.tcl places them
CLUSTER = {"nand2": 2, "nor2": 1, "o21ai": 1, "inv": 2, "mux2": 1, "a21oi": 1, "buf": 1, "flop": 1}

# Coarse classes by the cell's function, drive strength removed
CLASSES = [
    ("flop", r"s?dfrbpq?|s?dfrbp|dfrbpq"),
    ("nand2", r"nand2b?"),
    ("nor2", r"nor2b?"),
    ("inv", r"inv"),
    ("buf", r"buf|dlygate.*"),
    ("mux2", r"mux2"),
    ("a21oi", r"a21oi"),
    ("o21ai", r"o21ai"),
    ("nand3+", r"nand[34]b?"),
    ("nor3+", r"nor[34]b?"),
    ("xor", r"xn?or[23]"),
    ("and/or", r"(and|or)[234]b?"),
    ("other aoi/oai", r"a\d+oi|o\d+ai|a\d+o|o\d+a|a221oi|a22oi"),
    ("mux4", r"mux4"),
    ("tie", r"tie(hi|lo)"),
    ("clock gate", r"s?lgcp"),
]

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def function_of(master):
    name = re.sub(r"^sg13g2_", "", master)
    return re.sub(r"_\d+$", "", name)


def class_of(function):
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, function):
            return name
    return "other"


def read_modules(path):
    """Each module's path (from Yosys's name) and its cells: master, name, pins."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        hierarchy = name.lstrip("\\").split("$", 1)
        instance_path = hierarchy[1] if len(hierarchy) > 1 else hierarchy[0]
        cells = []
        for cell in CELL.finditer(body):
            pins = {pin: net.strip() for pin, net in PIN.findall(cell.group(3))}
            cells.append((cell.group(1), cell.group(2), pins))
        modules[instance_path] = cells
    if not modules:
        sys.exit(f"FAIL: no modules in {path}")
    return modules


def cone(cells, register_pattern):
    """Registers whose output net matches the pattern and their fan-in up to other registers and ports."""
    driver = {}
    for cell in cells:
        master, _, pins = cell
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"):
                driver[net] = cell
    start = [cell for cell in cells if class_of(function_of(cell[0])) == "flop"
             and re.search(register_pattern, cell[2].get("Q", "").lstrip("\\"))]
    taken = {id(cell): cell for cell in start}
    work = [net for cell in start for pin, net in cell[2].items() if pin not in ("Q", "Q_N", "CLK")]
    while work:
        net = work.pop()
        cell = driver.get(net)
        if cell is None or id(cell) in taken or class_of(function_of(cell[0])) == "flop":
            continue
        taken[id(cell)] = cell
        work.extend(net for pin, net in cell[2].items() if pin not in ("Y", "X"))
    return list(taken.values()), len(start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="synthesized netlists, as Yosys writes them")
    parser.add_argument("--whole", action="append", default=[], metavar="LABEL=PATH",
                        help="every cell of the modules whose instance path matches")
    parser.add_argument("--cone", action="append", default=[], metavar="LABEL=PATH:REGISTERS",
                        help="registers named by the pattern in matching modules, and their fan-in")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        print(f"histogram: reading {path}")
        modules.update(read_modules(path))

    groups = {}
    for item in args.whole:
        label, pattern = item.split("=", 1)
        cells = [cell for path, members in modules.items() if re.search(pattern, path) for cell in members]
        if not cells:
            sys.exit(f"FAIL: {label}: no module matches {pattern}")
        groups[label] = cells
    for item in args.cone:
        label, rest = item.split("=", 1)
        pattern, registers = rest.split(":", 1)
        cells = []
        starts = 0
        for path, members in modules.items():
            if re.search(pattern, path):
                found, count = cone(members, registers)
                cells += found
                starts += count
        if starts == 0:
            sys.exit(f"FAIL: {label}: no register matches {registers} in {pattern}")
        groups[label] = cells

    # Counts by class for each group and in all
    by_group = {label: Counter(class_of(function_of(c[0])) for c in cells) for label, cells in groups.items()}
    total = Counter()
    for counts in by_group.values():
        total.update(counts)
    labels = list(by_group)
    names = [name for name, _ in CLASSES] + ["other"]
    width = max(12, *(len(label) for label in labels))
    print()
    print(f"{'class':<14}" + "".join(f"{label:>{width + 2}}" for label in labels) + f"{'control':>10}{'share':>8}{'cluster':>9}")
    gates = sum(count for name, count in total.items() if name not in ("flop", "tie", "clock gate"))
    spare_gates = sum(count for name, count in CLUSTER.items() if name != "flop")
    for name in names:
        if total[name] == 0 and name not in CLUSTER:
            continue
        share = "" if name in ("flop", "tie", "clock gate") else f"{100.0 * total[name] / gates:.1f}%"
        spare = CLUSTER.get(name, 0)
        spare_share = f"{spare} ({100.0 * spare / spare_gates:.0f}%)" if spare and name != "flop" else (str(spare) if spare else "")
        print(f"{name:<14}" + "".join(f"{by_group[label][name]:>{width + 2}}" for label in labels)
              + f"{total[name]:>10}{share:>8}{spare_share:>9}")
    print(f"{'cells':<14}" + "".join(f"{sum(by_group[label].values()):>{width + 2}}" for label in labels)
          + f"{sum(total.values()):>10}")

    # Detail of the rarer functions behind 'other'
    other = Counter(function_of(c[0]) for cells in groups.values() for c in cells
                    if class_of(function_of(c[0])) == "other")
    if other:
        print("other: " + ", ".join(f"{name} {count}" for name, count in other.most_common()))
    print(f"histogram: {gates} gates in the control logic, shares of gates beside the cluster's {spare_gates} gates")


if __name__ == "__main__":
    main()
