#!/usr/bin/env python3
"""Write the tile streams and expected writes of the back-end unit testbench."""

import argparse
import pathlib
import random
import sys
from types import SimpleNamespace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dbf_model as model  # noqa: E402

SLOTS = 122
OUT = ROOT / "tests" / "cases" / "unit_back_end"

KIND_HEADER = 8


def tile_shape(index):
    return model.LUMA_TILE if index < 64 else model.CHROMA_TILE


def tile_row(index):
    if index < 64:
        return index // 4
    return (index - 64) % 16


def natural_tile(rng, index, amplitude):
    rows, columns = tile_shape(index)
    base = rng.randrange(100, 900)
    slope_x = rng.uniform(-3.0, 3.0)
    slope_y = rng.uniform(-3.0, 3.0)
    samples = []
    for row in range(rows):
        for column in range(columns):
            value = base + slope_x * column + slope_y * row + rng.gauss(0.0, amplitude)
            samples.append(min(max(int(round(value)), 0), model.MAX_SAMPLE))
    return samples


def noise_tile(rng):
    return [rng.randrange(0, model.MAX_SAMPLE + 1) for _ in range(64)]


def mixed_tile(rng, index, noisy):
    if noisy and rng.random() < 0.5:
        return noise_tile(rng)
    amplitude = rng.choice([0.0, 0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 40.0]) if noisy else rng.choice([0.0, 0.4, 0.8, 1.5, 3.0])
    return natural_tile(rng, index, amplitude)


def tile_with_widths(rng, index, widths):
    """Samples whose 16 group widths are exactly the given ones, or None."""
    columns = tile_shape(index)[1]
    samples = [0] * 64
    for group, width in enumerate(widths):
        carrier = 4 * group + rng.randrange(4)
        for s in range(4 * group, 4 * group + 4):
            prediction = model.scalar_prediction(samples, s, columns)
            if s == carrier:
                low = 1 << (width - 1) if width else 0
                values = range(low, (1 << width))
            else:
                values = range(0, (1 << width))
            choices = []
            for z in values:
                d = z // 2 if z % 2 == 0 else -(z + 1) // 2
                if 0 <= prediction + d <= model.MAX_SAMPLE:
                    choices.append(d)
            if not choices:
                return None
            samples[s] = prediction + rng.choice(choices)
    return samples


def tile_with_length(rng, index, bits):
    """Samples whose code is exactly the given number of bits (64 to 768)."""
    total = (bits - 64) // 4
    for _ in range(200):
        widths = [0] * 16
        for _ in range(total):
            widths[rng.choice([group for group in range(16) if widths[group] < 11])] += 1
        samples = tile_with_widths(rng, index, widths)
        if samples is not None:
            length = model.code_length(samples, tile_shape(index))
            assert length == bits, (length, bits)
            return samples
    raise RuntimeError(f"no tile of {bits} bits")


def compress(tiles):
    """Headers and sectors of a list of (ctu, index, samples)."""
    headers = [0] * len(tiles)
    sectors = [None] * len(tiles)
    for shape in (model.LUMA_TILE, model.CHROMA_TILE):
        where = [k for k, tile in enumerate(tiles) if tile_shape(tile[1]) == shape]
        if not where:
            continue
        codes, encoded = model.encode_tiles(np.array([tiles[k][2] for k in where], dtype=np.int64), shape)
        for k, code, sector_list in zip(where, codes.tolist(), encoded):
            headers[k] = int(code)
            sectors[k] = sector_list
    return headers, sectors


def write_case(name, order, tile_base, header_base):
    """order: list of (ctu, index, samples) in hand-over order."""
    picture = SimpleNamespace(tile_base=tile_base, header_base=header_base)
    headers, sectors = compress(order)

    last = {}
    for position, (ctu, _, _) in enumerate(order):
        last[ctu] = position

    tile_lines = []
    for position, (ctu, index, samples) in enumerate(order):
        word = 0
        for s, sample in enumerate(samples):
            word |= sample << (10 * s)
        word |= index << 640
        word |= ctu << 647
        word |= (ctu % SLOTS) << 660
        word |= int(last[ctu] == position) << 667
        tile_lines.append(f"{word:0167x}")

    write_lines = []
    ctu_headers = {}
    for (ctu, index, _), header, sector_list in zip(order, headers, sectors):
        ctu_headers.setdefault(ctu, [0] * model.TILES_PER_CTU)[index] = header
        for s, data in enumerate(sector_list):
            address = model.tile_address(picture, ctu, index, s)
            write_lines.append(f"{s:x}{address:08x}{data:064x}")
    for ctu in sorted(ctu_headers):
        for h, data in enumerate(model.header_sectors(ctu_headers[ctu])):
            address = model.header_address(picture, ctu, h)
            write_lines.append(f"{KIND_HEADER + h:x}{address:08x}{data:064x}")

    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text(f"{tile_base:08x}\n{header_base:08x}\n")
    (folder / "sizes.hex").write_text(f"{len(tile_lines):08x}\n{len(write_lines):08x}\n")
    (folder / "tiles.hex").write_text("\n".join(tile_lines) + "\n")
    (folder / "writes.hex").write_text("\n".join(write_lines) + "\n")

    counts = [headers.count(code) for code in (1, 2, 3)]
    print(f"{name:8} {len(order):6} tiles {len(write_lines):6} writes "
          f"{len(ctu_headers):4} CTUs  one/two/three sectors {counts[0]}/{counts[1]}/{counts[2]}")


def picture_order(rng, columns, rows8, noisy_ctus):
    """Hand-over order of a picture of columns CTUs and rows8 rows of 8.

    A CTU hands its right-edge tiles over with the next CTU and its bottom tile
    row with the CTU below and to the right, as the front end does.
    """
    ctu_rows = (rows8 + 7) // 8
    step_tiles = {}
    for row in range(ctu_rows):
        rows_inside = min(8, rows8 - 8 * row)
        for column in range(columns):
            ctu = row * columns + column
            below = row + 1 < ctu_rows
            right = column + 1 < columns
            for index in range(model.TILES_PER_CTU):
                if tile_row(index) >= 2 * rows_inside:
                    continue
                step = ctu
                right_edge = index >= 64 or index % 4 == 3
                if right_edge and right:
                    step = ctu + 1
                if below and tile_row(index) == 15:
                    step = ctu + columns + (1 if right else 0)
                early = tile_row(index) < 8 and step == ctu
                samples = mixed_tile(rng, index, ctu in noisy_ctus)
                step_tiles.setdefault(step, []).append((0 if early else 1, ctu, index, samples))

    # At each step the upper half of the running CTU goes first, then the tiles
    # that older CTUs held back, then the rest of the running CTU.
    order = []
    for step in sorted(step_tiles):
        for _, ctu, index, samples in sorted(step_tiles[step], key=lambda tile: (tile[0], tile[1] == step, tile[1], tile[2])):
            order.append((ctu, index, samples))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.parse_args()

    rng = random.Random(20240611)

    # three whole CTUs, many forms, for the latency and throughput checks
    latency = []
    for ctu in range(3):
        for index in range(model.TILES_PER_CTU):
            latency.append((ctu, index, mixed_tile(rng, index, noisy=(ctu != 1))))
    write_case("latency", latency, 0x10000000, 0x20000000)

    # 7,680 x 72: 120 CTUs of 96 tiles, then a row of one row of 8 that reuses the slots
    noisy = set(rng.sample(range(240), 24))
    write_case("ring", picture_order(rng, 120, 9, noisy), 0x00400000, 0x00300000)

    # 64 x 8 after the ring: slot 0 still holds 96 headers of an earlier CTU
    write_case("small", picture_order(rng, 1, 1, set()), 0x00000000, 0x00000100)

    # exact code lengths at every form boundary, high CTU numbers, wrapping bases
    lengths = [64, 68, 252, 256, 260, 508, 512, 516, 640, 768]
    checkerboard = (0, 63, 64, 95)
    forms = []
    for ctu in (8159, 4000, 8158):
        chosen = [index for index in range(model.TILES_PER_CTU) if index not in checkerboard]
        for index in sorted(rng.sample(chosen, 40)):
            if rng.random() < 0.7:
                samples = tile_with_length(rng, index, rng.choice(lengths))
            else:
                samples = mixed_tile(rng, index, noisy=True)
            forms.append((ctu, index, samples))
        if ctu == 8159:
            for index in checkerboard:
                columns = tile_shape(index)[1]
                samples = [model.MAX_SAMPLE * ((s + s // columns) % 2) for s in range(64)]
                forms.append((ctu, index, samples))
    write_case("forms", forms, 0xFFFFFF00, 0xFFFFFFFF)

    # CTUs of one raw tile each, so every merge is a slot's first and closes
    # its CTU, with the closing tile in either word
    rng = random.Random(20260101)
    closing = [(ctu, rng.randrange(model.TILES_PER_CTU), noise_tile(rng)) for ctu in range(300, 348)]
    write_case("closing", closing, 0x00800000, 0x00700000)


if __name__ == "__main__":
    main()
