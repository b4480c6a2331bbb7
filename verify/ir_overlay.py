"""Top IR drop with and without the overlay straps, from two sign-off runs."""

import argparse
import re
import sys
from pathlib import Path

from ir_sum import PARTITION, InputError, copy_powers, drops, read_report, supply_volts

ITEM = re.compile(r"^([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV at (\S+) \(([\d.eE+-]+), ([\d.eE+-]+)\)")


def rail_drops(report, folder):
    """{rail: (percent, millivolts, instance, x, y)} of the worst drop on each rail, and the limit."""
    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError(f"{folder}/report.json has no ir check")
    rails = {}
    limits = set()
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise InputError(f"{folder}: unparsed ir item {item['name']}: {item['text']}")
        percent, limit, millivolts, instance, x, y = match.groups()
        rails[item["name"].removeprefix("drop/")] = (float(percent), float(millivolts), instance, float(x), float(y))
        limits.add(float(limit))
    if not rails:
        raise InputError(f"{folder}: the ir check measured no rail ({check.get('status')}): "
                         + "; ".join(item["text"] for item in check.get("items", [])))
    if len(limits) != 1:
        raise InputError(f"{folder}: the rails have the limits {sorted(limits)}")
    return rails, limits.pop()


def where(drop, supply):
    percent, _, instance, x, y = drop
    return f"{percent:.3f}% {10 * percent * supply:6.2f} mV at {instance} ({x:.1f}, {y:.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("with_overlay", type=Path, help="sign-off folder of the top as built")
    parser.add_argument("without_overlay", type=Path, help="sign-off folder of the top without the overlay straps")
    args = parser.parse_args()
    folders = {"with": args.with_overlay, "without": args.without_overlay}

    try:
        # Read both runs, which must differ in the database alone
        reports = {case: read_report(folder) for case, folder in folders.items()}
        worst = {}
        for case, folder in folders.items():
            worst[case], limit = rail_drops(reports[case], folder)
        if worst["with"].keys() != worst["without"].keys():
            raise InputError(f"the runs measured the rails {sorted(worst['with'])} and {sorted(worst['without'])}")
        sources = {case: reports[case]["checks"]["ir"].get("notes", []) for case in folders}
        if sources["with"] != sources["without"]:
            raise InputError(f"the runs fed the rails differently: {sources['with']} and {sources['without']}")
        print(f"ir_overlay: both runs {'; '.join(sources['with'])}")

        # Each run must carry the partitions' own power, or it leaves out the
        # current that the straps are there to carry
        powers = {}
        for case, folder in folders.items():
            notes = reports[case]["checks"].get("power", {}).get("notes", [])
            if not any(f"each {PARTITION} counts with" in note for note in notes):
                raise InputError(f"{folder}: sign-off found no run of {PARTITION} on its current GDS, "
                                 f"so the partitions draw no current in the top's analysis")
            powers[case] = copy_powers(folder, reports[case])
        if powers["with"].keys() != powers["without"].keys() or any(
                abs(powers["with"][name] - powers["without"][name]) > 1e-6 * powers["with"][name] for name in powers["with"]):
            raise InputError("the runs give the partitions different powers")
        for name, milliwatts in sorted(powers["with"].items()):
            print(f"ir_overlay: {name} draws {milliwatts:.2f} mW in both runs")
        total = {case: reports[case].get("figures", {}).get("power_mw") for case in folders}
        if any(not isinstance(value, (int, float)) for value in total.values()) \
                or abs(total["with"] - total["without"]) > 1e-6 * total["with"]:
            raise InputError(f"the runs give the total powers {total['with']} and {total['without']} mW")
        print(f"ir_overlay: total {total['with']:.2f} mW, limit {limit:g}% of the supply per rail")

        # Worst drop on each rail; the items round their millivolts, so the
        # drops are taken from the percentages and the runs' common supply
        supply = supply_volts(reports["with"], folders["with"])
        if abs(supply - supply_volts(reports["without"], folders["without"])) > 1e-3 * supply:
            raise InputError("the runs' drops refer to different supplies")
        print()
        print(f"{'rail':5} {'with overlay straps':50} {'without overlay straps':50} {'change':>9}")
        for rail in sorted(worst["with"]):
            change = 10 * supply * (worst["without"][rail][0] - worst["with"][rail][0])
            print(f"{rail:5} {where(worst['with'][rail], supply):50} {where(worst['without'][rail], supply):50} {change:+6.2f} mV")

        # Drop at each partition's supply pins, which the partition's own drop adds to
        print()
        print(f"{'partition':10} {'rail':5} {'with':>9} {'without':>9} {'change':>9}")
        for rail in sorted(worst["with"]):
            at_pins = {case: drops(folder / "ir" / f"{rail}.voltage.csv", supply)[0] for case, folder in folders.items()}
            for name in sorted(powers["with"]):
                if any(name not in at_pins[case] for case in folders):
                    raise InputError(f"the {rail} voltages have no row for {name}")
                with_mv, without_mv = (1e3 * at_pins[case][name] for case in ("with", "without"))
                print(f"{name:10} {rail:5} {with_mv:6.2f} mV {without_mv:6.2f} mV {without_mv - with_mv:+6.2f} mV")
    except (InputError, KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL: {error}" if isinstance(error, InputError) else f"FAIL: unreadable report, {type(error).__name__} {error}")
        return 1

    largest = max(abs(10 * supply * (worst["without"][rail][0] - worst["with"][rail][0])) for rail in worst["with"])
    print()
    print(f"ir_overlay: the straps change the worst drop of a rail by {largest:.2f} mV at most")
    print(f"ir_overlay: PASS, both databases measured on {len(worst['with'])} rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
