"""Decap per level against the charge that the level draws per cycle."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Nominal supply at which the cells' capacitance is simulated
NOMINAL_V = 1.2


class InputError(Exception):
    pass


def read_capacitance(path):
    """{cell: {figure: value}} from decap_cap.sh's result."""
    if not path.is_file():
        raise InputError(f"missing simulation result {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = re.fullmatch(r"(small_signal_f|charge_f|leakage_a) (sg13g2_decap_\d+) ([-+0-9.eE]+)", line.strip())
        if not match:
            raise InputError(f"{path} line {number}: unparsed {line!r}")
        cells.setdefault(match.group(2), {})[match.group(1)] = float(match.group(3))
    for cell, figures in cells.items():
        for kind in ("small_signal_f", "charge_f"):
            value = figures.get(kind)
            if value is None or not math.isfinite(value) or value <= 0:
                raise InputError(f"{path} has no positive {kind} for {cell}")
    if not cells:
        raise InputError(f"{path} holds no cell")
    return cells


def read_counts(path):
    """Design name, {cell: count} and the row areas from decap_count.tcl's result."""
    if not path.is_file():
        raise InputError(f"missing decap count {path}")
    design = None
    counts = {}
    areas = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) == 2 and words[0] == "design":
            design = words[1]
        elif len(words) == 3 and words[0] == "cells" and words[2].isdigit():
            counts[words[1]] = int(words[2])
        elif len(words) == 3 and words[0] == "area_um2":
            areas[words[1]] = float(words[2])
        else:
            raise InputError(f"{path} line {number}: unparsed {line!r}")
    if design is None or not {"decap", "fill", "rows"} <= set(areas):
        raise InputError(f"{path} lacks the design name or an area")
    if sum(counts.values()) == 0:
        raise InputError(f"{design} holds no decap cell")
    return design, counts, areas


def read_power(folder):
    """Workload power in mW, and the supply in V at which sign-off took it."""
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"missing sign-off report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    values = {}
    for name in ("power_mw", "ir_drop_mv", "ir_drop_pct"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise InputError(f"{path} has no figure {name}")
        values[name] = float(value)
    return values["power_mw"], values["ir_drop_mv"] / values["ir_drop_pct"] / 10.0, str(path)


def main_clock_mhz(limits):
    """The main clock in mode func, from the level's limits file."""
    with open(limits, "rb") as handle:
        config = tomllib.load(handle)
    for clock in config.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"]):
            return 1e3 / float(clock["period_ns"])
    raise InputError(f"{limits} states no main clock for mode func")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capacitance", type=Path, required=True, help="decap_cap.sh result")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("COUNTS", "SIGNOFF_DIR", "LIMITS"),
                        help="decap_count.tcl result, sign-off folder with report.json, limits file")
    parser.add_argument("--power-mw", type=float, help="workload power in place of a missing report.json, at 1.2 V")
    parser.add_argument("--out", type=Path, help="table of the figures, one row a level")
    args = parser.parse_args()

    rows = []
    try:
        capacitance = read_capacitance(args.capacitance)
        for counts_path, folder, limits in args.level:
            design, counts, areas = read_counts(Path(counts_path))
            unknown = set(counts) - set(capacitance)
            if unknown:
                raise InputError(f"no simulated capacitance for {', '.join(sorted(unknown))}")
            if args.power_mw is not None and not (Path(folder) / "report.json").is_file():
                power_mw, volts, source = args.power_mw, NOMINAL_V, "given on the command line"
            else:
                power_mw, volts, source = read_power(Path(folder))
            mhz = main_clock_mhz(Path(limits))

            # Take the main clock that sign-off ran at, which a speed grade's run sets below the limits' period
            report = Path(folder) / "report.json"
            if report.is_file():
                with open(report) as handle:
                    period = json.load(handle).get("figures", {}).get("period_ns")
                if not isinstance(period, (int, float)) or not math.isfinite(period) or period <= 0:
                    raise InputError(f"{report} has no figure period_ns")
                mhz = 1e3 / float(period)

            for cell in sorted(counts):
                print(f"decap: {design}: {counts[cell]} {cell}, {capacitance[cell]['small_signal_f'] * 1e15:.2f} fF each")
            small_nf = sum(n * capacitance[cell]["small_signal_f"] for cell, n in counts.items()) * 1e9
            charge_nf = sum(n * capacitance[cell]["charge_f"] for cell, n in counts.items()) * 1e9
            leakage_uw = sum(n * capacitance[cell].get("leakage_a", 0.0) for cell, n in counts.items()) * NOMINAL_V * 1e6
            cycle_nc = power_mw * 1e-3 / (mhz * 1e6) / volts * 1e9
            stored_nc = small_nf * NOMINAL_V
            droop_mv = cycle_nc / small_nf * 1e3
            free = areas["decap"] + areas["fill"]
            used_pct = 100.0 * areas["decap"] / free if free > 0 else 0.0
            print(f"decap: {design}: {small_nf:.3f} nF small-signal at {NOMINAL_V} V ({charge_nf:.3f} nF by charge from 0 V), "
                  f"{stored_nc:.3f} nC held, leakage {leakage_uw:.1f} uW")
            print(f"decap: {design}: {power_mw:.2f} mW at {mhz:.0f} MHz and {volts:.2f} V ({source}) draws "
                  f"{cycle_nc:.3f} nC a cycle; the decap holds {stored_nc / cycle_nc:.2f} cycles' charge, "
                  f"and would droop {droop_mv:.0f} mV supplying one cycle alone")
            print(f"decap: {design}: {areas['decap']:.0f} um2 of decap in {free:.0f} um2 of free row space ({used_pct:.1f}%)")
            rows.append((design, sum(counts.values()), small_nf, charge_nf, power_mw, cycle_nc, stored_nc / cycle_nc, used_pct))
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("level\tdecap_cells\tnf_small_signal\tnf_charge\tpower_mw\tcharge_per_cycle_nc\tstored_over_cycle\tfree_space_used_pct\n")
            for row in rows:
                handle.write("\t".join([row[0], str(row[1])] + [f"{value:.4g}" for value in row[2:]]) + "\n")
    print(f"PASS: decap figures for {', '.join(row[0] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
