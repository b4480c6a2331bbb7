"""IR drop maps of a level's rails at the power-virus workload."""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from ir_sum import InputError, read_report, supply_volts

# Colours from no drop to the level's limit, then one for anything above it
STEPS = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFFFFBF, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027]
OVER = 0xA50026


def read_nodes(path, supply):
    """[(x, y, drop in volts)] of every pin on the rail."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number}: unparsed row")
    if not nodes:
        raise InputError(f"{path} holds no voltages")
    power = max(volts for _, _, volts in nodes) > supply / 2
    return [(x, y, supply - volts if power else volts) for x, y, volts in nodes]


def add_layer(view, layout, number, colour):
    index = layout.layer(number, 0)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
    return index


def draw(nodes, title, limit_volts, out, width, bins):
    x0 = min(x for x, _, _ in nodes)
    x1 = max(x for x, _, _ in nodes)
    y0 = min(y for _, y, _ in nodes)
    y1 = max(y for _, y, _ in nodes)
    pitch = max(x1 - x0, y1 - y0) / bins

    # Keep the worst drop in every bin
    worst = {}
    for x, y, drop in nodes:
        key = (int((x - x0) / pitch), int((y - y0) / pitch))
        worst[key] = max(drop, worst.get(key, 0.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", f"{pitch * 3:.1f}")
    layout = view.cellview(view.create_layout(False)).layout()
    layout.dbu = 0.01
    top = layout.create_cell("IR")
    view.select_cell(top.cell_index(), 0)
    layers = [add_layer(view, layout, number, colour) for number, colour in enumerate(STEPS + [OVER], start=10)]
    text = add_layer(view, layout, 60, 0x000000)
    frame = add_layer(view, layout, 61, 0x000000)

    # Colour each bin, and draw the scale beside the map
    for (i, j), drop in worst.items():
        step = len(STEPS) if drop > limit_volts else min(len(STEPS) - 1, int(len(STEPS) * drop / limit_volts))
        top.shapes(layers[step]).insert(db.DBox(x0 + i * pitch, y0 + j * pitch, x0 + (i + 1) * pitch, y0 + (j + 1) * pitch))
    scale_x = x1 + 4 * pitch
    height = (y1 - y0) / (len(STEPS) + 1)
    for step in range(len(STEPS) + 1):
        box = db.DBox(scale_x, y0 + step * height, scale_x + 4 * pitch, y0 + (step + 1) * height)
        top.shapes(layers[step]).insert(box)
    for step, label in ((0, "0"), (len(STEPS), f"{1e3 * limit_volts:.1f} mV"), (len(STEPS) + 0.5, "over")):
        top.shapes(text).insert(db.DText(label, db.DTrans(db.DPoint(scale_x + 5 * pitch, y0 + step * height))))
    top.shapes(text).insert(db.DText(title, db.DTrans(db.DPoint(x0, y1 + 4 * pitch))))
    top.shapes(frame).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1),
                                       db.DPoint(x0, y0)], pitch / 4))

    view.max_hier()
    extent = top.dbbox().enlarged(6 * pitch, 6 * pitch)
    extent = db.DBox(extent.left, extent.bottom, extent.right + 25 * pitch, extent.top + 4 * pitch)
    view.zoom_box(extent)
    pixels = max(1, round(width * extent.height() / extent.width()))
    view.save_image_with_options(str(out), width, pixels, 1, 1, 0, extent, False)
    return max(worst.values()), len(worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the level's sign-off folder")
    parser.add_argument("limits", type=Path, help="the level's limits file, whose ir_drop_pct sets the scale")
    parser.add_argument("out", type=Path, help="folder for the PNG files")
    parser.add_argument("--suffix", default="before", help="ending of the file names, such as before or after")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--bins", type=int, default=120, help="bins across the longer side")
    args = parser.parse_args()

    try:
        report = read_report(args.folder)
        supply = supply_volts(report, args.folder)
        if not args.limits.is_file():
            raise InputError(f"missing input {args.limits}")
        with open(args.limits, "rb") as handle:
            limit_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit_pct, (int, float)):
            raise InputError(f"{args.limits} sets no [limits] ir_drop_pct")
        level = report.get("name") or args.folder.name
        files = sorted((args.folder / "ir").glob("*.voltage.csv"))
        if not files:
            raise InputError(f"missing input {args.folder}/ir/*.voltage.csv")
        args.out.mkdir(parents=True, exist_ok=True)
        for path in files:
            rail = path.name.removesuffix(".voltage.csv")
            nodes = read_nodes(path, supply)
            worst = max(drop for _, _, drop in nodes)
            title = f"{level} {rail}, power-virus workload, worst {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}%)"
            out = args.out / f"ir_{level}_{rail}_{args.suffix}.png"
            _, filled = draw(nodes, title, supply * limit_pct / 100, out, args.width, args.bins)
            print(f"ir_map: {rail}: {len(nodes)} pins in {filled} bins, worst {1e3 * worst:.2f} mV "
                  f"against {limit_pct}% ({10 * supply * limit_pct:.2f} mV); wrote {out}")
    except InputError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
