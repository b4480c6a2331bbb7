"""Congestion map of a globally routed level, from scripts/congestion_dump.tcl.

Each gcell is coloured by the larger of its horizontal and vertical usage:
the route guides over it on the layers of that direction, over those layers'
tracks less the flow's adjustment. Macro outlines are drawn grey. The figures
are estimates (power straps are not subtracted); the router's own overflow
count is the judgement.
"""

import argparse
import struct
import sys
import zlib

# Usage bands and their colours (RGB): under 50%, to 80%, to 100%, over
BANDS = [
    (0.5, (255, 255, 255)),
    (0.8, (255, 214, 102)),
    (1.0, (240, 120, 40)),
    (float("inf"), (180, 0, 60)),
]
MACRO = (150, 150, 150)


def read_dump(path):
    grid = None
    die = None
    macros = []
    layers = []
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "grid":
                grid = (int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            elif kind == "die":
                die = tuple(float(v) for v in fields[1:5])
            elif kind == "macro":
                macros.append(tuple(float(v) for v in fields[1:5]))
            elif kind == "layer":
                layers.append((fields[1], fields[2], float(fields[3])))
            elif kind == "g":
                values = []
                for field in fields[3:]:
                    demand, blocked = field.split("/")
                    values.append((int(demand), blocked == "1"))
                if len(values) != len(layers):
                    sys.exit(f"FAIL: {path}:{number}: {len(values)} layers, header gives {len(layers)}")
                cells[(int(fields[1]), int(fields[2]))] = values
            else:
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.strip()}")
    if grid is None or die is None or not layers:
        sys.exit(f"FAIL: {path} lacks its grid, die or layer lines")
    return grid, die, macros, layers, cells


def usage(values, layers):
    """The larger of the horizontal and vertical usage of one gcell."""
    worst = 0.0
    for direction in ("H", "V"):
        demand = 0
        capacity = 0.0
        for (name, layer_direction, layer_capacity), (layer_demand, blocked) in zip(layers, values):
            if layer_direction != direction:
                continue
            demand += layer_demand
            if not blocked:
                capacity += layer_capacity
        if demand == 0:
            continue
        if capacity > 0:
            worst = max(worst, demand / capacity)
    return worst


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    (nx, ny, step, x0, y0), die, macros, layers, cells = read_dump(args.dump)
    scale = args.pixels
    width, height = nx * scale, ny * scale
    pixels = bytearray(b"\xff" * (width * height * 3))
    counts = [0] * len(BANDS)
    for (i, j), values in cells.items():
        value = usage(values, layers)
        band = next((index for index, (limit, _) in enumerate(BANDS) if value < limit), len(BANDS) - 1)
        counts[band] += 1
        colour = BANDS[band][1]
        for dy in range(scale):
            row = height - 1 - (j * scale + dy)
            start = (row * width + i * scale) * 3
            pixels[start:start + scale * 3] = bytes(colour) * scale

    # Macro outlines
    for mx0, my0, mx1, my1 in macros:
        left = int((mx0 - x0) / step * scale)
        right = min(width - 1, int((mx1 - x0) / step * scale))
        bottom = int((my0 - y0) / step * scale)
        top = min(height - 1, int((my1 - y0) / step * scale))
        for x in range(left, right + 1):
            for y in (bottom, top):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = bytes(MACRO)
        for y in range(bottom, top + 1):
            for x in (left, right):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = bytes(MACRO)

    write_png(args.png, width, height, pixels)
    labels = ["under 50%", "50-80%", "80-100%", "over 100%"]
    print(f"congestion map: {nx} x {ny} gcells of {step} um, " +
          ", ".join(f"{count} {label}" for count, label in zip(counts, labels)) + f", written to {args.png}")


if __name__ == "__main__":
    main()
