"""SRAM layouts merged into one library."""

import argparse
import os
import sys
import tempfile

import klayout.db as db


def fail(message):
    print(f"sram_library: FAIL: {message}")
    sys.exit(1)


def properties(layout, prop_id):
    return tuple(sorted((str(key), str(value)) for key, value in layout.properties(prop_id))) if prop_id else ()


def content(layout, cell, names=None):
    """Local shapes and instances of a cell, children under their library names."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape), properties(layout, shape.prop_id)))
    instances = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        child = names[child] if names is not None else child
        instances.append((child, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb,
                          properties(layout, instance.prop_id)))
    return sorted(shapes), sorted(instances)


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


def same_flat(layout_a, cell_a, layout_b, cell_b):
    layers_a = flat_layers(layout_a, cell_a)
    layers_b = flat_layers(layout_b, cell_b)
    if layers_a.keys() != layers_b.keys():
        return f"layers {sorted(set(layers_a) ^ set(layers_b))} on one side only"
    for key, (count, region, texts) in layers_a.items():
        other_count, other_region, other_texts = layers_b[key]
        if count != other_count or texts != other_texts or not (region ^ other_region).is_empty():
            return f"layer {key[0]}/{key[1]} holds {count} shapes against {other_count}"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+", help="layout of one SRAM, its top cell the macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = db.Layout()
    sources = []
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as scratch:
        for number, path in enumerate(args.gds):
            if not os.path.exists(path):
                fail(f"missing input {path}")
            layout = db.Layout()
            layout.read(path)
            tops = layout.top_cells()
            if len(tops) != 1:
                fail(f"{path} has {len(tops)} top cells")
            macro = tops[0].name
            if number == 0:
                library.dbu = layout.dbu
            elif layout.dbu != library.dbu:
                fail(f"{path} has a database unit of {layout.dbu} um, the library {library.dbu} um")
            sources.append((path, macro))

            # Match each cell, children first, against the library's cell of that name.
            # An equal cell is shared. A cell that differs keeps its shapes under a name
            # of its own, because the kit's layouts give a few shared names different
            # contents (a boundary box on another layer, a shape held twice, and the
            # parents above them), which one merged cell would overlay.
            names = {}
            shared = renamed = added = 0
            for index in layout.each_cell_bottom_up():
                cell = layout.cell(index)
                mine = library.cell(cell.name)
                if mine is None:
                    names[cell.name] = cell.name
                    added += 1
                elif content(layout, cell, names) == content(library, mine):
                    names[cell.name] = cell.name
                    shared += 1
                else:
                    new_name = f"{cell.name}_{macro}"
                    if library.cell(new_name) is not None:
                        fail(f"{path}: cell {new_name} exists already")
                    names[cell.name] = new_name
                    renamed += 1
                    print(f"sram_library: {macro}: {cell.name} differs from the library's, kept as {new_name}")
            for cell in list(layout.each_cell()):
                if names[cell.name] != cell.name:
                    layout.rename_cell(cell.cell_index(), names[cell.name])

            # Read the macro in, skipping the cells that the library holds already
            part = os.path.join(scratch, f"{number}.gds")
            layout.write(part)
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
            library.read(part, options)
            print(f"sram_library: {macro}: {added} cells added, {shared} shared, {renamed} renamed")

    # Check that each macro flattens to its own layout, shape for shape
    for path, macro in sources:
        original = db.Layout()
        original.read(path)
        difference = same_flat(original, original.cell(macro), library, library.cell(macro))
        if difference:
            fail(f"{macro} differs from {path}: {difference}")
        print(f"sram_library: {macro} flattens to the same shapes as {path}")

    names = [cell.name for cell in library.each_cell()]
    if len(names) != len(set(names)):
        fail("the library holds a cell name twice")
    library.write(args.out)
    print(f"sram_library: wrote {args.out}, {len(names)} cells")


if __name__ == "__main__":
    main()
