#!/usr/bin/env python3
# Volume ray-casting reference model

import argparse
import sys
import time
from dataclasses import dataclass, field

import numpy as np

VOXEL_MAX = 4095
RAYS_PER_SECTION = 2048
RAYS_PER_PIPE = 512
SATURATION = 0xF000


@dataclass
class Config:
    """Frame configuration as held in the core's registers and tables."""

    section_width: int = 32
    section_count: int = 1
    slice_count: int = 1
    shear_x: int = 0
    shear_y: int = 0
    weight_z: int = 0
    class_table: list = field(default_factory=lambda: [0] * 256)
    refl_map: list = field(default_factory=lambda: [0] * 512)

    def __post_init__(self):
        if self.section_width not in (16, 32):
            raise ValueError(f"section_width must be 16 or 32, not {self.section_width}")
        if not 1 <= self.section_count <= 1024:
            raise ValueError(f"section_count {self.section_count} outside 1..1024")
        if not 1 <= self.slice_count <= 512:
            raise ValueError(f"slice_count {self.slice_count} outside 1..512")
        for name, bits in (("shear_x", 16), ("shear_y", 16), ("weight_z", 8)):
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} {value} does not fit {bits} bits")
        for name, size in (("class_table", 256), ("refl_map", 512)):
            table = getattr(self, name)
            if len(table) != size or any(not 0 <= word <= 0xFFFFFFFF for word in table):
                raise ValueError(f"{name} must hold {size} 32-bit words")

    @property
    def section_height(self):
        """Rows per section, 2048 / W."""
        return RAYS_PER_SECTION // self.section_width


@dataclass
class Trace:
    """Result of rendering one grid of rays, every array indexed [y, x]."""

    pixels: np.ndarray
    accumulators: np.ndarray
    samples: np.ndarray
    normals: np.ndarray
    skipped: np.ndarray
    saturated: np.ndarray
    writes: np.ndarray

    def raster(self, name):
        """Return a per-ray array as a flat list in raster order."""
        return [int(value) for value in getattr(self, name).reshape(-1)]


# Per-slice weights

def slice_weights(cfg, z):
    """Return (wx, wy, wz) of section-local slice z."""
    wx = ((z * cfg.shear_x) % 65536) >> 8
    wy = ((z * cfg.shear_y) % 65536) >> 8
    return wx, wy, cfg.weight_z


# Datapath units

def neighbour(plane, dx, dy):
    """Return plane shifted by (dx, dy) with coordinates clamped to the plane."""
    rows, cols = plane.shape
    ys = np.clip(np.arange(rows) + dy, 0, rows - 1)
    xs = np.clip(np.arange(cols) + dx, 0, cols - 1)
    return plane[np.ix_(ys, xs)]


def interpolate_slice(voxels, wx, wy):
    """Return the in-slice bilinear values b of one slice (12 bits)."""
    t0 = voxels * (256 - wx) + neighbour(voxels, 1, 0) * wx
    t1 = neighbour(voxels, 0, 1) * (256 - wx) + neighbour(voxels, 1, 1) * wx
    return (t0 * (256 - wy) + t1 * wy + 32768) >> 16


def interpolate_depth(previous, current, wz):
    """Return the sample s between B(z-1) and b(z) (12 bits)."""
    return (previous * (256 - wz) + current * wz + 128) >> 8


def quantize(difference):
    """Return the 3-bit code of a 13-bit signed central difference."""
    return (difference + 4096) >> 10


def gradient(older, previous, current):
    """Return the 9-bit normal of slice z-1 from B(z-2), B(z-1) and b(z)."""
    gx = neighbour(previous, 1, 0) - neighbour(previous, -1, 0)
    gy = neighbour(previous, 0, 1) - neighbour(previous, 0, -1)
    gz = current - older
    return (quantize(gx) << 6) | (quantize(gy) << 3) | quantize(gz)


def classify(class_table, sample):
    """Return (R, G, B, alpha) of a sample from the classification table."""
    word = class_table[sample >> 4]
    return (word >> 24) & 255, (word >> 16) & 255, (word >> 8) & 255, word & 255


def shade(refl_map, normal, colour):
    """Return (R, G, B) after diffuse and specular shading."""
    word = refl_map[normal]
    diffuse = (word >> 16) & 0xFFFF
    specular = word & 0xFFFF
    return tuple(np.minimum(255, ((c * diffuse) >> 16) + (specular >> 8)) for c in colour)


def composite(accumulators, colour, alpha, first):
    """Update Cr, Cg, Cb, Ca in place and return the (skipped, saturated) masks."""
    if first:
        accumulators[...] = 0
        skipped = np.zeros(alpha.shape, bool)
        saturated = np.zeros(alpha.shape, bool)
    else:
        skipped = alpha == 0
        saturated = ~skipped & (accumulators[3] >= SATURATION)
    write = ~skipped & ~saturated

    opacity = accumulators[3]
    t = ((65535 - opacity) * alpha) >> 8
    updated = np.stack([accumulators[k] + ((t * colour[k]) >> 8) for k in range(3)] + [opacity + t])
    accumulators[:, write] = updated[:, write]
    return skipped, saturated


# Grid renderer

def render_grid(cfg, volume):
    """Render every ray of a volume array [z, y, x], clamping only at its own edges."""
    volume = np.asarray(volume, dtype=np.int64)
    if volume.ndim != 3 or volume.shape[0] != cfg.slice_count:
        raise ValueError(f"volume shape {volume.shape} does not match {cfg.slice_count} slices")
    if volume.min() < 0 or volume.max() > VOXEL_MAX:
        raise ValueError("voxel outside 0..4095")
    slices, rows, cols = volume.shape
    class_table = np.array(cfg.class_table, dtype=np.int64)
    refl_map = np.array(cfg.refl_map, dtype=np.int64)

    # Compute the in-slice values with each slice's weights
    inslice = np.empty_like(volume)
    for z in range(slices):
        wx, wy, _ = slice_weights(cfg, z)
        inslice[z] = interpolate_slice(volume[z], wx, wy)

    accumulators = np.zeros((4, rows, cols), np.int64)
    samples = np.empty_like(volume)
    normals = np.empty_like(volume)
    skipped = np.zeros((rows, cols), np.int64)
    saturated = np.zeros((rows, cols), np.int64)
    writes = np.zeros((rows, cols), np.int64)

    for z in range(slices):
        # Fetch B(z-1) and B(z-2), slice indices below 0 clamped to 0
        previous = inslice[max(z - 1, 0)]
        older = inslice[max(z - 2, 0)]
        current = inslice[z]
        _, _, wz = slice_weights(cfg, z)

        sample = interpolate_depth(previous, current, wz)
        normal = gradient(older, previous, current)
        red, green, blue, alpha = classify(class_table, sample)
        colour = shade(refl_map, normal, (red, green, blue))
        skip, sat = composite(accumulators, colour, alpha, z == 0)

        samples[z] = sample
        normals[z] = normal
        skipped += skip
        saturated += sat
        writes += ~skip & ~sat

    high = accumulators >> 8
    pixels = (high[0] << 24) | (high[1] << 16) | (high[2] << 8) | high[3]
    return Trace(pixels, accumulators, samples, normals, skipped, saturated, writes)


# Voxel access

def voxel_array(cfg, voxel, width, height):
    """Return the voxels of a callable voxel(x, y, z) or an array [z, y, x] as an array."""
    if callable(voxel):
        values = [[[voxel(x, y, z) for x in range(width)] for y in range(height)]
                  for z in range(cfg.slice_count)]
        return np.array(values, dtype=np.int64)
    array = np.asarray(voxel, dtype=np.int64)
    if array.shape != (cfg.slice_count, height, width):
        raise ValueError(f"voxel array shape {array.shape}, expected {(cfg.slice_count, height, width)}")
    return array


# Sections and frames

def trace_section(cfg, voxel):
    """Render one section and return its Trace (pixels, accumulators, per-ray statistics)."""
    return render_grid(cfg, voxel_array(cfg, voxel, cfg.section_width, cfg.section_height))


def render_section(cfg, voxel):
    """Return the 2048 pixels of one section in raster order."""
    return trace_section(cfg, voxel).raster("pixels")


def render_frame(cfg, voxel_of_section):
    """Return the pixel lists of every section of a frame, in output order."""
    return [render_section(cfg, voxel_of_section(s)) for s in range(cfg.section_count)]


def ray_address(cfg, x, y):
    """Return (pipeline, ray address) of ray (x, y)."""
    return y % 4, (y // 4) * cfg.section_width + x


def drain_word(trace, x, y):
    """Return the 64-bit {Cr, Cg, Cb, Ca} accumulator word of ray (x, y)."""
    word = 0
    for channel in trace.accumulators[:, y, x]:
        word = (word << 16) | int(channel)
    return word


# Voxel stream

def beam_lanes(cfg, voxel, x, g, z):
    """Return the 48-bit vox_data word of beam (x, g, z) with the memory skew applied."""
    read = voxel if callable(voxel) else (lambda vx, vy, vz: int(voxel[vz][vy][vx]))
    word = 0
    for lane in range(4):
        pipe = (lane - x - z) % 4
        value = read(x, 4 * g + pipe, z)
        if not 0 <= value <= VOXEL_MAX:
            raise ValueError(f"voxel {value} outside 0..4095")
        word |= value << (12 * lane)
    return word


def section_beams(cfg, voxel):
    """Return every vox_data word of one section in stream order."""
    groups = cfg.section_height // 4
    return [beam_lanes(cfg, voxel, x, g, z)
            for z in range(cfg.slice_count) for g in range(groups) for x in range(cfg.section_width)]


# Frame time

def frame_cycles(section_width, section_count, slice_count, pipe_depth, section_overhead):
    """Return the cycles from the first voxel accepted to the last pixel sent."""
    per_section = slice_count * RAYS_PER_PIPE + 2 * section_width + pipe_depth + RAYS_PER_SECTION + section_overhead
    return section_count * per_section - 2


# Section edge comparison

def render_sectioned(cfg, volume, sections_across, sections_down):
    """Render volume(x, y, z) in base-plane coordinates as independent sections and return the Trace of the whole image."""
    width = cfg.section_width
    height = cfg.section_height
    full = voxel_array(cfg, volume, width * sections_across, height * sections_down)
    traces = [[render_grid(cfg, full[:, sy * height:(sy + 1) * height, sx * width:(sx + 1) * width])
               for sx in range(sections_across)] for sy in range(sections_down)]

    # Join the sections along x, then the section rows along y
    joined = []
    for name in Trace.__dataclass_fields__:
        section_rows = [np.concatenate([getattr(trace, name) for trace in row], axis=-1) for row in traces]
        joined.append(np.concatenate(section_rows, axis=-2))
    return Trace(*joined)


def render_unsectioned(cfg, volume, width, height):
    """Render volume(x, y, z) over a width x height base plane as one image without section edges."""
    return render_grid(cfg, voxel_array(cfg, volume, width, height))


def seam_report(cfg, volume, sections_across=2, sections_down=2):
    """Compare sectioned and unsectioned renders on every seam line, leaving out where seam lines cross."""
    width = cfg.section_width * sections_across
    height = cfg.section_height * sections_down
    full = voxel_array(cfg, volume, width, height)
    sectioned = render_sectioned(cfg, full, sections_across, sections_down)
    whole = render_unsectioned(cfg, full, width, height)

    # List the two columns and two rows that meet at each section edge
    seam_columns = [c for sx in range(1, sections_across) for c in (sx * cfg.section_width - 1, sx * cfg.section_width)]
    seam_rows = [r for sy in range(1, sections_down) for r in (sy * cfg.section_height - 1, sy * cfg.section_height)]
    other_columns = [c for c in range(width) if c not in seam_columns]
    other_rows = [r for r in range(height) if r not in seam_rows]
    lines = [("column", c, np.ix_(other_rows, [c])) for c in seam_columns]
    lines += [("row", r, np.ix_([r], other_columns)) for r in seam_rows]

    report = []
    for kind, index, where in lines:
        pixel_a = sectioned.pixels[where]
        pixel_b = whole.pixels[where]
        channel_diff = max(int(np.abs(((pixel_a >> s) & 255) - ((pixel_b >> s) & 255)).max()) for s in (0, 8, 16, 24))
        samples_a = sectioned.samples[(slice(None),) + where]
        samples_b = whole.samples[(slice(None),) + where]
        normals_a = sectioned.normals[(slice(None),) + where]
        normals_b = whole.normals[(slice(None),) + where]
        report.append({
            "line": f"{kind} {index}",
            "pixels_differing": int((pixel_a != pixel_b).sum()),
            "max_channel_difference": channel_diff,
            "max_sample_difference": int(np.abs(samples_a - samples_b).max()),
            "normals_differing": int((normals_a != normals_b).sum()),
        })
    return report


# Self-test

def ramp_volume(x, y, z):
    """Return the ramp voxel, 16 times the base-plane column."""
    return 16 * x


def solid_config(slice_count, alpha, section_count=1, shear_x=0, shear_y=0, weight_z=0, section_width=32):
    """Return a configuration with one colour {200, 100, 50, alpha} and a half-diffuse map."""
    return Config(section_width=section_width, section_count=section_count, slice_count=slice_count,
                  shear_x=shear_x, shear_y=shear_y, weight_z=weight_z,
                  class_table=[(200 << 24) | (100 << 16) | (50 << 8) | alpha] * 256,
                  refl_map=[(0x8000 << 16) | 0x1000] * 512)


def selftest():
    """Run hand-checked cases and return the number of failures."""
    results = []

    def check(name, actual, expected):
        ok = actual == expected
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {name}" + ("" if ok else f": got {actual}, expected {expected}"))

    constant = lambda x, y, z: 0x800

    # Check the units on edge values
    plane = np.array([[0, 16, 32]], dtype=np.int64)
    check("bilinear at wx 128 rounds half up", interpolate_slice(plane, 128, 0).tolist(), [[8, 24, 32]])
    check("bilinear at wx 248 reaches next voxel", interpolate_slice(plane, 248, 0).tolist(), [[16, 32, 32]])
    check("quantize ends and centre", [int(quantize(g)) for g in (-4095, -1, 0, 1023, 4095)], [0, 3, 4, 4, 7])
    check("weights of slice 3", slice_weights(solid_config(4, 1, shear_x=0x5678, shear_y=0xFFFF, weight_z=9), 3),
          (0x03, 0xFF, 9))

    # Render a constant volume, two slices, alpha 64
    cfg = solid_config(2, 64, shear_x=0x1234, shear_y=0xABCD, weight_z=77)
    trace = trace_section(cfg, constant)
    check("constant volume pixels", set(trace.raster("pixels")), {0x321C116F})
    check("constant volume normal", set(trace.normals.reshape(-1).tolist()), {0x124})
    check("constant volume drain word", drain_word(trace, 5, 9), (12991 << 48) | (7391 << 32) | (4591 << 16) | 28671)

    # Render alpha 0 everywhere
    trace = trace_section(solid_config(5, 0), constant)
    check("alpha 0 gives zero pixels", set(trace.raster("pixels")), {0})
    check("alpha 0 skips every later sample", set(trace.raster("skipped")), {4})
    check("alpha 0 still writes the first slice", set(trace.raster("writes")), {1})

    # Saturate at the first slice with alpha 255
    trace = trace_section(solid_config(6, 255), lambda x, y, z: 0x800 if z == 0 else (x * 97 + y * 31 + z * 7) % 4096)
    check("alpha 255 saturates after slice 0", set(trace.raster("pixels")), {0x734128FE})
    check("alpha 255 avoids later writes", set(trace.raster("saturated")), {5})

    # Cross the threshold one below it with alpha 128
    trace = trace_section(solid_config(8, 128), constant)
    check("alpha 128 stops after 61439 and 63487", set(trace.raster("pixels")), {0x703F27F7})
    check("alpha 128 writes five slices", set(trace.raster("writes")), {5})
    check("alpha 128 final opacity", int(trace.accumulators[3, 0, 0]), 63487)

    # Reach exactly 0xF000 with alpha 61 then 235, so the third write is refused
    cfg = solid_config(3, 0, weight_z=255)
    cfg.class_table = [(200 << 24) | {0x10: 61, 0x7F: 235, 0xBF: 255}.get(i, 0) for i in range(256)]
    trace = trace_section(cfg, lambda x, y, z: (0x100, 0x800, 0xC00)[z])
    check("opacity 0xF000 after two writes", set(trace.accumulators[3].reshape(-1).tolist()), {0xF000})
    check("opacity 0xF000 refuses the third", (set(trace.raster("writes")), set(trace.raster("saturated"))), ({2}, {1}))

    # Start a section after a saturated one
    cfg = solid_config(2, 255, section_count=3)
    cfg.class_table = [(200 << 24) | (100 << 16) | (50 << 8) | (255 if i == 0x80 else 64 if i == 0x40 else 0)
                       for i in range(256)]
    sections = [lambda x, y, z: 0x800, lambda x, y, z: 0x400, lambda x, y, z: 0x200]
    frame = render_frame(cfg, lambda s: sections[s])
    check("section 0 saturated", set(frame[0]), {0x734128FE})
    check("section 1 starts from zero", set(frame[1]), {0x321C116F})
    check("section 2 alpha 0 starts from zero", set(frame[2]), {0})

    # Check the lane rotation
    rows = lambda x, y, z: y + 1
    check("beam (1, 0, 2) lanes", beam_lanes(cfg, rows, 1, 0, 2), 0x001004003002)
    check("beam (0, 3, 0) lanes", beam_lanes(cfg, rows, 0, 3, 0), 0x010_00F_00E_00D)
    check("beams per section", len(section_beams(solid_config(2, 1), constant)), 1024)

    # Check the frame time
    check("frame cycles, one section", frame_cycles(32, 1, 36, 40, 8), 20590)
    check("frame cycles, 256 cubed", frame_cycles(32, 32, 256, 40, 8), 4263422)

    # Compare the ramp seam with the unsectioned image
    cfg = solid_config(3, 16, shear_x=0xFF00)
    cfg.class_table = [(i << 24) | ((255 - i) << 16) | (16 + i // 2) for i in range(256)]
    report = seam_report(cfg, ramp_volume)
    check("ramp seam appears at column 31", report[0]["max_sample_difference"], 16)
    check("ramp seam absent at column 32", report[1]["max_sample_difference"], 0)
    check("ramp has no row seam", [line["pixels_differing"] for line in report[2:]], [0, 0])

    # Time a 36-slice section of random voxels
    random = np.random.default_rng(1).integers(0, 4096, (36, 64, 32))
    start = time.perf_counter()
    trace_section(solid_config(36, 3), random)
    elapsed = time.perf_counter() - start
    check(f"36-slice section in {elapsed:.2f} s under 10 s", elapsed < 10.0, True)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return failed


def print_seam_report(section_width):
    """Print the seam report of the two-by-two ramp volume."""
    cfg = solid_config(4, 16, shear_x=0xFF00, section_width=section_width)
    cfg.class_table = [(i << 24) | ((255 - i) << 16) | (16 + i // 2) for i in range(256)]
    print(f"ramp volume 16 x column, W {section_width}, 2 x 2 sections, shear_x 0xFF00, 4 slices")
    for line in seam_report(cfg, ramp_volume):
        print("  ".join(f"{key} {value}" for key, value in line.items()))


def main():
    parser = argparse.ArgumentParser(description="Volume ray-casting reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-checked cases")
    parser.add_argument("--seam", type=int, choices=(16, 32), help="print the section seam report for width W")
    args = parser.parse_args()
    if args.seam:
        print_seam_report(args.seam)
    if args.selftest:
        return 1 if selftest() else 0
    if not args.seam:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
