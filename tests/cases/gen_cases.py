#!/usr/bin/env python3
# Test case generator for the vrc_core testbench
"""Generates the files in tests/cases with the reference model.

Each case NAME has NAME.config.hex (frame settings and volume description), NAME.class.hex, NAME.refl.hex
and NAME.pixels.hex (expected pixels of every section in output order), one 32-bit word per line.
Voxels are not stored, because the testbench computes them with the same hash as mix() below.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))
import vrc_model  # noqa: E402

MASK32 = 0xFFFFFFFF

# Volume kinds, as the testbench decodes config word 0
KIND_HASH = 0
KIND_RAMP = 1
KIND_LAST_SLICE = 2

CONFIG_WORDS = 48
MAX_SECTIONS = 16


def mix(x, y, z, seed):
    """Return the 32-bit hash of four integers or integer arrays."""
    x, y, z, seed = (np.asarray(v, dtype=np.uint64) for v in (x, y, z, seed))
    h = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77) + z * np.uint64(0xC2B2AE3D)
         + seed * np.uint64(0x27D4EB2F)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    return h


def voxel_hash(x, y, z, seed):
    """Return the 12-bit hashed voxel, the top bits of mix()."""
    return (mix(x, y, z, seed) >> np.uint64(20)).astype(np.int64)


# Transfer tables

def table_words(count, seed, salt):
    return [int(w) for w in mix(np.arange(count), salt, 0, seed)]


def std_tables(seed):
    """Moderate opacity, zero below density index 16."""
    words = table_words(256, seed, 1)
    opacity = [0 if i < 16 else 8 + words[i] % 48 for i in range(256)]
    class_table = [(words[i] & 0xFFFFFF00) | opacity[i] for i in range(256)]
    refl = table_words(512, seed, 2)
    refl_map = [((0x4000 + (w >> 16) % 0xC000) << 16) | (w & 0x3FFF) for w in refl]
    return class_table, refl_map


def virus_tables(seed):
    """Random colours and shading, opacity 1 to 16 for every density."""
    words = table_words(256, seed, 3)
    class_table = [(w & 0xFFFFFF00) | (1 + w % 16) for w in words]
    refl_map = table_words(512, seed, 4)
    return class_table, refl_map


def skip_tables(seed):
    """Zero opacity below index 64, opaque from 192, high in between."""
    words = table_words(256, seed, 5)
    opacity = [0 if i < 64 else 255 if i >= 192 else 16 + words[i] % 96 for i in range(256)]
    class_table = [(words[i] & 0xFFFFFF00) | opacity[i] for i in range(256)]
    _, refl_map = std_tables(seed)
    return class_table, refl_map


def edge_tables(seed):
    """Colour and opacity rising with density, as in the model's seam report."""
    class_table = [(i << 24) | ((255 - i) << 16) | (16 + i // 2) for i in range(256)]
    _, refl_map = std_tables(seed)
    return class_table, refl_map


TABLES = {"std": std_tables, "virus": virus_tables, "skip": skip_tables, "edges": edge_tables}


# Cases

def case(kind, seed, sections, slices, tables, shear_x=0, shear_y=0, weight_z=0, across=1, fill=None):
    fill = fill or [(0xFFF, 0)] * sections
    return dict(kind=kind, seed=seed, sections=sections, slices=slices, tables=tables,
                shear_x=shear_x, shear_y=shear_y, weight_z=weight_z, across=across, fill=fill)


CASES = {
    "virus": case(KIND_HASH, 11, 1, 35, "virus", 0x3A7B, 0x1C35, 0x5D),
    "frame": case(KIND_HASH, 12, 3, 4, "std", 0x2345, 0x0F1E, 0x80, across=3),
    "edges": case(KIND_RAMP, 13, 4, 4, "edges", 0xFF00, 0, 0x60, across=2),
    "flush_one": case(KIND_LAST_SLICE, 14, 1, 4, "std", 0x1111, 0x2222, 0x33),
    "flush_two": case(KIND_LAST_SLICE, 15, 2, 4, "std", 0x1111, 0x2222, 0x33, across=2,
                      fill=[(0xFFF, 0), (0, 0)]),
    "regs": case(KIND_HASH, 16, 1, 1, "std", 0x0400, 0x0800, 0x20),
    "regs_next": case(KIND_HASH, 16, 1, 2, "std", 0x1357, 0x2468, 0x9A),
    "stream": case(KIND_HASH, 17, 2, 3, "std", 0x4321, 0x8765, 0x44, across=2),
    "skip": case(KIND_HASH, 18, 4, 6, "skip", 0x0C00, 0x3000, 0x70, across=2,
                 fill=[(0xFFF, 0), (0x3FF, 0xC00), (0x3FF, 0), (0xFFF, 0)]),
    "short": case(KIND_HASH, 19, 1, 2, "std", 0x5A5A, 0xA5A5, 0xC3),
    "meet_two": case(KIND_HASH, 19, 2, 1, "std", 0x5A5A, 0xA5A5, 0xC3, across=2),
}


def section_volume(spec, width, height, section):
    """Return the voxels [z, y, x] of one section, in section-local coordinates."""
    z, y, x = np.meshgrid(np.arange(spec["slices"]), np.arange(height), np.arange(width), indexing="ij")
    gx = (section % spec["across"]) * width + x
    gy = (section // spec["across"]) * height + y
    if spec["kind"] == KIND_RAMP:
        return 16 * gx
    mask, base = spec["fill"][section]
    volume = (voxel_hash(gx, gy, z, spec["seed"]) & mask) | base
    if spec["kind"] == KIND_LAST_SLICE:
        volume = np.where(z == spec["slices"] - 1, volume, 0)
    return volume


def config_words(spec, width):
    words = [spec["kind"], spec["seed"], width, spec["sections"], spec["slices"],
             spec["shear_x"], spec["shear_y"], spec["weight_z"], spec["across"]]
    words += [0] * (16 - len(words))
    for mask, base in spec["fill"]:
        words += [mask, base]
    return words + [0] * (CONFIG_WORDS - len(words))


def build_case(name, spec, width):
    """Return {file name: word list} of one case."""
    if spec["sections"] > MAX_SECTIONS or len(spec["fill"]) != spec["sections"]:
        raise ValueError(f"case {name}: {spec['sections']} sections with {len(spec['fill'])} fills")
    class_table, refl_map = TABLES[spec["tables"]](spec["seed"])
    cfg = vrc_model.Config(section_width=width, section_count=spec["sections"], slice_count=spec["slices"],
                           shear_x=spec["shear_x"], shear_y=spec["shear_y"], weight_z=spec["weight_z"],
                           class_table=class_table, refl_map=refl_map)
    height = cfg.section_height

    # Render every section
    traces = [vrc_model.trace_section(cfg, section_volume(spec, width, height, s)) for s in range(spec["sections"])]
    pixels = [p for trace in traces for p in trace.raster("pixels")]
    skipped = sum(int(t.skipped.sum()) for t in traces)
    saturated = sum(int(t.saturated.sum()) for t in traces)
    print(f"{name}: {spec['sections']} x {spec['slices']} slices, {len(pixels)} pixels, "
          f"{skipped} skipped and {saturated} saturated samples")

    # Check the properties that each run relies on
    if name == "virus" and (skipped or saturated):
        raise ValueError("virus case skips or saturates a sample")
    if name == "skip":
        if not skipped or not saturated:
            raise ValueError("skip case lacks skipped or saturated samples")
        if any(traces[2].raster("pixels")):
            raise ValueError("skip case section 2 is not transparent")
        if not all(p & 0xFF for p in traces[1].raster("pixels")):
            raise ValueError("skip case section 1 is not opaque")
    if name == "flush_two" and any(traces[1].raster("pixels")):
        raise ValueError("flush_two section 1 is not empty")
    if name in ("flush_one", "flush_two") and not any(traces[0].raster("pixels")):
        raise ValueError(f"{name} section 0 shows nothing")

    files = {
        f"{name}.config.hex": config_words(spec, width),
        f"{name}.class.hex": class_table,
        f"{name}.refl.hex": refl_map,
        f"{name}.pixels.hex": pixels,
    }

    # Render the ramp without sections, reordered as the core sends it
    if name == "edges":
        across = spec["across"]
        down = spec["sections"] // across
        full = np.concatenate([np.concatenate([section_volume(spec, width, height, sy * across + sx)
                                               for sx in range(across)], axis=2) for sy in range(down)], axis=1)
        whole = vrc_model.render_unsectioned(cfg, full, width * across, height * down).pixels
        ordered = [int(whole[(s // across) * height + y, (s % across) * width + x])
                   for s in range(spec["sections"]) for y in range(height) for x in range(width)]
        files["edges.unsectioned.hex"] = ordered
        for line in vrc_model.seam_report(cfg, full, across, down):
            print("  seam " + ", ".join(f"{k} {v}" for k, v in line.items()))
    return files


def hex_text(words):
    return "".join(f"{w & MASK32:08x}\n" for w in words)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model")
    parser.add_argument("--width", type=int, default=32, help="SECTION_WIDTH of the design (16 or 32)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        print(f"error: unknown case {', '.join(unknown)}; known: {', '.join(CASES)}")
        return 1

    stale = 0
    for name in names:
        for file_name, words in build_case(name, CASES[name], args.width).items():
            path = HERE / file_name
            text = hex_text(words)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    print(f"stale: {file_name}")
                    stale += 1
            else:
                path.write_text(text)
    if args.check:
        print("cases up to date" if not stale else f"error: {stale} files differ from the model")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
