from dataclasses import dataclass, field

import numpy as np

MAX_SAMPLE = 1023
CTU_SIZE = 64
TILES_PER_CTU = 96
SECTOR_BITS = 256
SECTOR_MASK = (1 << SECTOR_BITS) - 1
ADDRESS_MASK = 0xFFFFFFFF

# H.265 tables 8-12 (beta') and 8-10 (QpC for qPi 30 to 43), and tC' for Q 0 to 53
BETA_TABLE = np.array([0] * 16 + [
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24, 26, 28,
    30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56, 58, 60, 62, 64])
TC_TABLE = np.array([0] * 18 + [1] * 9 + [2] * 4 + [3] * 4 + [4] * 3 + [
    5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24])
QPC_TABLE = np.array([29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37])

# tile geometry: rows, columns
LUMA_TILE = (4, 16)
CHROMA_TILE = (2, 32)

# block order inside a unit as (column, row), full and cut
UNIT_ORDER = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1)]
CUT_UNIT_ORDER = [(0, 0), (1, 0), (2, 0), (3, 0)]


@dataclass
class SideData:
    bs_v: np.ndarray
    bs_h: np.ndarray
    qp: np.ndarray
    beta_offset: np.ndarray
    tc_offset: np.ndarray


@dataclass
class Picture:
    width: int
    height: int
    planes: list
    side: list
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0
    tile_base: int = 0
    header_base: int = 0

    @property
    def ctu_columns(self):
        return self.width // CTU_SIZE

    @property
    def ctu_rows(self):
        return -(-self.height // CTU_SIZE)


@dataclass
class Tile:
    ctu: int
    index: int
    samples: np.ndarray
    header: int
    sectors: list
    address: int
    completion_beat: int
    own_last_beat: int


@dataclass
class Result:
    planes: list
    tiles: list
    headers: np.ndarray
    writes: list
    stream: np.ndarray
    beats: dict
    decisions: dict = field(default_factory=dict)


def check_geometry(width, height):
    if width % 64 or not 64 <= width <= 7680:
        raise ValueError(f"width {width} is not a multiple of 64 from 64 to 7680")
    if height % 8 or not 8 <= height <= 4320:
        raise ValueError(f"height {height} is not a multiple of 8 from 8 to 4320")


def chroma_side(luma):
    bs_v = luma.bs_v[::2, ::2].copy()
    bs_h = luma.bs_h[::2, ::2].copy()
    bs_v[:, 1::2] = 0
    bs_h[1::2, :] = 0
    return SideData(bs_v, bs_h, luma.qp[::2, ::2].copy(),
                    luma.beta_offset[::2, ::2].copy(), luma.tc_offset[::2, ::2].copy())


def clear_unused_strengths(side):
    side.bs_v[:, 1::2] = 0
    side.bs_h[1::2, :] = 0
    side.bs_v[:, 0] = 0
    side.bs_h[0, :] = 0


def make_picture(luma, cb, cr, bs_v, bs_h, qp8, beta_offset, tc_offset, **config):
    """Build a picture from luma maps: strengths per 4x4 block, QpY per 8x8, offsets per 4x4."""
    height, width = luma.shape
    check_geometry(width, height)
    qp = np.repeat(np.repeat(np.asarray(qp8), 2, axis=0), 2, axis=1)
    side = SideData(np.array(bs_v, dtype=np.int64), np.array(bs_h, dtype=np.int64),
                    qp.astype(np.int64), np.array(beta_offset, dtype=np.int64),
                    np.array(tc_offset, dtype=np.int64))
    clear_unused_strengths(side)
    planes = [np.array(plane, dtype=np.int64) for plane in (luma, cb, cr)]
    return Picture(width, height, planes, [side, chroma_side(side), chroma_side(side)], **config)


# edge parameters

def edge_pairs(side, direction):
    if direction == "v":
        bs, qp = side.bs_v, side.qp
        beta, tc = side.beta_offset, side.tc_offset
    else:
        bs, qp = side.bs_h.T, side.qp.T
        beta, tc = side.beta_offset.T, side.tc_offset.T
    columns = np.arange(2, bs.shape[1], 2)
    return (np.minimum(bs[:, columns], 2), qp[:, columns], qp[:, columns - 1],
            beta[:, columns], tc[:, columns])


def luma_thresholds(bs, qp_q, qp_p, beta_offset, tc_offset):
    qpl = (qp_q + qp_p + 1) >> 1
    beta = BETA_TABLE[np.clip(qpl + 2 * beta_offset, 0, 51)] * 4
    tc = TC_TABLE[np.clip(qpl + 2 * (bs - 1) + 2 * tc_offset, 0, 53)] * 4
    return beta, tc


def chroma_qp(qpi):
    qpi = np.asarray(qpi)
    mapped = QPC_TABLE[np.clip(qpi - 30, 0, 13)]
    return np.where(qpi < 30, qpi, np.where(qpi > 43, qpi - 6, mapped))


def chroma_threshold(qp_q, qp_p, tc_offset, qp_offset):
    qpi = ((qp_q + qp_p + 1) >> 1) + qp_offset
    return TC_TABLE[np.clip(chroma_qp(qpi) + 2 + 2 * tc_offset, 0, 53)] * 4


# segment filters

def filter_luma_segments(segments, bs, beta, tc):
    """Filter luma segments (n, 4 lines, p3..p0 q0..q3); return new samples and decisions."""
    p3, p2, p1, p0, q0, q1, q2, q3 = (segments[:, :, i] for i in range(8))
    dp = np.abs(p2 - 2 * p1 + p0)
    dq = np.abs(q2 - 2 * q1 + q0)
    dpq0 = dp[:, 0] + dq[:, 0]
    dpq3 = dp[:, 3] + dq[:, 3]
    active = (bs > 0) & (dpq0 + dpq3 < beta)

    def strong_line(line, dpq):
        return ((2 * dpq < beta >> 2)
                & (np.abs(p3[:, line] - p0[:, line]) + np.abs(q0[:, line] - q3[:, line]) < beta >> 3)
                & (np.abs(p0[:, line] - q0[:, line]) < (5 * tc + 1) >> 1))

    strong = active & strong_line(0, dpq0) & strong_line(3, dpq3)
    weak = active & ~strong
    side_limit = (beta + (beta >> 1)) >> 3
    filter_p1 = (dp[:, 0] + dp[:, 3]) < side_limit
    filter_q1 = (dq[:, 0] + dq[:, 3]) < side_limit

    line_tc = tc[:, None]
    out = segments.copy()

    # strong filter
    s = strong[:, None]
    tc2 = 2 * line_tc
    strong_values = [
        (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3,
        (p2 + p1 + p0 + q0 + 2) >> 2,
        (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3,
        (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3,
        (p0 + q0 + q1 + q2 + 2) >> 2,
        (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3,
    ]
    for offset, value in enumerate(strong_values):
        original = segments[:, :, offset + 1]
        clipped = np.clip(value, original - tc2, original + tc2)
        out[:, :, offset + 1] = np.where(s, clipped, out[:, :, offset + 1])

    # weak filter, decided line by line
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    line_on = weak[:, None] & (np.abs(delta) < 10 * line_tc)
    delta = np.clip(delta, -line_tc, line_tc)
    half = line_tc >> 1
    delta_p = np.clip((((p2 + p0 + 1) >> 1) - p1 + delta) >> 1, -half, half)
    delta_q = np.clip((((q2 + q0 + 1) >> 1) - q1 - delta) >> 1, -half, half)
    out[:, :, 3] = np.where(line_on, np.clip(p0 + delta, 0, MAX_SAMPLE), out[:, :, 3])
    out[:, :, 4] = np.where(line_on, np.clip(q0 - delta, 0, MAX_SAMPLE), out[:, :, 4])
    on_p = line_on & filter_p1[:, None]
    on_q = line_on & filter_q1[:, None]
    out[:, :, 2] = np.where(on_p, np.clip(p1 + delta_p, 0, MAX_SAMPLE), out[:, :, 2])
    out[:, :, 5] = np.where(on_q, np.clip(q1 + delta_q, 0, MAX_SAMPLE), out[:, :, 5])

    decision = np.where(strong, 2, np.where(weak, 1, 0))
    return out, decision


def filter_chroma_segments(segments, bs, tc):
    p1, p0, q0, q1 = (segments[:, :, i] for i in range(4))
    line_tc = tc[:, None]
    delta = np.clip((((q0 - p0) << 2) + p1 - q1 + 4) >> 3, -line_tc, line_tc)
    on = (bs == 2)[:, None]
    out = segments.copy()
    out[:, :, 1] = np.where(on, np.clip(p0 + delta, 0, MAX_SAMPLE), p0)
    out[:, :, 2] = np.where(on, np.clip(q0 - delta, 0, MAX_SAMPLE), q0)
    return out, np.where(bs == 2, 1, 0)


# segment gather and scatter, edges at columns 8, 16, ...

def segment_columns(width, reach):
    edges = np.arange(8, width, 8)
    return edges[:, None] + np.arange(-reach, reach)


def gather_segments(plane, columns):
    rows = plane.shape[0]
    picked = plane[:, columns]
    picked = picked.reshape(rows // 4, 4, len(columns), columns.shape[1])
    return picked.transpose(0, 2, 1, 3).reshape(-1, 4, columns.shape[1])


def scatter_segments(plane, columns, segments):
    rows = plane.shape[0]
    shaped = segments.reshape(rows // 4, len(columns), 4, columns.shape[1])
    plane[:, columns] = shaped.transpose(0, 2, 1, 3).reshape(rows, len(columns), columns.shape[1])


def oriented(plane, direction):
    return plane if direction == "v" else plane.T


def filter_direction(plane, side, direction, component, qp_offset):
    view = oriented(plane, direction).copy()
    reach = 4 if component == 0 else 2
    columns = segment_columns(view.shape[1], reach)
    if len(columns) == 0:
        return plane.copy(), np.zeros(0, dtype=np.int64)

    bs, qp_q, qp_p, beta_offset, tc_offset = (a.reshape(-1) for a in edge_pairs(side, direction))
    segments = gather_segments(view, columns)
    if component == 0:
        beta, tc = luma_thresholds(bs, qp_q, qp_p, beta_offset, tc_offset)
        filtered, decision = filter_luma_segments(segments, bs, beta, tc)
    else:
        tc = chroma_threshold(qp_q, qp_p, tc_offset, qp_offset)
        filtered, decision = filter_chroma_segments(segments, bs, tc)
    scatter_segments(view, columns, filtered)
    return oriented(view, direction), decision


def deblock(picture):
    """Return the filtered planes and the decisions of every segment."""
    offsets = [0, picture.cb_qp_offset, picture.cr_qp_offset]
    planes = []
    decisions = {}
    for component, plane in enumerate(picture.planes):
        side = picture.side[component]
        vertical, decisions[component, "v"] = filter_direction(
            plane, side, "v", component, offsets[component])
        final, decisions[component, "h"] = filter_direction(
            vertical, side, "h", component, offsets[component])
        planes.append(final)
    return planes, decisions


# input stream

def unit_blocks(rows8, component):
    blocks = []
    if component == 0:
        for unit_row in range(rows8):
            for unit_column in range(4):
                for column, row in UNIT_ORDER:
                    blocks.append((4 * unit_column + column, 2 * unit_row + row))
        return blocks
    unit_rows = (rows8 + 1) // 2
    for unit_row in range(unit_rows):
        cut = rows8 % 2 == 1 and unit_row == unit_rows - 1
        for unit_column in range(2):
            for column, row in (CUT_UNIT_ORDER if cut else UNIT_ORDER):
                blocks.append((4 * unit_column + column, 2 * unit_row + row))
    return blocks


def stream_order(width, height):
    """Every beat of a picture as (component, block column, block row)."""
    check_geometry(width, height)
    templates = {}
    for rows8 in range(1, 9):
        parts = []
        for component in range(3):
            blocks = np.array(unit_blocks(rows8, component), dtype=np.int64)
            parts.append(np.column_stack([np.full(len(blocks), component), blocks]))
        templates[rows8] = np.concatenate(parts)

    ctu_columns = width // CTU_SIZE
    ctu_rows = -(-height // CTU_SIZE)
    pieces = []
    for row in range(ctu_rows):
        template = templates[min(8, height // 8 - 8 * row)]
        scale = np.where(template[:, 0] == 0, 16, 8)
        for column in range(ctu_columns):
            piece = template.copy()
            piece[:, 1] += scale * column
            piece[:, 2] += scale * row
            pieces.append(piece)
    return np.concatenate(pieces)


def block_samples(plane):
    rows, columns = plane.shape
    blocks = plane.reshape(rows // 4, 4, columns // 4, 4).transpose(0, 2, 1, 3)
    return blocks.reshape(rows // 4, columns // 4, 16)


def beat_fields(picture, order):
    count = len(order)
    fields = {name: np.zeros(count, dtype=np.int64)
              for name in ("bs_v", "bs_h", "qp", "beta_offset", "tc_offset")}
    fields["data"] = np.zeros((count, 16), dtype=np.int64)
    for component in range(3):
        pick = order[:, 0] == component
        columns, rows = order[pick, 1], order[pick, 2]
        fields["data"][pick] = block_samples(picture.planes[component])[rows, columns]
        side = picture.side[component]
        for name in ("bs_v", "bs_h", "qp", "beta_offset", "tc_offset"):
            fields[name][pick] = getattr(side, name)[rows, columns]
    return fields


# completion beats

def spread_direction(index_plane, direction, reach, write):
    view = oriented(index_plane, direction).copy()
    columns = segment_columns(view.shape[1], reach)
    if len(columns) == 0:
        return index_plane.copy()
    segments = gather_segments(view, columns)
    latest = segments.max(axis=(1, 2))
    segments[:, :, reach - write:reach + write] = latest[:, None, None]
    scatter_segments(view, columns, segments)
    return oriented(view, direction)


def sample_beats(picture, order):
    planes = []
    for component in range(3):
        rows, columns = picture.planes[component].shape
        blocks = np.zeros((rows // 4, columns // 4), dtype=np.int64)
        pick = np.nonzero(order[:, 0] == component)[0]
        blocks[order[pick, 2], order[pick, 1]] = pick
        planes.append(np.repeat(np.repeat(blocks, 4, axis=0), 4, axis=1))
    return planes


def completion_planes(arrival):
    planes = []
    for component, plane in enumerate(arrival):
        reach, write = (4, 3) if component == 0 else (2, 1)
        vertical = spread_direction(plane, "v", reach, write)
        planes.append(spread_direction(vertical, "h", reach, write))
    return planes


# tiles

def split_tiles(planes, width, height):
    """Tiles of every CTU as (ctu, 96, 64) with a mask of the tiles inside the picture."""
    ctu_columns = width // CTU_SIZE
    ctu_rows = -(-height // CTU_SIZE)
    luma = np.zeros((ctu_rows * 64, width), dtype=np.int64)
    luma[:height] = planes[0]
    luma_tiles = luma.reshape(ctu_rows, 16, 4, ctu_columns, 4, 16).transpose(0, 3, 1, 4, 2, 5)
    parts = [luma_tiles.reshape(ctu_rows * ctu_columns, 64, 64)]
    for plane in planes[1:]:
        chroma = np.zeros((ctu_rows * 32, width // 2), dtype=np.int64)
        chroma[:height // 2] = plane
        chroma_tiles = chroma.reshape(ctu_rows, 16, 2, ctu_columns, 32).transpose(0, 3, 1, 2, 4)
        parts.append(chroma_tiles.reshape(ctu_rows * ctu_columns, 16, 64))
    tiles = np.concatenate(parts, axis=1)

    inside = np.zeros((ctu_rows * ctu_columns, TILES_PER_CTU), dtype=bool)
    tile_row = np.concatenate([np.arange(64) // 4, np.arange(16), np.arange(16)])
    for row in range(ctu_rows):
        rows8 = min(8, height // 8 - 8 * row)
        inside[row * ctu_columns:(row + 1) * ctu_columns] = tile_row < 2 * rows8
    return tiles, inside


# compression

def predict(samples, shape):
    rows, columns = shape
    x = samples.reshape(-1, rows, columns)
    prediction = np.empty_like(x)
    prediction[:, 0, 0] = 512
    prediction[:, 0, 1:] = x[:, 0, :-1]
    prediction[:, 1:, 0] = x[:, :-1, 0]
    a = x[:, 1:, :-1]
    b = x[:, :-1, 1:]
    c = x[:, :-1, :-1]
    low = np.minimum(a, b)
    high = np.maximum(a, b)
    prediction[:, 1:, 1:] = np.where(c >= high, low, np.where(c <= low, high, a + b - c))
    return prediction.reshape(-1, 64)


def mapped_residuals(samples, shape):
    d = samples - predict(samples, shape)
    return np.where(d >= 0, 2 * d, -2 * d - 1)


def bit_widths(values):
    widths = np.zeros(values.shape, dtype=np.int64)
    for bit in range(16):
        widths += values >= (1 << bit)
    return widths


def group_codes(z):
    groups = z.reshape(-1, 16, 4)
    widths = bit_widths(groups.max(axis=2))
    value = widths.copy()
    for position in range(4):
        value |= groups[:, :, position] << (4 + position * widths)
    return widths, value


def encode_tiles(samples, shape):
    """Headers and sector lists of tiles (n, 64)."""
    widths, value = group_codes(mapped_residuals(samples, shape))
    lengths = 4 + 4 * widths
    offsets = np.cumsum(lengths, axis=1) - lengths
    total = lengths.sum(axis=1)
    headers = np.where(total <= 256, 1, np.where(total <= 512, 2, 3))

    encoded = []
    for n in range(len(samples)):
        code = 0
        if headers[n] == 3:
            for s, sample in enumerate(samples[n].tolist()):
                code |= sample << (10 * s)
        else:
            for g in range(16):
                code |= int(value[n, g]) << int(offsets[n, g])
        encoded.append([(code >> (SECTOR_BITS * s)) & SECTOR_MASK for s in range(headers[n])])
    return headers, encoded


def decode_tile(header, sectors, shape):
    """Rebuild the 64 samples of one tile from its header and sectors."""
    if header not in (1, 2, 3) or len(sectors) != header:
        raise ValueError(f"header {header} with {len(sectors)} sectors")
    code = 0
    for s, sector in enumerate(sectors):
        code |= sector << (SECTOR_BITS * s)
    if header == 3:
        if code >> 640:
            raise ValueError("raw tile has bits set past 640")
        samples = [(code >> (10 * s)) & 0x3FF for s in range(64)]
        if code_length(samples, shape) <= 512:
            raise ValueError("raw tile that fits two sectors")
        return samples

    residuals = []
    position = 0
    for _ in range(16):
        width = (code >> position) & 0xF
        position += 4
        if width > 11:
            raise ValueError(f"group width {width}")
        for _ in range(4):
            residuals.append((code >> position) & ((1 << width) - 1))
            position += width
    if code >> position:
        raise ValueError("bits set past the end of the code")
    if (position <= 256) != (header == 1) or position > 512:
        raise ValueError(f"code of {position} bits under header {header}")

    samples = [0] * 64
    for s, z in enumerate(residuals):
        d = z >> 1 if z % 2 == 0 else -((z + 1) >> 1)
        sample = scalar_prediction(samples, s, shape[1]) + d
        if not 0 <= sample <= MAX_SAMPLE:
            raise ValueError(f"decoded sample {sample} out of range")
        samples[s] = sample
    return samples


def scalar_prediction(samples, s, columns):
    row, column = divmod(s, columns)
    if row == 0 and column == 0:
        return 512
    if row == 0:
        return samples[s - 1]
    if column == 0:
        return samples[s - columns]
    a, b, c = samples[s - 1], samples[s - columns], samples[s - columns - 1]
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def code_length(samples, shape):
    length = 0
    for g in range(16):
        largest = 0
        for s in range(4 * g, 4 * g + 4):
            d = samples[s] - scalar_prediction(samples, s, shape[1])
            largest = max(largest, 2 * d if d >= 0 else -2 * d - 1)
        length += 4 + 4 * largest.bit_length()
    return length


def tile_shape(index):
    return LUMA_TILE if index < 64 else CHROMA_TILE


def tile_address(picture, ctu, index, sector=0):
    return (picture.tile_base + 3 * (TILES_PER_CTU * ctu + index) + sector) & ADDRESS_MASK


def header_address(picture, ctu, sector):
    return (picture.header_base + 2 * ctu + sector) & ADDRESS_MASK


def header_sectors(headers):
    luma = 0
    for t in range(64):
        luma |= int(headers[t]) << (4 * t)
    chroma = 0
    for t in range(32):
        chroma |= int(headers[64 + t]) << (4 * t)
    return [luma, chroma]


# whole picture

def run(picture, check_round_trip=True):
    """Filter, tile, compress and address one picture; return everything the cases need."""
    check_geometry(picture.width, picture.height)
    planes, decisions = deblock(picture)
    order = stream_order(picture.width, picture.height)
    beats = beat_fields(picture, order)

    arrival = sample_beats(picture, order)
    done = completion_planes(arrival)
    tile_samples, inside = split_tiles(planes, picture.width, picture.height)
    tile_done, _ = split_tiles(done, picture.width, picture.height)
    tile_arrival, _ = split_tiles(arrival, picture.width, picture.height)

    ctus, indices = np.nonzero(inside)
    headers = np.zeros(inside.shape, dtype=np.int64)
    sectors = [None] * len(ctus)
    luma = indices < 64
    for pick, shape in ((luma, LUMA_TILE), (~luma, CHROMA_TILE)):
        where = np.nonzero(pick)[0]
        codes, encoded = encode_tiles(tile_samples[ctus[where], indices[where]], shape)
        headers[ctus[where], indices[where]] = codes
        for position, sector_list in zip(where, encoded):
            sectors[position] = sector_list

    tiles = []
    writes = []
    for position, (ctu, index) in enumerate(zip(ctus.tolist(), indices.tolist())):
        samples = tile_samples[ctu, index]
        header = int(headers[ctu, index])
        if check_round_trip:
            decoded = decode_tile(header, sectors[position], tile_shape(index))
            if decoded != samples.tolist():
                raise AssertionError(f"round trip failed in CTU {ctu} tile {index}")
        tiles.append(Tile(ctu, index, samples, header, sectors[position],
                          tile_address(picture, ctu, index),
                          int(tile_done[ctu, index].max()), int(tile_arrival[ctu, index].max())))
        for s, data in enumerate(sectors[position]):
            writes.append((tile_address(picture, ctu, index, s), data))

    for ctu in range(len(headers)):
        for h, data in enumerate(header_sectors(headers[ctu])):
            writes.append((header_address(picture, ctu, h), data))

    return Result(planes, tiles, headers, writes, order, beats, decisions)
