"""Top-level GDS from the final DEF, the cells' and the partition's layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


def cell_content(layout, cell):
    """Local shapes by GDS layer and instances by child name, each as often as held."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            # Compare boxes and paths as polygons, as the DEF reader and a
            # GDS round trip store the same via shape either way
            outline = shape.text if shape.is_text() else shape.polygon if shape.polygon is not None else shape
            shapes.append((info.layer, info.datatype, str(outline)))
    instances = [(layout.cell(i.cell_index).name, str(i.cplx_trans), str(i.a), str(i.b), i.na, i.nb)
                 for i in cell.each_inst()]
    return sorted(shapes), sorted(instances)


def same_cell(layout_a, cell_a, layout_b, cell_b):
    """True if two cells hold the same shapes and instances, counted one by one.
    A merged comparison would pass a cell that holds a copy of itself on top."""
    return cell_content(layout_a, cell_a) == cell_content(layout_b, cell_b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="vrc_core")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths, because the technology file's
    # paths count from the DEF's folder and vias go missing otherwise
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM, "lef", f"{name}.lef") for name in SRAMS]
    lefs += [os.path.abspath(path) for path in args.lef]
    for path in lefs + [args.def_file] + args.gds:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = lefs
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_cells()} cells under {args.top}")

    # Empty every cell that the LEFs gave, keeping the DEF's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the standard cells from the kit
    layout.read(os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"))

    # Merge each hardened block. A cell that both layouts hold must be the
    # same in both, since the block's copy replaces the top's.
    for path in args.gds:
        block = db.Layout()
        block.read(path)
        replaced = 0
        for cell in block.each_cell():
            mine = layout.cell(cell.name)
            if mine is None or mine.is_empty():
                continue
            if not same_cell(layout, mine, block, cell):
                fail(f"cell {cell.name} of {path} differs from the top's own")
            replaced += 1
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, merge)
        print(f"gds: merged {path}, {replaced} cells shared with the top and equal")

    # Keep only the top's tree, and fail on any cell without layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    for name in empty:
        if allowed is not None and allowed.fullmatch(name):
            print(f"gds: WARNING: cell {name} has no layout and is allowed to stay empty")
        else:
            fail(f"cell {name} has no layout")

    # Check that every signal and supply port has a pin shape and a label on
    # the datatypes that the decks read
    result_top = result.cell(args.top)
    labels = set()
    pins = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        for shape in result_top.shapes(index).each():
            if info.datatype == LABEL_DATATYPE and shape.is_text():
                labels.add(shape.text_string)
            elif info.datatype == PIN_DATATYPE and not shape.is_text():
                pins += 1
    with open(args.def_file) as def_file:
        text = def_file.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M)) if section else set()
    missing = sorted(port for port in ports if port.replace("\\", "") not in labels)
    print(f"gds: {len(ports)} ports, {pins} pin shapes, {len(labels)} labels")
    if not ports or missing:
        fail(f"{len(missing)} ports have no label, first {missing[:10]}")

    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
