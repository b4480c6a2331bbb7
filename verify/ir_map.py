"""IR drop maps of a level's rails at the power-virus workload."""

import argparse
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from ir_sum import InputError, read_report, supply_volts
from ir_taps import feeds, read_drops, read_taps

# Colours from no drop to the top of the level's scale
STEPS = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFFFFBF, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027]
MARKER = 0xC000C0
TEXT_PIXELS = 13


def scale_top(volts):
    """The smallest round value at or above the drop."""
    exponent = math.floor(math.log10(volts))
    for mantissa in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if mantissa * 10 ** exponent >= volts * (1 - 1e-9):
            return mantissa * 10 ** exponent
    return 10 ** (exponent + 1)


def add_layer(view, layout, number, colour, hollow=False, width=0):
    index = layout.layer(number, 0)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return index


def add_text(png, texts):
    """The PNG with tEXt chunks added in front of its image data."""
    chunks = b""
    for key, value in texts.items():
        data = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(data)) + b"tEXt" + data + struct.pack(">I", zlib.crc32(b"tEXt" + data))
    start = png.index(b"IDAT") - 4
    return png[:start] + chunks + png[start:]


def signoff_worst(report, rail, folder):
    """Drop in volts, node and place of the worst point that sign-off's IR check gives for the rail."""
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") != f"drop/{rail}":
            continue
        match = re.search(r"([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if match is None:
            raise InputError(f"{folder}/report.json: unparsed ir item drop/{rail}: {item.get('text')!r}")
        return float(match.group(1)) / 1e3, match.group(2), (float(match.group(3)), float(match.group(4)))
    raise InputError(f"{folder}/report.json has no ir item drop/{rail}")


def load(folder, role):
    """The run's level, supply and per rail its pins, drops, taps and sign-off's worst point."""
    report = read_report(folder)
    supply = supply_volts(report, folder)
    level = report.get("name") or folder.name
    rails = {}
    for rail in sorted(feeds(report, folder)):
        places, drops, names, _ = read_drops(folder / "ir" / f"{rail}.voltage.csv", supply)
        rails[rail] = (places, drops, names, read_taps(folder, rail), signoff_worst(report, rail, folder))
        worst = drops.argmax()
        node_drop, node, (node_x, node_y) = rails[rail][4]
        print(f"ir_map: {level} {rail} {role}: {len(drops)} pins, {len(rails[rail][3])} taps, "
              f"worst pin {1e3 * drops[worst]:.3f} mV at {names[worst]}, "
              f"sign-off's worst {1e3 * node_drop:.3f} mV at {node} ({node_x:.1f}, {node_y:.1f}) um")
    return level, supply, rails


def draw(places, drops, taps, worst_place, lines, supply, top, limit, out, width, bins):
    x0 = min(places[:, 0].min(), min(tap[1] for tap in taps), worst_place[0])
    x1 = max(places[:, 0].max(), max(tap[3] for tap in taps), worst_place[0])
    y0 = min(places[:, 1].min(), min(tap[2] for tap in taps), worst_place[1])
    y1 = max(places[:, 1].max(), max(tap[4] for tap in taps), worst_place[1])
    pitch = max(x1 - x0, y1 - y0) / bins

    # Keep the worst drop in every bin
    worst = {}
    for (x, y), drop in zip(places, drops):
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
    top_cell = layout.create_cell("IR")
    view.select_cell(top_cell.cell_index(), 0)
    layers = [add_layer(view, layout, number, colour) for number, colour in enumerate(STEPS, start=10)]
    text = add_layer(view, layout, 60, 0x000000)
    frame = add_layer(view, layout, 61, 0x000000)
    tap_layer = add_layer(view, layout, 62, 0x000000, hollow=True, width=1)
    marker = add_layer(view, layout, 63, MARKER, hollow=True, width=2)
    tick_layer = add_layer(view, layout, 64, 0x000000)

    # Size the text rows from the image scale, since klayout draws text at a fixed pixel size
    left_edge = x0 - 6 * pitch
    right_edge = x1 + 40 * pitch
    row = TEXT_PIXELS * (right_edge - left_edge) / width

    # Colour each bin on the level's scale
    for (i, j), drop in worst.items():
        step = min(len(STEPS) - 1, int(len(STEPS) * drop / top))
        top_cell.shapes(layers[step]).insert(db.DBox(x0 + i * pitch, y0 + j * pitch,
                                                     x0 + (i + 1) * pitch, y0 + (j + 1) * pitch))

    # Outline the small taps, widened to stay visible, and mark long ones at both ends outside the
    # frame, because full outlines of stripe pins would hide the map
    for _, left, bottom, right, upper in taps:
        if upper - bottom > 10 * pitch:
            for y in (y0 - 4 * pitch, y1 + pitch):
                top_cell.shapes(tick_layer).insert(db.DBox(left, y, max(right, left + pitch / 2), y + 3 * pitch))
        elif right - left > 10 * pitch:
            for x in (x0 - 4 * pitch, x1 + pitch):
                top_cell.shapes(tick_layer).insert(db.DBox(x, bottom, x + 3 * pitch, max(upper, bottom + pitch / 2)))
        else:
            centre_x = (left + right) / 2
            centre_y = (bottom + upper) / 2
            half_x = max((right - left) / 2, 0.8 * pitch)
            half_y = max((upper - bottom) / 2, 0.8 * pitch)
            top_cell.shapes(tap_layer).insert(db.DBox(centre_x - half_x, centre_y - half_y,
                                                      centre_x + half_x, centre_y + half_y))

    # Mark the worst point that sign-off gives, which may be a grid node rather than a cell pin
    worst_x, worst_y = worst_place
    top_cell.shapes(marker).insert(db.DBox(worst_x - 2 * pitch, worst_y - 2 * pitch,
                                           worst_x + 2 * pitch, worst_y + 2 * pitch))
    label_x = worst_x + 3 * pitch if worst_x < (x0 + x1) / 2 else worst_x - 20 * pitch
    top_cell.shapes(text).insert(db.DText("worst", db.DTrans(db.DPoint(label_x, worst_y + 2 * pitch))))

    # Draw the scale beside the map, with the limit where it falls inside
    scale_x = x1 + 6 * pitch
    height = (y1 - y0) / len(STEPS)
    for step in range(len(STEPS)):
        top_cell.shapes(layers[step]).insert(db.DBox(scale_x, y0 + step * height,
                                                     scale_x + 4 * pitch, y0 + (step + 1) * height))
    labels = [(y0, "0"), (y1, f"{1e3 * top:g} mV")]
    if limit <= top:
        limit_y = y0 + (y1 - y0) * limit / top
        top_cell.shapes(frame).insert(db.DPath([db.DPoint(scale_x - pitch, limit_y),
                                                db.DPoint(scale_x + 5 * pitch, limit_y)], pitch / 2))
        labels.append((limit_y, f"limit {1e3 * limit:.3g} mV"))
    else:
        lines = lines + [f"limit {1e3 * limit:.2f} mV ({100 * limit / supply:g}%) is above the scale"]
    for y, label in labels:
        shape = db.DText(label, db.DTrans(db.DPoint(scale_x + 5 * pitch, y)))
        shape.valign = db.VAlign.VAlignCenter
        top_cell.shapes(text).insert(shape)
    lines = lines + ["black: taps (supply pins), white: no pin"]
    for number, line in enumerate(reversed(lines)):
        top_cell.shapes(text).insert(db.DText(line, db.DTrans(db.DPoint(x0, y1 + 5 * pitch + row * number))))
    top_cell.shapes(frame).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                            db.DPoint(x0, y1), db.DPoint(x0, y0)], pitch / 4))

    view.max_hier()
    extent = db.DBox(left_edge, y0 - 6 * pitch, right_edge, y1 + 5 * pitch + row * (len(lines) + 0.3))
    view.zoom_box(extent)
    pixels = max(1, round(width * extent.height() / extent.width()))
    view.save_image_with_options(str(out), width, pixels, 1, 1, 0, extent, False)
    return len(worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("after", type=Path, help="the level's sign-off folder after the change")
    parser.add_argument("limits", type=Path, help="the level's limits file, whose ir_drop_pct is marked on the scale")
    parser.add_argument("out", type=Path, help="folder for the PNG files")
    before = parser.add_mutually_exclusive_group()
    before.add_argument("--before", type=Path, help="the level's sign-off folder before the change, or a kept copy "
                        "of its report.json and ir folder")
    before.add_argument("--kept", type=Path, help="as --before, but where the folder is missing only the after maps "
                        "are drawn")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--bins", type=int, default=120, help="bins across the longer side")
    args = parser.parse_args()

    try:
        if not args.limits.is_file():
            raise InputError(f"missing input {args.limits}")
        with open(args.limits, "rb") as handle:
            limit_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit_pct, (int, float)):
            raise InputError(f"{args.limits} sets no [limits] ir_drop_pct")

        # Read both runs before drawing, so that they share one scale
        runs = {}
        if args.kept is not None:
            if args.kept.is_dir():
                args.before = args.kept
            else:
                print(f"ir_map: NOTE: no kept copy of the before run at {args.kept}, "
                      f"so only the after maps of {args.after} are drawn")
        elif args.before is None:
            print(f"ir_map: NOTE: no before run given, so only the after maps of {args.after} are drawn")
        if args.before is not None:
            if not args.before.is_dir():
                raise InputError(f"missing before run {args.before}")
            runs["before"] = load(args.before, "before")
        runs["after"] = load(args.after, "after")
        levels = {level for level, _, _ in runs.values()}
        rails = {tuple(rails) for _, _, rails in runs.values()}
        if len(levels) != 1 or len(rails) != 1:
            raise InputError(f"the runs differ in level or rails: {sorted(levels)}, {sorted(rails)}")
        level = levels.pop()
        supply = runs["after"][1]
        if any(abs(volts - supply) > 0.01 * supply for _, volts, _ in runs.values()):
            raise InputError("the runs' drops refer to different supplies")
        worst = max(max(drops.max(), node[0]) for _, _, rails in runs.values() for _, drops, _, _, node in rails.values())
        if not worst > 0:
            raise InputError(f"{level} shows no drop on any rail")
        top = scale_top(worst)
        limit = supply * limit_pct / 100
        print(f"ir_map: {level}: scale 0 to {1e3 * top:g} mV for {len(runs) * len(rails.pop())} maps, "
              f"worst {1e3 * worst:.3f} mV, limit {1e3 * limit:.2f} mV ({limit_pct}%)")

        # Draw every rail of every run
        args.out.mkdir(parents=True, exist_ok=True)
        for role, (_, _, rails) in runs.items():
            for rail, (places, drops, names, taps, (node_drop, node, node_place)) in rails.items():
                index = drops.argmax()
                lines = [f"{level} {rail} {role}, power-virus workload",
                         f"worst {1e3 * node_drop:.2f} mV ({100 * node_drop / supply:.2f}%) "
                         f"at ({node_place[0]:.0f}, {node_place[1]:.0f}) um"]
                out = args.out / f"ir_{level}_{rail}_{role}.png"
                filled = draw(places, drops, taps, node_place, lines, supply, top, limit, out, args.width, args.bins)
                png = add_text(out.read_bytes(), {
                    "Title": f"IR drop of {level} {rail} {role} the grid change, power-virus workload",
                    "Software": "verify/ir_map.py",
                    "Comment": "Generated file, written by verify/ir_map.py (make verify-ir-maps) from the "
                               "sign-off IR analysis. Do not edit.",
                    "Description": f"worst {1e3 * node_drop:.3f} mV ({100 * node_drop / supply:.3f}%) at "
                                   f"{node} ({node_place[0]:.2f}, {node_place[1]:.2f}) um as sign-off gives it, "
                                   f"worst cell pin {1e3 * drops[index]:.3f} mV at {names[index]} "
                                   f"({places[index][0]:.2f}, {places[index][1]:.2f}) um, "
                                   f"{len(taps)} taps, scale 0 to {1e3 * top:g} mV",
                })
                out.write_bytes(png)
                print(f"ir_map: {rail} {role}: {len(drops)} pins in {filled} bins, worst {1e3 * node_drop:.2f} mV "
                      f"at {node}, marked; wrote {out} ({len(png)} bytes)")
    except InputError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
