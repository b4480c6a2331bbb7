"""Cell definitions of a GDS."""

import argparse
import collections
import os
import struct
import sys

import klayout.db as db

BGNSTR = 0x05
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def fail(message):
    print(f"gds_cells: FAIL: {message}")
    sys.exit(1)


def read_records(path):
    """Structure names and referenced names, straight from the stream's records."""
    with open(path, "rb") as stream:
        data = stream.read()
    names = []
    references = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: broken record at byte {position}")
        body = data[position + 4:position + length]
        if kind == STRNAME:
            names.append(body.rstrip(b"\0").decode("ascii", "replace"))
        elif kind == SNAME:
            references.add(body.rstrip(b"\0").decode("ascii", "replace"))
        elif kind == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        fail(f"{path}: no end of library record, the file is cut short")
    return names, references


def flat_layers(layout, cell):
    """Flattened shape count, merged region and texts of a cell on each layer."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in cell.begin_shapes_rec(index).each())
        if count:
            region = db.Region(cell.begin_shapes_rec(index))
            texts = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(index)).each())
            result[(info.layer, info.datatype)] = (count, region, texts)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the one top cell")
    parser.add_argument("--reference", action="append", default=[],
                        help="layout of a macro, whose top cell must flatten to the same shapes in the GDS")
    args = parser.parse_args()

    # Read the cell names from the records, since a layout reader merges or
    # refuses a name given twice
    if not os.path.isfile(args.gds):
        fail(f"missing file {args.gds}")
    print(f"gds_cells: reading {args.gds}")
    try:
        names, references = read_records(args.gds)
    except (OSError, struct.error) as error:
        fail(f"{args.gds} is unreadable: {error}")
    counts = collections.Counter(names)
    twice = sorted(name for name, count in counts.items() if count > 1)
    print(f"gds_cells: {len(names)} cell definitions, {len(counts)} names, {len(twice)} defined more than once")
    for name in twice[:20]:
        print(f"gds_cells: {name} defined {counts[name]} times")

    # Check the tree: one top cell of the given name, every reference defined
    tops = sorted(set(names) - references)
    undefined = sorted(references - set(names))
    print(f"gds_cells: top cells {', '.join(tops) or 'none'}")
    problems = []
    if twice:
        problems.append(f"{len(twice)} cell names defined more than once")
    if args.top not in counts:
        problems.append(f"no top cell {args.top}")
    elif tops != [args.top]:
        problems.append(f"top cells {tops}, expected {args.top} alone")
    if undefined:
        problems.append(f"{len(undefined)} referenced cells not defined, first {undefined[:5]}")

    if problems:
        fail("; ".join(problems))

    # Read the whole file once, to be sure that it parses
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} is unreadable: {error}")

    # Compare each macro with its own layout, flattened layer by layer
    for path in args.reference:
        if not os.path.isfile(path):
            fail(f"missing reference {path}")
        original = db.Layout()
        original.read(path)
        macros = original.top_cells()
        if len(macros) != 1:
            fail(f"{path} has {len(macros)} top cells")
        macro = macros[0].name
        mine = layout.cell(macro)
        if mine is None:
            problems.append(f"macro {macro} missing")
            continue
        expected = flat_layers(original, macros[0])
        found = flat_layers(layout, mine)
        differ = []
        for key in sorted(set(expected) | set(found)):
            count, region, texts = expected.get(key, (0, db.Region(), []))
            other_count, other_region, other_texts = found.get(key, (0, db.Region(), []))
            if count != other_count or texts != other_texts or not (region ^ other_region).is_empty():
                differ.append(f"{key[0]}/{key[1]} {other_count} shapes, {count} in the macro's layout")
        if differ:
            problems.append(f"macro {macro} differs from {os.path.basename(path)} on {len(differ)} layers")
            for line in differ[:10]:
                print(f"gds_cells: {macro}: layer {line}")
        else:
            print(f"gds_cells: {macro} flattens to the same shapes as {os.path.basename(path)} on {len(expected)} layers")

    if problems:
        fail("; ".join(problems))
    print(f"gds_cells: PASS, {args.gds} defines each of its {len(counts)} cells once under top cell {args.top}")


if __name__ == "__main__":
    main()
