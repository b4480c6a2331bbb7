"""Per-layer wire resistance and capacitance of a routed level, fitted to its extraction."""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_lengths(path):
    """Routed length (um) of each net by layer, and its via count."""
    nets = {}
    header = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                header = [name.removesuffix("_wl") for name in fields[5:]]
                continue
            if header is None or fields[0] != "drt:" or len(fields) != 5 + len(header):
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.strip()}")
            by_layer = dict(zip(header, map(float, fields[5:])))
            nets[fields[1].replace("\\", "")] = (by_layer, int(fields[4]))
    if not nets:
        sys.exit(f"FAIL: {path} holds no routed net")
    return nets


def read_spef(path):
    """Nominal capacitance (pF) and summed resistance (ohm) of each net.

    The flow writes each corner's SPEF with the corner's factor in C_UNIT
    alone, so the numbers in the file are nominal.
    """
    names = {}
    nets = {}
    net = None
    section = None
    ohms = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*R_UNIT"):
                ohms = 1000.0 if "KOHM" in line else float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, capacitance = line.split()[:3]
                net = names.get(key, key)
                nets[net] = [float(capacitance), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and line[:1].isdigit():
                nets[net][1] += float(line.split()[3]) * ohms
    if ohms is None or not nets:
        sys.exit(f"FAIL: {path} has no R_UNIT or no D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lengths", help="report_wire_length -detailed_route -verbose file")
    parser.add_argument("spef", help="the same database's extracted SPEF")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted (um)")
    args = parser.parse_args()

    lengths = read_lengths(args.lengths)
    parasitics = read_spef(args.spef)

    # Collect the nets that have both a route and parasitics
    rows, capacitances, resistances = [], [], []
    for name, (by_layer, vias) in lengths.items():
        total = sum(by_layer.get(layer, 0.0) for layer in LAYERS)
        if total < args.min_length or name not in parasitics:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS] + [vias, 1.0])
        capacitances.append(parasitics[name][0])
        resistances.append(parasitics[name][1])
    print(f"fit: {len(rows)} nets of {args.min_length:g} um or more")
    if len(rows) < 100:
        sys.exit("FAIL: too few nets to fit")
    matrix = numpy.array(rows)

    # Fit capacitance per um with an end term, resistance per um with a via term
    per_length = len(LAYERS)
    capacitance_fit = numpy.linalg.lstsq(matrix[:, list(range(per_length)) + [per_length + 1]],
                                         numpy.array(capacitances), rcond=None)[0]
    resistance_fit = numpy.linalg.lstsq(matrix[:, :per_length + 1], numpy.array(resistances), rcond=None)[0]

    print(f"{'layer':10s} {'length um':>10s} {'kOhm/um':>10s} {'pF/um':>10s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:10s} {matrix[:, index].sum():10.0f} {resistance_fit[index] / 1000:10.3e} "
              f"{capacitance_fit[index]:10.3e}")
    print(f"via resistance {resistance_fit[per_length]:.1f} ohm, end capacitance "
          f"{capacitance_fit[per_length] * 1000:.2f} fF a net")


if __name__ == "__main__":
    main()
