import os

import numpy as np

import dbf_model as dbf

SIDE_NAMES = ("bs_v", "bs_h", "qp", "beta_offset", "tc_offset")


def beat_lines(beats):
    data = beats["data"]
    chunks = np.zeros((len(data), 4), dtype=np.int64)
    for chunk in range(4):
        for position in range(4):
            chunks[:, chunk] |= data[:, 4 * chunk + position] << (10 * position)
    side = ((beats["beta_offset"] & 0xF) << 15 | (beats["tc_offset"] & 0xF) << 11
            | (beats["qp"] & 0x7F) << 4 | beats["bs_h"] << 2 | beats["bs_v"])
    return [f"{s:05x}{c3:010x}{c2:010x}{c1:010x}{c0:010x}"
            for s, (c0, c1, c2, c3) in zip(side.tolist(), chunks.tolist())]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def write_case(folder, picture, result):
    os.makedirs(folder, exist_ok=True)

    def put(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    put("sizes.hex", [f"{len(result.stream):x}", f"{len(result.writes):x}", f"{len(result.tiles):x}"])
    config = [picture.ctu_columns - 1, picture.height // 8 - 1, picture.cb_qp_offset & 0x1F,
              picture.cr_qp_offset & 0x1F, picture.tile_base, picture.header_base]
    put("config.hex", [f"{value:08x}" for value in config])
    put("beats.hex", beat_lines(result.beats))
    put("writes.hex", [f"{address:08x}{data:064x}" for address, data in result.writes])
    put("tiles.hex", [f"{tile.address:08x}{tile.completion_beat:08x}" for tile in result.tiles])


def read_lines(folder, name, digits):
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        raise ValueError(f"{name}: no newline at the end")
    lines = lines[:-1]
    for number, line in enumerate(lines, 1):
        if (digits is not None and len(line) != digits) or not line or line.strip(HEX_DIGITS):
            raise ValueError(f"{name} line {number}: {line!r} is not {digits or 'some'} hex digits")
    return lines


HEX_DIGITS = "0123456789abcdef"


def read_case(folder):
    """Read a case folder back into a picture and its expected writes and tiles."""
    sizes = [int(line, 16) for line in read_lines(folder, "sizes.hex", None)]
    config = [int(line, 16) for line in read_lines(folder, "config.hex", 8)]
    if len(sizes) != 3 or len(config) != 6:
        raise ValueError("sizes.hex needs 3 lines and config.hex 6")

    width = 64 * (config[0] + 1)
    height = 8 * (config[1] + 1)
    beats = read_lines(folder, "beats.hex", 45)
    writes = read_lines(folder, "writes.hex", 72)
    tiles = read_lines(folder, "tiles.hex", 16)
    if [len(beats), len(writes), len(tiles)] != sizes:
        raise ValueError(f"sizes.hex says {sizes}, files hold "
                         f"{[len(beats), len(writes), len(tiles)]}")

    picture = picture_from_beats(width, height, beats)
    picture.cb_qp_offset = signed(config[2] & 0x1F, 5)
    picture.cr_qp_offset = signed(config[3] & 0x1F, 5)
    picture.tile_base = config[4]
    picture.header_base = config[5]
    expected = [(int(line[:8], 16), int(line[8:], 16)) for line in writes]
    tile_list = [(int(line[:8], 16), int(line[8:], 16)) for line in tiles]
    return picture, expected, tile_list


def picture_from_beats(width, height, lines):
    order = dbf.stream_order(width, height)
    if len(order) != len(lines):
        raise ValueError(f"{len(lines)} beats, the stream needs {len(order)}")
    side = np.array([int(line[:5], 16) for line in lines], dtype=np.int64)
    chunks = np.array([[int(line[5 + 10 * c:15 + 10 * c], 16) for c in range(4)] for line in lines],
                      dtype=np.int64)
    if np.any(side >> 19):
        raise ValueError("bit 179 of a beat is set")
    data = np.zeros((len(lines), 16), dtype=np.int64)
    for i in range(16):
        data[:, i] = (chunks[:, 3 - i // 4] >> (10 * (i % 4))) & 0x3FF
    fields = {
        "bs_v": side & 3,
        "bs_h": (side >> 2) & 3,
        "qp": ((side >> 4) & 0x7F) - ((side >> 4) & 0x40) * 2,
        "tc_offset": ((side >> 11) & 0xF) - ((side >> 11) & 0x8) * 2,
        "beta_offset": ((side >> 15) & 0xF) - ((side >> 15) & 0x8) * 2,
    }

    shapes = [(height, width), (height // 2, width // 2), (height // 2, width // 2)]
    planes = []
    sides = []
    for component, (rows, columns) in enumerate(shapes):
        pick = order[:, 0] == component
        block_columns, block_rows = order[pick, 1], order[pick, 2]
        blocks = np.zeros((rows // 4, columns // 4, 16), dtype=np.int64)
        blocks[block_rows, block_columns] = data[pick]
        planes.append(blocks.reshape(rows // 4, columns // 4, 4, 4).transpose(0, 2, 1, 3).reshape(rows, columns))
        arrays = []
        for name in SIDE_NAMES:
            array = np.zeros((rows // 4, columns // 4), dtype=np.int64)
            array[block_rows, block_columns] = fields[name][pick]
            arrays.append(array)
        sides.append(dbf.SideData(*arrays))
    return dbf.Picture(width, height, planes, sides)
