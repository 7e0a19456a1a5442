import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import dbf_model as dbf

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(REPOSITORY, "tests", "cases")


# content

def smooth_field(rng, height, width, waves, longest, shortest, scale=1.0):
    y, x = np.mgrid[0:height, 0:width] * scale
    field = np.zeros((height, width))
    for _ in range(waves):
        period = rng.uniform(shortest, longest)
        angle = rng.uniform(0, np.pi)
        phase = rng.uniform(0, 2 * np.pi)
        field += np.cos(2 * np.pi * (x * np.cos(angle) + y * np.sin(angle)) / period + phase)
    return field / np.sqrt(waves)


def blur(image, passes):
    for _ in range(passes):
        padded = np.pad(image, 1, mode="edge")
        image = (padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2]
                 + padded[1:-1, 2:] + 4 * padded[1:-1, 1:-1]) / 8
    return image


def random_shapes(rng, height, width, count):
    shapes = []
    for _ in range(count):
        shapes.append({
            "kind": rng.choice(["ellipse", "box"]),
            "x": rng.uniform(0, width), "y": rng.uniform(0, height),
            "rx": rng.uniform(6, 60), "ry": rng.uniform(4, 40),
            "luma": rng.uniform(-260, 260),
            "cb": rng.uniform(-90, 90), "cr": rng.uniform(-90, 90),
        })
    return shapes


def shape_masks(shapes, height, width, scale):
    y, x = np.mgrid[0:height, 0:width] * scale + (scale - 1) / 2
    masks = []
    for shape in shapes:
        dx = (x - shape["x"]) / shape["rx"]
        dy = (y - shape["y"]) / shape["ry"]
        if shape["kind"] == "ellipse":
            distance = (np.sqrt(dx * dx + dy * dy) - 1) * min(shape["rx"], shape["ry"])
        else:
            distance = np.maximum((np.abs(dx) - 1) * shape["rx"], (np.abs(dy) - 1) * shape["ry"])
        masks.append(np.clip(0.5 - distance / scale, 0, 1))
    return masks


def natural_content(rng, height, width, shapes=12, texture=6.0, noise=1.0):
    objects = random_shapes(rng, height, width, shapes)

    luma = 480 + 170 * smooth_field(rng, height, width, 5, 900, 150)
    for shape, mask in zip(objects, shape_masks(objects, height, width, 1)):
        luma += shape["luma"] * mask
    grain = blur(rng.normal(0, 1, (height, width)), 1)
    where = np.clip(smooth_field(rng, height, width, 4, 300, 80) * 1.5 + 0.2, 0, 1)
    luma += texture * 3 * grain * where
    luma += rng.normal(0, noise, (height, width))

    planes = [luma]
    for name in ("cb", "cr"):
        chroma = 512 + 60 * smooth_field(rng, height // 2, width // 2, 4, 1200, 250, 2.0)
        for shape, mask in zip(objects, shape_masks(objects, height // 2, width // 2, 2)):
            chroma += shape[name] * mask
        chroma += rng.normal(0, noise / 2, chroma.shape)
        planes.append(blur(chroma, 1))
    return planes


def add_block_offsets(planes, cu_map, cu_intra, rng, spread):
    """Give every coding unit a small DC error, as a coarse quantizer would."""
    offsets = rng.normal(0, spread, cu_intra.shape) * np.where(cu_intra, 1.5, 1.0)
    luma_offsets = np.repeat(np.repeat(offsets[cu_map], 8, axis=0), 8, axis=1)
    planes[0] = planes[0] + luma_offsets
    for component in (1, 2):
        planes[component] = planes[component] + 0.5 * np.repeat(
            np.repeat(offsets[cu_map], 4, axis=0), 4, axis=1)
    return planes


def to_samples(plane):
    return np.clip(np.rint(plane), 0, dbf.MAX_SAMPLE).astype(np.int64)


# coding structure

def partition(rng, luma, split_activity, split_chance):
    height, width = luma.shape
    cu_map = np.full((height // 8, width // 8), -1, dtype=np.int64)
    units = []

    def place(x, y, size):
        outside = y + size > height
        region = luma[y:y + size, x:x + size]
        busy = region.size and region.std() > split_activity * 64 / size
        if size > 8 and (outside or busy or rng.random() < split_chance):
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    if y + dy < height:
                        place(x + dx, y + dy, half)
            return
        cu_map[y // 8:(y + size) // 8, x // 8:(x + size) // 8] = len(units)
        units.append((size, x, y))

    for y in range(0, height, 64):
        for x in range(0, width, 64):
            place(x, y, 64)
    return cu_map, np.array(units)


def edge_strengths(rng, cu_map, cu_intra, units, inter_edge, inter_tu):
    sizes = units[:, 0]
    tu_split = (sizes >= 16) & (rng.random(len(sizes)) < 0.3)
    blocks = np.repeat(np.repeat(cu_map, 2, axis=0), 2, axis=1)
    y, x = np.mgrid[0:blocks.shape[0], 0:blocks.shape[1]]

    # a split unit has transform edges on its centre lines
    half = (sizes // 8)[blocks]
    tu_v = tu_split[blocks] & (x - units[blocks, 1] // 4 == half)
    tu_h = tu_split[blocks] & (y - units[blocks, 2] // 4 == half)

    strengths = []
    for axis, tu in ((1, tu_v), (0, tu_h)):
        neighbour = np.roll(blocks, 1, axis=axis)
        boundary = neighbour != blocks
        intra = cu_intra[blocks] | cu_intra[neighbour]
        coded = rng.random(blocks.shape) < np.where(boundary, inter_edge, inter_tu)
        bs = np.where(boundary | tu, np.where(intra, 2, coded.astype(np.int64)), 0)
        strengths.append(bs)
    return strengths


def slice_maps(height, width, slices):
    ctu_columns = width // 64
    ctu_rows = -(-height // 64)
    beta = np.zeros(ctu_rows * ctu_columns, dtype=np.int64)
    tc = np.zeros(ctu_rows * ctu_columns, dtype=np.int64)
    for first, beta_offset, tc_offset in slices:
        beta[first:] = beta_offset
        tc[first:] = tc_offset
    shape = (ctu_rows, ctu_columns)
    return [np.repeat(np.repeat(a.reshape(shape), 16, 0), 16, 1)[:height // 4] for a in (beta, tc)]


def natural_parts(seed, width, height, slices, qp_base=30, qp_spread=4, intra=0.15,
                  inter_edge=0.35, inter_tu=0.2, artefact=2.0, texture=6.0, noise=1.0):
    rng = np.random.default_rng(seed)
    planes = natural_content(rng, height, width, texture=texture, noise=noise)

    cu_map, units = partition(rng, planes[0], 24.0, 0.1)
    cu_intra = rng.random(len(units)) < intra
    cu_qp = np.clip(qp_base + rng.integers(-qp_spread, qp_spread + 1, len(units)), -12, 51)
    planes = add_block_offsets(planes, cu_map, cu_intra, rng, artefact)
    bs_v, bs_h = edge_strengths(rng, cu_map, cu_intra, units, inter_edge, inter_tu)
    beta, tc = slice_maps(height, width, slices)
    planes = [to_samples(plane) for plane in planes]
    return planes, [bs_v, bs_h, cu_qp[cu_map], beta, tc]


def natural_picture(seed, width, height, slices, config, **options):
    planes, side = natural_parts(seed, width, height, slices, **options)
    return dbf.make_picture(*planes, *side, **config)


# tiles with groups of widths 8 to 11

def residual_of(value):
    return value // 2 if value % 2 == 0 else -(value + 1) // 2


def place_group(samples, columns, group, values):
    for position, value in enumerate(values):
        s = 4 * group + position
        sample = dbf.scalar_prediction(samples, s, columns) + residual_of(int(value))
        if not 0 <= sample <= dbf.MAX_SAMPLE:
            return False
        samples[s] = sample
    return True


def group_bits(samples, shape):
    """(group, width, value, bit, level) of every field bit in groups of widths 8 to 11."""
    groups = dbf.mapped_residuals(np.array([samples]), shape).reshape(16, 4)
    widths = dbf.bit_widths(groups.max(axis=1))
    seen = set()
    for group in range(16):
        width = int(widths[group])
        if width >= 8:
            for value in range(4):
                for bit in range(width):
                    seen.add((group, width, value, bit, int(groups[group, value]) >> bit & 1))
    return seen


# Sample 0 is predicted as 512, so its mapped residual never reaches 1,024.
UNREACHABLE_BITS = {(0, 11, 0, 10, 1)}


def wide_group_tiles(rng, shape, attempts):
    """Flat tiles with groups placed by their mapped residuals, until every field bit of every
    group position at widths 8 to 11 has been 0 and 1 in a tile that still fits two sectors."""
    columns = shape[1]
    missing = {(g, w, k, b, v) for g in range(16) for w in range(8, 12)
               for k in range(4) for b in range(w) for v in (0, 1)}
    tiles = []
    for _ in range(attempts):
        samples = [int(rng.integers(64, 960))] * 64
        for group in range(16):
            wanted = sorted(item for item in missing if item[0] == group)
            if not wanted:
                continue
            _, width, value, bit, level = wanted[rng.integers(len(wanted))]
            values = rng.integers(0, 1 << width, 4)
            values[value] = values[value] & ~(1 << bit) | (level << bit)
            if values.max() < 1 << (width - 1):
                others = [k for k in range(4) if not (k == value and bit == width - 1)]
                values[others[rng.integers(len(others))]] |= 1 << (width - 1)
            trial = list(samples)
            if place_group(trial, columns, group, values) and dbf.code_length(trial, shape) <= 512:
                samples = trial
        found = group_bits(samples, shape) & missing
        if found:
            missing -= found
            tiles.append(samples)
        if not missing:
            break
    return tiles, missing


def wide_picture():
    """A broad landscape with little texture, so that the case files stay small."""
    width, height = 7680, 96
    rng = np.random.default_rng(6)
    y, x = np.mgrid[0:height, 0:width]

    horizon = (56 + 14 * smooth_field(rng, 1, width, 4, 4000, 900)[0]
               + 5 * smooth_field(rng, 1, width, 3, 600, 200)[0])
    sky = 720 - 2.2 * y + 25 * smooth_field(rng, 1, width, 3, 8000, 3000)[0]
    ground = 330 + 0.8 * (y - horizon) + 40 * smooth_field(rng, height, width, 3, 3000, 800)
    luma = np.where(y < horizon, sky, ground)
    luma = np.where(np.abs(y - horizon) < 0.5, (sky + ground) / 2, luma)

    objects = random_shapes(rng, height, width, 40)
    for shape in objects:
        shape["y"] = rng.uniform(40, 90)
        shape["luma"] = rng.uniform(-200, 120)
    for shape, mask in zip(objects, shape_masks(objects, height, width, 1)):
        luma = luma + shape["luma"] * mask
    textured = (y > horizon + 8) & (smooth_field(rng, 1, width, 3, 2500, 700)[0] > 0.6)
    luma = luma + textured * blur(rng.normal(0, 6, (height, width)), 1)

    planes = [luma]
    for name, level in (("cb", 560), ("cr", 470)):
        chroma = level + 30 * smooth_field(rng, height // 2, width // 2, 3, 9000, 2500, 2.0)
        for shape, mask in zip(objects, shape_masks(objects, height // 2, width // 2, 2)):
            chroma = chroma + shape[name] * mask / 3
        planes.append(chroma)

    cu_map, units = partition(rng, planes[0], 30.0, 0.05)
    cu_intra = rng.random(len(units)) < 0.02
    cu_qp = np.clip(32 + rng.integers(-2, 3, len(units)), -12, 51)
    bs_v, bs_h = edge_strengths(rng, cu_map, cu_intra, units, 0.1, 0.0)
    beta, tc = slice_maps(height, width, [(0, 0, 0), (100, 1, 1), (170, -1, 2)])
    planes = [to_samples(plane) for plane in planes]
    return dbf.make_picture(*planes, bs_v, bs_h, cu_qp[cu_map], beta, tc,
                            cb_qp_offset=-2, cr_qp_offset=1,
                            tile_base=0xFFFF8000, header_base=0x00100000)


def strength_picture():
    """Strength 2 on every 8x8 edge, random QP, steps of every size and noise tiles."""
    width, height = 256, 128
    rng = np.random.default_rng(4)

    steps = rng.choice([0, 2, 5, 12, 30, 80, 250], size=(height // 8, width // 8),
                       p=[0.15, 0.2, 0.2, 0.15, 0.1, 0.1, 0.1])
    signs = rng.choice([-1, 1], size=steps.shape)
    levels = 512 + np.cumsum(signs * steps, axis=1) // 2 + np.cumsum(signs * steps, axis=0) // 2
    levels = 200 + (levels - levels.min()) % 620
    luma = np.repeat(np.repeat(levels, 8, 0), 8, 1).astype(float)
    y, x = np.mgrid[0:height, 0:width]
    ramp = np.repeat(np.repeat(rng.random(levels.shape) < 0.25, 8, 0), 8, 1)
    luma += ramp * ((x % 8) * 3 - 10)
    rough = np.repeat(np.repeat(rng.random(levels.shape) < 0.2, 8, 0), 8, 1)
    luma += rough * rng.normal(0, 5, luma.shape)

    chroma = []
    for _ in range(2):
        chroma_levels = rng.integers(300, 720, size=(height // 16, width // 16))
        plane = np.repeat(np.repeat(chroma_levels, 8, 0), 8, 1).astype(float)
        plane += rng.normal(0, 1, plane.shape)
        chroma.append(plane)

    # noise tiles that can only be stored raw
    for ty, tx in ((2, 3), (9, 10), (17, 7), (25, 12), (30, 1), (31, 15)):
        luma[4 * ty:4 * ty + 4, 16 * tx:16 * tx + 16] = rng.integers(0, 1024, (4, 16))
    for component, ty, tx in ((0, 5, 1), (1, 22, 3)):
        chroma[component][2 * ty:2 * ty + 2, 32 * tx:32 * tx + 32] = rng.integers(0, 1024, (2, 32))

    bs_v = np.zeros((height // 4, width // 4), dtype=np.int64)
    bs_h = np.zeros_like(bs_v)
    bs_v[:, ::2] = 2
    bs_h[::2, :] = 2
    qp8 = rng.integers(-12, 52, size=(height // 8, width // 8))
    beta, tc = slice_maps(height, width, [(0, 3, 6), (2, -2, -6), (6, 6, -3)])
    planes = [to_samples(plane) for plane in [luma] + chroma]
    return dbf.make_picture(*planes, bs_v, bs_h, qp8, beta, tc,
                            cb_qp_offset=5, cr_qp_offset=-7,
                            tile_base=0x00001000, header_base=0xFFFFFFF8)


def filter_stress(rng, height, width):
    """Luma of 8x8 ramps with random steps between blocks, noisy only at lines 1 and 2 and at
    the two middle samples of each side, so lines 0 and 3 pass the decisions and the four lines
    reach the weak filter's clips with spread values."""
    blocks = (height // 8, width // 8)
    level, slope_x, slope_y = (np.repeat(np.repeat(values, 8, 0), 8, 1) for values in (
        rng.integers(150, 870, blocks), rng.integers(-6, 7, blocks), rng.integers(-6, 7, blocks)))
    y, x = np.mgrid[0:height, 0:width]
    luma = (level + slope_x * (x % 8) + slope_y * (y % 8)).astype(float)
    middle = np.isin(x % 4, (1, 2)) & np.isin(y % 4, (1, 2))
    luma += middle * rng.uniform(-24, 24, luma.shape) + rng.normal(0, 1.0, luma.shape)
    return to_samples(luma)


def tall_picture():
    """One CTU column of 1,032 rows, so the height needs bit 7 of HEIGHT_ROWS8_MINUS1 and the
    line buffer is read for CTU rows 1 to 16, with flat tiles that carry groups of widths 8 to 11."""
    width, height = 64, 1032
    planes, side = natural_parts(8, width, height, [(0, 1, 0), (9, -2, 2)], qp_base=32,
                                 texture=2.0, noise=0.5)
    bs_v, bs_h, qp8 = side[0], side[1], side[2]
    rng = np.random.default_rng(9)

    # CTU rows 6 to 9 filter every 8x8 edge of their luma
    planes[0][384:640] = filter_stress(rng, 256, width)
    bs_v[96:160] = rng.integers(1, 3, (64, width // 4))
    bs_h[96:160] = rng.integers(1, 3, (64, width // 4))
    qp8[48:80] = rng.integers(28, 52, (32, width // 8))

    # flat tiles go in the other CTU rows, all but the cut one
    ctu_rows = [1, 2, 3, 4, 5, 10, 11, 12, 13, 14, 15]
    flat = []

    luma_tiles, missing = wide_group_tiles(rng, dbf.LUMA_TILE, 600)
    if missing != UNREACHABLE_BITS:
        raise AssertionError(f"luma groups not covered: {sorted(missing)}")
    slots = [(row, index) for row in ctu_rows for index in range(64)]
    for samples, pick in zip(luma_tiles, rng.choice(len(slots), len(luma_tiles), replace=False)):
        row, index = slots[pick]
        y, x = 64 * row + 4 * (index // 4), 16 * (index % 4)
        planes[0][y:y + 4, x:x + 16] = np.reshape(samples, (4, 16))
        bs_v[y // 4:y // 4 + 2, x // 4:x // 4 + 5] = 0
        bs_h[y // 4:y // 4 + 2, x // 4:x // 4 + 5] = 0
        flat.append((0, y, x, 4, 16))

    chroma_tiles, missing = wide_group_tiles(rng, dbf.CHROMA_TILE, 600)
    if missing != UNREACHABLE_BITS:
        raise AssertionError(f"chroma groups not covered: {sorted(missing)}")
    slots = [(row, index) for row in ctu_rows for index in range(32)]
    for samples, pick in zip(chroma_tiles, rng.choice(len(slots), len(chroma_tiles), replace=False)):
        row, index = slots[pick]
        component, y = 1 + index // 16, 32 * row + 2 * (index % 16)
        planes[component][y:y + 2, 0:32] = np.reshape(samples, (2, 32))
        block_row = 2 * (y // 4)
        bs_v[block_row:block_row + 3, 0:17] = 0
        bs_h[block_row:block_row + 3, 0:17] = 0
        flat.append((component, y, 0, 2, 32))

    picture = dbf.make_picture(*planes, *side, cb_qp_offset=4, cr_qp_offset=-5,
                               tile_base=0x0ABC0000, header_base=0x0ABBF000)

    # the filter must leave the flat tiles as they are
    filtered, _ = dbf.deblock(picture)
    for component, y, x, rows, columns in flat:
        if not np.array_equal(filtered[component][y:y + rows, x:x + columns],
                              picture.planes[component][y:y + rows, x:x + columns]):
            raise AssertionError(f"filter changed the flat tile at {component}, {y}, {x}")
    return picture


def noise_picture(seed):
    """Uniform noise, so most tiles are stored raw, in two CTU columns and two CTU rows with
    the bottom row cut to two rows of 8."""
    width, height = 128, 80
    rng = np.random.default_rng(seed)
    planes = [rng.integers(0, dbf.MAX_SAMPLE + 1, (height, width))]
    planes += [rng.integers(0, dbf.MAX_SAMPLE + 1, (height // 2, width // 2)) for _ in range(2)]
    bs_v, bs_h = (rng.choice(3, size=(height // 4, width // 4), p=[0.4, 0.3, 0.3]) for _ in range(2))
    qp8 = np.clip(30 + rng.integers(-4, 5, (height // 8, width // 8)), -12, 51)
    beta, tc = slice_maps(height, width, [(0, 1, -1), (2, -2, 2)])
    return dbf.make_picture(*planes, bs_v, bs_h, qp8, beta, tc,
                            cb_qp_offset=-1, cr_qp_offset=2,
                            tile_base=0x00200000, header_base=0x001FF000)


def build(name):
    if name == "natural":
        return natural_picture(1, 512, 128, [(0, 2, 1), (11, -1, -2)],
                               dict(cb_qp_offset=2, cr_qp_offset=-3,
                                    tile_base=0x00100000, header_base=0x00080000))
    if name == "wide":
        return wide_picture()
    if name == "full":
        return natural_picture(2, 128, 128, [(0, 0, 0), (3, 1, 0)],
                               dict(cb_qp_offset=1, cr_qp_offset=1,
                                    tile_base=0x01000000, header_base=0x00F00000))
    if name == "partial":
        return natural_picture(3, 192, 72, [(0, -1, 1), (4, 2, -1)],
                               dict(cb_qp_offset=-2, cr_qp_offset=4,
                                    tile_base=0x01000000, header_base=0x00F00000), qp_base=34)
    if name == "strength":
        return strength_picture()
    if name == "small":
        return natural_picture(5, 64, 8, [(0, -3, 2)],
                               dict(cb_qp_offset=-12, cr_qp_offset=12,
                                    tile_base=0xFFFFFF80, header_base=0x00000400),
                               qp_base=38, intra=0.5)
    if name == "reset":
        return natural_picture(7, 256, 64, [(0, 1, 1), (2, 0, -1)],
                               dict(cb_qp_offset=3, cr_qp_offset=0,
                                    tile_base=0x20000000, header_base=0x2F000000))
    if name == "tall":
        return tall_picture()
    if name == "pair":
        return natural_picture(10, 128, 16, [(0, 2, -1), (1, -2, 3)],
                               dict(cb_qp_offset=6, cr_qp_offset=-1,
                                    tile_base=0x00400000, header_base=0x003FFF00),
                               qp_base=36, intra=0.4)
    if name in STEADY_PICTURES:
        columns, rows = (int(count) for count in name[len("steady"):].split("x"))
        return natural_picture(11, 64 * columns, 64 * rows, [(0, 1, 0), (45, -1, 1)],
                               dict(cb_qp_offset=1, cr_qp_offset=-1,
                                    tile_base=0x10000000, header_base=0x0F000000))
    if name == "noise":
        return noise_picture(11)
    raise ValueError(f"no picture named {name}")


PICTURES = ["natural", "wide", "full", "partial", "strength", "small", "reset", "tall", "pair",
            "noise"]

# CTU columns x CTU rows, written by tb/run_throughput.sh and not kept under
# tests/cases
STEADY_PICTURES = ["steady30x4", "steady30x5", "steady15x4", "steady15x5"]


def summary(name, picture, result, seconds):
    headers = np.array([tile.header for tile in result.tiles])
    lag = np.array([tile.completion_beat - tile.own_last_beat for tile in result.tiles])
    beat_ctu = np.cumsum(np.r_[0, np.diff(result.stream[:, 0]) < 0])
    ctu_columns = picture.ctu_columns
    done_ctu = beat_ctu[[tile.completion_beat for tile in result.tiles]]
    own_ctu = np.array([tile.ctu for tile in result.tiles])
    classes = np.where(done_ctu == own_ctu, 0,
                       np.where(done_ctu // ctu_columns == own_ctu // ctu_columns, 1, 2))

    lines = [f"{name}: {picture.width}x{picture.height}, {len(result.stream)} beats, "
             f"{len(result.writes)} writes, {len(result.tiles)} tiles "
             f"({np.sum(headers == 1)} of 1 sector, {np.sum(headers == 2)} of 2, "
             f"{np.sum(headers == 3)} raw)"]
    for number, label in enumerate(("own CTU", "next CTU", "row below")):
        pick = classes == number
        if pick.any():
            lines.append(f"  completed in {label}: {pick.sum()} tiles, lag largest "
                         f"{lag[pick].max()} beats, mean {lag[pick].mean():.1f}")

    bs = np.concatenate([picture.side[0].bs_v.ravel(), picture.side[0].bs_h.ravel()])
    decisions = np.concatenate([result.decisions[0, "v"], result.decisions[0, "h"]])
    chroma_on = sum(int(result.decisions[c, d].sum()) for c in (1, 2) for d in "vh")
    lines.append(f"  luma segments: {np.sum(bs > 0)} with bS>0, {np.sum(decisions == 2)} strong, "
                 f"{np.sum(decisions == 1)} weak; chroma segments at bS 2: {chroma_on}; "
                 f"{seconds:.1f} s")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case files.")
    parser.add_argument("pictures", nargs="*", default=PICTURES)
    parser.add_argument("--out", default=CASE_FOLDER)
    arguments = parser.parse_args()

    for name in arguments.pictures:
        start = time.time()
        picture = build(name)
        result = dbf.run(picture)
        case_files.write_case(os.path.join(arguments.out, name), picture, result)
        print(summary(name, picture, result, time.time() - start))


if __name__ == "__main__":
    main()
