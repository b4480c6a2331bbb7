"""Supply current of every tap at the power-virus workload."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

from ir_sum import VIRUS_SCALE, InputError, figure, read_report, supply_volts

TOLERANCE_PCT = 1.0
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = {"X location", "Y location", "Voltage"}

# The analysis script gives its feed shapes in database units, 1000 to the um
# here. A wrong unit leaves a tap without nodes, which fails.
DBU_PER_UM = 1000


def feeds(report, folder):
    """{rail: (shape count, layer)} as report.json states how each rail is fed."""
    notes = report.get("checks", {}).get("ir", {}).get("notes", [])
    rails = {}
    for note in notes:
        for match in re.finditer(r"(\w+) over its (\d+) pin shapes on (\w+)", note):
            rails[match[1]] = (int(match[2]), match[3])
    if not rails:
        raise InputError(f"{folder}/report.json does not say over which pin shapes the rails are fed")
    return rails


def read_taps(folder, rail):
    """[(layer, x0, y0, x1, y1)] in um, the feed shapes of the rail's analysis, ordered by place."""
    path = folder / "ir" / f"{rail}.tcl"
    if not path.is_file():
        raise InputError(f"missing input {path}")
    with open(path) as handle:
        line = next((text for text in handle if text.startswith("set ::so::sources ")), None)
    if line is None:
        raise InputError(f"{path} sets no ::so::sources")
    item = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    taps = [(match[1], *(int(value) / DBU_PER_UM for value in match.groups()[1:]))
            for match in re.finditer(item, line)]
    if not taps or len(taps) != len(re.findall(r'\[list "\w+" \[list', line)):
        raise InputError(f"{path}: unparsed ::so::sources")
    return sorted(taps, key=lambda tap: (tap[1], tap[2]))


def read_currents(path):
    """Layers, coordinates and currents of every segment in a current file."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    layers = ([], [])
    numbers = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_COLUMNS:
            raise InputError(f"{path} lacks the header {','.join(CURRENT_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed row {','.join(row)!r}")
            if not np.isfinite(values).all() or values[4] < 0:
                raise InputError(f"{path} line {number}: unparsed row {','.join(row)!r}")
            layers[0].append(row[0])
            layers[1].append(row[3])
            numbers.append(values)
    if not numbers:
        raise InputError(f"{path} holds no segments")
    table = np.array(numbers)
    return np.array(layers[0]), np.array(layers[1]), table[:, 0:2], table[:, 2:4], table[:, 4]


def read_drops(path, supply):
    """Coordinates, drop in volts and instance of every pin on the rail, and whether it is a power rail."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    places = []
    volts = []
    names = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not VOLTAGE_COLUMNS <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {sorted(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row["X location"]), float(row["Y location"]), float(row["Voltage"])]
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number}: unparsed row")
            if not np.isfinite(values).all():
                raise InputError(f"{path} line {number}: unparsed row")
            places.append(values[:2])
            volts.append(values[2])
            names.append((row.get("Instance") or "").replace("\\", ""))
    if not volts:
        raise InputError(f"{path} holds no voltages")
    volts = np.array(volts)
    power = volts.max() > supply / 2
    return np.array(places), supply - volts if power else volts, names, power


def tap_currents(segments, taps, path):
    """Current in amperes through every tap, and its node count in the current file."""
    first_layer, second_layer, first, second, current = segments
    results = []
    for layer, x0, y0, x1, y1 in taps:
        ends = []
        for layers, places in ((first_layer, first), (second_layer, second)):
            ends.append((layers == layer) & (places[:, 0] >= x0 - 1e-4) & (places[:, 0] <= x1 + 1e-4)
                        & (places[:, 1] >= y0 - 1e-4) & (places[:, 1] <= y1 + 1e-4))
        nodes = {tuple(place) for place in first[ends[0]]} | {tuple(place) for place in second[ends[1]]}
        if not nodes:
            raise InputError(f"{path} has no node in the {layer} tap ({x0}, {y0}) to ({x1}, {y1})")

        # Every current leaves a tap, because the taps hold the rail's ideal voltage and the rest of
        # the grid only sinks current. Segments inside a tap carry none.
        crossing = ends[0] ^ ends[1]
        results.append((float(current[crossing].sum()), len(nodes)))
    return results


def level_rows(folder):
    report = read_report(folder)
    level = report.get("name") or folder.name
    supply = supply_volts(report, folder)
    power_mw = figure(report, "power_mw", folder)
    expected = power_mw / 1e3 / supply
    rails = feeds(report, folder)
    print(f"ir_taps: {level}: {power_mw:.2f} mW at {supply:.3f} V, so {1e3 * expected:.2f} mA on each rail")

    rows = []
    totals = []
    failed = []
    for rail, (count, layer) in sorted(rails.items()):
        _, drops, _, power = read_drops(folder / "ir" / f"{rail}.voltage.csv", supply)
        taps = read_taps(folder, rail)
        if len(taps) != count or {tap[0] for tap in taps} != {layer}:
            raise InputError(f"{folder}/ir/{rail}.tcl feeds {len(taps)} shapes on {sorted({tap[0] for tap in taps})}, "
                             f"report.json {count} on {layer}")
        path = folder / "ir" / f"{rail}.current.csv"
        segments = read_currents(path)
        currents = tap_currents(segments, taps, path)
        total = sum(amperes for amperes, _ in currents)
        error = 100 * (total - expected) / expected
        print(f"ir_taps: {level} {rail}: {len(segments[4])} segments, {len(taps)} taps on {layer}, "
              f"sum {1e3 * total:.3f} mA, {error:+.3f}% from the power figure")
        if abs(error) > TOLERANCE_PCT:
            failed.append(f"{level} {rail} taps sum to {1e3 * total:.3f} mA, {error:+.2f}% from "
                          f"{1e3 * expected:.3f} mA (at most {TOLERANCE_PCT}%)")
        for number, ((layer, x0, y0, x1, y1), (amperes, nodes)) in enumerate(zip(taps, currents), start=1):
            place = f"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})"
            size = f"{x1 - x0:.1f} x {y1 - y0:.1f}"
            rows.append([level, rail, str(number), layer, place, size, f"{1e3 * amperes:.3f}",
                         f"{1e3 * VIRUS_SCALE * amperes:.3f}", f"{100 * amperes / total:.1f}"])
        totals.append([level, rail, "power" if power else "ground", str(len(taps)), f"{1e3 * total:.3f}",
                       f"{1e3 * expected:.3f}", f"{error:+.3f}", f"{1e3 * VIRUS_SCALE * total:.3f}",
                       f"{1e3 * drops.max():.2f}", f"{1e3 * VIRUS_SCALE * drops.max():.2f}"])
    return rows, totals, failed


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off folders, one a level")
    parser.add_argument("--out", type=Path, required=True, help="the reStructuredText table to write")
    args = parser.parse_args()

    rows = []
    totals = []
    failed = []
    try:
        for folder in args.folders:
            level_taps, level_totals, level_failed = level_rows(folder)
            rows += level_taps
            totals += level_totals
            failed += level_failed
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    # Write the tables
    text = "\n".join([
        "Tap currents at the power-virus workload",
        "========================================",
        "",
        f"Generated by verify/ir_taps.py (make verify-ir-taps) from the static IR analysis of "
        f"{', '.join(str(folder) for folder in args.folders)}. Do not edit.",
        f"The analysis is linear, so the currents at {VIRUS_SCALE} times the workload are the workload's "
        f"scaled by {VIRUS_SCALE}. Places are the tap centres in um.",
        "",
        table(["Level", "Rail", "Tap", "Layer", "Place", "Size (um)", "I (mA)", f"I {VIRUS_SCALE}x (mA)", "Share (%)"], rows),
        "",
        f"The taps of each rail must add up within {TOLERANCE_PCT}% to P/V, the power_mw figure of the level's "
        f"report.json over the supply that its ir_drop figures refer to.",
        "",
        table(["Level", "Rail", "Kind", "Taps", "Sum (mA)", "P/V (mA)", "Error (%)", f"Sum {VIRUS_SCALE}x (mA)",
               "Drop (mV)", f"Drop {VIRUS_SCALE}x (mV)"], totals),
        "",
    ])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text)
    print(f"ir_taps: wrote {args.out}")

    if failed:
        for message in failed:
            print(f"FAIL: {message}")
        return 1
    print(f"ir_taps: PASS, every rail's taps within {TOLERANCE_PCT}% of its power over the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
