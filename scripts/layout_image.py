"""Layout picture of a placed level."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colours by unit; anything else is drawn grey
UNIT_COLOURS = {
    "u_interp": 0x1F77B4,
    "u_gradient": 0x17BECF,
    "u_slice_memory": 0x2CA02C,
    "u_classify": 0xFF7F0E,
    "u_shade": 0xD62728,
    "u_composite": 0x9467BD,
    "u_bist": 0x8C564B,
    "u_vox_dist": 0x1F77B4,
    "u_seq": 0x2CA02C,
    "u_ring": 0xD62728,
    "u_pix_collect": 0x9467BD,
    "u_cfg_port": 0xFF7F0E,
}


def add_layer(view, layout, number, colour, dither, frame=None, width=1, name=""):
    index = layout.layer(number, 0, name)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = dither
    props.width = width
    props.name = name
    view.insert_layer(view.end_layers(), props)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="summary written by layout_dump.tcl")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the summary
    records = []
    with open(args.dump) as handle:
        for line in handle:
            records.append(line.split())
    if not any(record[0] == "die" for record in records):
        print(f"FAIL: {args.dump} has no die outline")
        return 1

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("TOP")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "24")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    layout_index = view.show_layout(layout, False)
    layout = view.cellview(layout_index).layout()
    top = layout.top_cell()

    # Layers, bottom to top
    die_layer = add_layer(view, layout, 1, 0xF4F4F4, 0, 0x000000, 2, "die")
    cell_layers = {}
    for number, (unit, colour) in enumerate(UNIT_COLOURS.items(), start=10):
        cell_layers[unit] = add_layer(view, layout, number, colour, 0, None, 0, unit)
    other_layer = add_layer(view, layout, 30, 0x909090, 0, None, 0, "other")
    macro_layer = add_layer(view, layout, 40, 0xD0D0D0, 0, 0x000000, 2, "macro")
    pin_layer = add_layer(view, layout, 50, 0x000000, 0, 0x000000, 1, "pin")
    text_layer = add_layer(view, layout, 60, 0x000000, 0, 0x000000, 1, "text")

    def box(values):
        x0, y0, x1, y1 = (float(value) for value in values)
        return db.DBox(x0, y0, x1, y1)

    counts = {}
    sums = {}
    for record in records:
        kind = record[0]
        if kind == "die":
            top.shapes(die_layer).insert(box(record[1:5]))
        elif kind == "cell":
            unit = record[1]
            top.shapes(cell_layers.get(unit, other_layer)).insert(box(record[2:6]))
            counts[unit] = counts.get(unit, 0) + 1
            centre = box(record[2:6]).center()
            total = sums.get(unit, (0.0, 0.0))
            sums[unit] = (total[0] + centre.x, total[1] + centre.y)
        elif kind == "macro":
            outline = box(record[3:7])
            top.shapes(macro_layer).insert(outline)
            parts = record[1].split("/")
            label = parts[-2] if parts[-1].endswith("u_macro") and len(parts) > 1 else parts[-1]
            top.shapes(text_layer).insert(db.DText(label, db.DTrans(outline.center())))
        elif kind == "pin":
            outline = box(record[2:6]).enlarged(2.0, 2.0)
            top.shapes(pin_layer).insert(outline)

    # Name each unit at the centre of its cells
    for unit, count in counts.items():
        if unit in UNIT_COLOURS and count >= 50:
            x, y = sums[unit][0] / count, sums[unit][1] / count
            top.shapes(text_layer).insert(db.DText(unit[2:], db.DTrans(db.DPoint(x, y))))

    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    height = max(1, round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, extent, False)
    print(f"image: {sum(counts.values())} cells in {len(counts)} units")
    print(f"image: wrote {args.out} ({args.width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
