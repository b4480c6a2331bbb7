"""Per-instance IR drop of both levels together."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

# The specification's 2% per rail holds at 1.25 times the power-virus power,
# which is the workload that sign-off runs, so the sum may reach 1.6% of the
# supply at the workload's power
LIMIT_PCT = 2.0
VIRUS_SCALE = 1.25
PARTITION = "vrc_pipe"


class InputError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"missing input {path}")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{folder}/report.json has no figure {name}")
    return float(value)


def supply_volts(report, folder):
    """The supply that the level's drop percentage refers to."""
    return figure(report, "ir_drop_mv", folder) / figure(report, "ir_drop_pct", folder) / 10.0


def read_voltages(path):
    """{instance: worst voltage on the rail} and the rail's nominal, 0 for ground."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    lowest = {}
    highest = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "Terminal", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number}: unparsed voltage {row.get('Voltage')!r}")
            name = row["Instance"].replace("\\", "")
            if not name:
                raise InputError(f"{path} line {number}: no instance name")
            lowest[name] = min(volts, lowest.get(name, volts))
            highest[name] = max(volts, highest.get(name, volts))
    if not lowest:
        raise InputError(f"{path} holds no voltages")
    return lowest, highest


def drops(path, supply):
    """{instance: worst drop in volts} on a power or ground rail."""
    lowest, highest = read_voltages(path)
    power = max(highest.values()) > supply / 2
    if power:
        return {name: supply - volts for name, volts in lowest.items()}, "power"
    return dict(highest), "ground"


def copy_powers(core, report):
    """{partition instance: its power in mW in the top's analysis}."""
    path = core / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"missing input {path}")
    own = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path} has an unknown header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: unparsed row")
            if fields[1] == PARTITION:
                own[fields[0].replace("\\", "")] = 1e3 * float(fields[total])
    if not own:
        raise InputError(f"{path} lists no {PARTITION} instance")

    # Sign-off adds the partition's own run to each copy and says so in a note
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    added = None
    for note in notes:
        match = re.search(rf"each {PARTITION} counts with the ([\d.eE+-]+) mW of its own run", note)
        if match:
            added = float(match[1])
    if added is None:
        raise InputError(f"{core}/report.json does not say what power each {PARTITION} counts with")
    return {name: watts + added for name, watts in own.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe", required=True, type=Path, help="the partition's sign-off folder")
    parser.add_argument("--core", required=True, type=Path, help="the top's sign-off folder")
    parser.add_argument("--worst", type=int, default=5, help="instances listed per copy and rail")
    args = parser.parse_args()

    try:
        # Supplies and power of both runs
        pipe_report = read_report(args.pipe)
        core_report = read_report(args.core)
        supply = supply_volts(pipe_report, args.pipe)
        core_supply = supply_volts(core_report, args.core)
        if abs(supply - core_supply) > 0.01 * supply:
            raise InputError(f"the levels' drops refer to {supply:.3f} V and {core_supply:.3f} V")
        pipe_mw = figure(pipe_report, "power_mw", args.pipe)
        copies = copy_powers(args.core, core_report)
        print(f"ir_sum: supply {supply:.3f} V, {PARTITION} run {pipe_mw:.2f} mW")
        for name, milliwatts in sorted(copies.items()):
            print(f"ir_sum: {name} draws {milliwatts:.2f} mW at the top, scale {milliwatts / pipe_mw:.3f}")

        # Both levels' rails
        rails = sorted(path.name.removesuffix(".voltage.csv") for path in (args.pipe / "ir").glob("*.voltage.csv"))
        core_rails = sorted(path.name.removesuffix(".voltage.csv") for path in (args.core / "ir").glob("*.voltage.csv"))
        if not rails:
            raise InputError(f"missing input {args.pipe}/ir/*.voltage.csv")
        if rails != core_rails:
            raise InputError(f"the partition has rails {rails}, the top {core_rails}")

        limit = LIMIT_PCT / VIRUS_SCALE
        over = 0
        checked = 0
        print(f"ir_sum: limit {LIMIT_PCT}% at {VIRUS_SCALE} times the workload, so {limit:.2f}% at the workload")
        for rail in rails:
            inside, kind = drops(args.pipe / "ir" / f"{rail}.voltage.csv", supply)
            top, top_kind = drops(args.core / "ir" / f"{rail}.voltage.csv", supply)
            if kind != top_kind:
                raise InputError(f"{rail} is a {kind} rail in the partition and a {top_kind} rail at the top")
            print(f"ir_sum: {rail} ({kind}), {len(inside)} partition instances")
            for name, milliwatts in sorted(copies.items()):
                if name not in top:
                    raise InputError(f"the top's {rail} voltages have no row for {name}")
                scale = milliwatts / pipe_mw
                totals = sorted(((top[name] + scale * drop, instance) for instance, drop in inside.items()), reverse=True)
                checked += len(totals)
                failing = [entry for entry in totals if 100 * entry[0] / supply > limit]
                over += len(failing)
                worst, where = totals[0]
                print(f"ir_sum: {rail} {name}: top {1e3 * top[name]:.2f} mV at the pins, worst sum {1e3 * worst:.2f} mV "
                      f"({100 * worst / supply:.3f}%, {100 * VIRUS_SCALE * worst / supply:.3f}% at {VIRUS_SCALE}x) at {where}, "
                      f"{len(failing)} over")
                for total, instance in totals[:args.worst]:
                    print(f"ir_sum:   {instance} {1e3 * total:.2f} mV")

            # The top's own cells draw from the top's grid alone
            own = sorted(((drop, name) for name, drop in top.items() if name not in copies), reverse=True)
            if not own:
                raise InputError(f"the top's {rail} voltages have no row for the top's own cells")
            checked += len(own)
            failing = [entry for entry in own if 100 * entry[0] / supply > limit]
            over += len(failing)
            worst, where = own[0]
            print(f"ir_sum: {rail} top's own {len(own)} cells: worst {1e3 * worst:.2f} mV "
                  f"({100 * worst / supply:.3f}%, {100 * VIRUS_SCALE * worst / supply:.3f}% at {VIRUS_SCALE}x) at {where}, "
                  f"{len(failing)} over")
            for total, instance in own[:args.worst]:
                print(f"ir_sum:   {instance} {1e3 * total:.2f} mV")
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    if over:
        print(f"FAIL: {over} of {checked} instance and rail sums exceed {limit:.2f}% of the supply at the workload")
        return 1
    print(f"ir_sum: PASS, all {checked} instance and rail sums within {limit:.2f}% at the workload "
          f"({LIMIT_PCT}% at {VIRUS_SCALE}x)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
