import os
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import dbf_model as dbf
import gen_cases

CASES = ["natural", "wide", "full", "partial", "strength", "small", "reset", "noise"]


# scalar reference, written line by line from H.265 section 8.7.2

def beta_prime(q):
    if q < 16:
        return 0
    return q - 10 if q <= 28 else 2 * q - 38


TC_PRIME = [0] * 18 + [1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 6, 6,
                       7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24]


def qp_c(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37][qpi - 30]


def clip3(low, high, value):
    return min(max(value, low), high)


def scalar_luma_segment(lines, bs, beta, tc):
    p = [[line[3 - i] for i in range(4)] for line in lines]
    q = [[line[4 + i] for i in range(4)] for line in lines]
    dp = [abs(p[k][2] - 2 * p[k][1] + p[k][0]) for k in (0, 3)]
    dq = [abs(q[k][2] - 2 * q[k][1] + q[k][0]) for k in (0, 3)]
    if bs == 0 or dp[0] + dq[0] + dp[1] + dq[1] >= beta:
        return [list(line) for line in lines]

    def dsam(k, dpq):
        return (2 * dpq < (beta >> 2) and abs(p[k][3] - p[k][0]) + abs(q[k][0] - q[k][3]) < (beta >> 3)
                and abs(p[k][0] - q[k][0]) < ((5 * tc + 1) >> 1))

    strong = dsam(0, dp[0] + dq[0]) and dsam(3, dp[1] + dq[1])
    side = (beta + (beta >> 1)) >> 3
    dEp = dp[0] + dp[1] < side
    dEq = dq[0] + dq[1] < side
    out = []
    for k in range(4):
        p0, p1, p2, p3 = p[k]
        q0, q1, q2, q3 = q[k]
        new_p = list(p[k])
        new_q = list(q[k])
        if strong:
            new_p[0] = clip3(p0 - 2 * tc, p0 + 2 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
            new_p[1] = clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2)
            new_p[2] = clip3(p2 - 2 * tc, p2 + 2 * tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
            new_q[0] = clip3(q0 - 2 * tc, q0 + 2 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
            new_q[1] = clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2)
            new_q[2] = clip3(q2 - 2 * tc, q2 + 2 * tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)
        else:
            delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
            if abs(delta) < tc * 10:
                delta = clip3(-tc, tc, delta)
                new_p[0] = clip3(0, 1023, p0 + delta)
                new_q[0] = clip3(0, 1023, q0 - delta)
                if dEp:
                    new_p[1] = clip3(0, 1023, p1 + clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
                if dEq:
                    new_q[1] = clip3(0, 1023, q1 + clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))
        out.append(new_p[::-1] + new_q)
    return out


def scalar_chroma_line(p1, p0, q0, q1, tc):
    delta = clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
    return clip3(0, 1023, p0 + delta), clip3(0, 1023, q0 - delta)


def scalar_deblock(picture):
    offsets = [0, picture.cb_qp_offset, picture.cr_qp_offset]
    result = []
    for component in range(3):
        plane = picture.planes[component].tolist()
        side = picture.side[component]
        rows, columns = len(plane), len(plane[0])
        reach = 4 if component == 0 else 2
        for direction in "vh":
            bs_map = side.bs_v if direction == "v" else side.bs_h
            edge_limit = columns if direction == "v" else rows
            run_limit = rows if direction == "v" else columns
            for edge in range(8, edge_limit, 8):
                for start in range(0, run_limit, 4):
                    if direction == "v":
                        q_block, p_block = (start // 4, edge // 4), (start // 4, edge // 4 - 1)
                        spots = [[(start + k, edge + i) for i in range(-reach, reach)] for k in range(4)]
                    else:
                        q_block, p_block = (edge // 4, start // 4), (edge // 4 - 1, start // 4)
                        spots = [[(edge + i, start + k) for i in range(-reach, reach)] for k in range(4)]
                    bs = min(int(bs_map[q_block]), 2)
                    qpl = (int(side.qp[q_block]) + int(side.qp[p_block]) + 1) >> 1
                    tc_offset = int(side.tc_offset[q_block])
                    lines = [[plane[y][x] for y, x in line] for line in spots]
                    if component == 0:
                        beta = beta_prime(clip3(0, 51, qpl + 2 * int(side.beta_offset[q_block]))) * 4
                        tc = TC_PRIME[clip3(0, 53, qpl + 2 * (bs - 1) + 2 * tc_offset)] * 4
                        new = scalar_luma_segment(lines, bs, beta, tc)
                    elif bs == 2:
                        tc = TC_PRIME[clip3(0, 53, qp_c(qpl + offsets[component]) + 2 + 2 * tc_offset)] * 4
                        new = [[line[0], *scalar_chroma_line(*line, tc), line[3]] for line in lines]
                    else:
                        new = lines
                    for line, values in zip(spots, new):
                        for (y, x), value in zip(line, values):
                            plane[y][x] = value
        result.append(np.array(plane))
    return result


def scalar_stream(width, height):
    beats = []
    for ctu_row in range(-(-height // 64)):
        rows8 = min(8, height // 8 - 8 * ctu_row)
        for ctu_column in range(width // 64):
            for component in range(3):
                across = 4 if component == 0 else 2
                unit_rows = rows8 if component == 0 else (rows8 + 1) // 2
                scale = 16 if component == 0 else 8
                for unit_row in range(unit_rows):
                    cut = component > 0 and rows8 % 2 == 1 and unit_row == unit_rows - 1
                    for unit_column in range(across):
                        for k in range(8):
                            if cut and k & 1:
                                continue
                            beats.append((component,
                                          scale * ctu_column + 4 * unit_column + (k >> 1),
                                          scale * ctu_row + 2 * unit_row + (k & 1)))
    return beats


def scalar_completion(picture, order):
    planes = []
    for component in range(3):
        rows, columns = picture.planes[component].shape
        index = [[0] * columns for _ in range(rows)]
        for beat, (c, bx, by) in enumerate(order):
            if c == component:
                for y in range(4 * by, 4 * by + 4):
                    for x in range(4 * bx, 4 * bx + 4):
                        index[y][x] = beat
        reach, write = (4, 3) if component == 0 else (2, 1)
        for direction in "vh":
            edge_limit = columns if direction == "v" else rows
            run_limit = rows if direction == "v" else columns
            for edge in range(8, edge_limit, 8):
                for start in range(0, run_limit, 4):
                    reads = [(k, i) for k in range(start, start + 4) for i in range(edge - reach, edge + reach)]
                    spots = reads if direction == "v" else [(i, k) for k, i in reads]
                    latest = max(index[y][x] for y, x in spots)
                    for y, x in spots:
                        offset = (x if direction == "v" else y) - edge
                        if -write <= offset < write:
                            index[y][x] = latest
        planes.append(np.array(index))
    return planes


# case checks

def check_case(folder):
    """Problems found in one case folder, compared with the model and decoded tile by tile."""
    problems = []
    try:
        picture, writes, tiles = case_files.read_case(folder)
    except (OSError, ValueError) as error:
        return [f"unreadable: {error}"]
    result = dbf.run(picture)

    written = {}
    for address, data in writes:
        if address in written:
            problems.append(f"address {address:08x} written twice")
        written[address] = data
    expected = dict(result.writes)
    for address in sorted(set(written) ^ set(expected)):
        problems.append(f"address {address:08x} only in {'the file' if address in written else 'the model'}")
    for address in sorted(set(written) & set(expected)):
        if written[address] != expected[address]:
            problems.append(f"sector {address:08x} differs from the model")
    model_tiles = [(tile.address, tile.completion_beat) for tile in result.tiles]
    if tiles != model_tiles:
        problems.append("tiles.hex differs from the model")

    # decode every tile from the file's own sectors
    samples = {(tile.ctu, tile.index): tile.samples.tolist() for tile in result.tiles}
    decoded = 0
    for ctu in range(picture.ctu_columns * picture.ctu_rows):
        try:
            luma = written[dbf.header_address(picture, ctu, 0)]
            chroma = written[dbf.header_address(picture, ctu, 1)]
        except KeyError:
            problems.append(f"CTU {ctu}: header sector missing")
            continue
        if chroma >> 128:
            problems.append(f"CTU {ctu}: chroma header sector has bits above 127")
        headers = [(luma >> (4 * t)) & 0xF for t in range(64)] + [(chroma >> (4 * t)) & 0xF for t in range(32)]
        for index, header in enumerate(headers):
            inside = (ctu, index) in samples
            if header == 0:
                if inside:
                    problems.append(f"CTU {ctu} tile {index}: header 0 inside the picture")
                continue
            if not inside:
                problems.append(f"CTU {ctu} tile {index}: header {header} outside the picture")
                continue
            try:
                sectors = [written[dbf.tile_address(picture, ctu, index, s)] for s in range(header)]
                if header < 3 and dbf.tile_address(picture, ctu, index, header) in written:
                    raise ValueError("a sector past the header's count is written")
                values = dbf.decode_tile(header, sectors, dbf.tile_shape(index))
            except (KeyError, ValueError) as error:
                problems.append(f"CTU {ctu} tile {index}: {error!r}")
                continue
            if values != samples[ctu, index]:
                problems.append(f"CTU {ctu} tile {index}: decoded samples differ from the filter")
            decoded += 1
    if decoded != len(samples):
        problems.append(f"{decoded} of {len(samples)} tiles decoded")
    return problems


def case_folder(name):
    return os.path.join(gen_cases.CASE_FOLDER, name)


class HandWorked(unittest.TestCase):

    def test_thresholds(self):
        beta, tc = dbf.luma_thresholds(np.array([2, 1]), np.array([37, 33]), np.array([37, 30]),
                                       np.array([0, 1]), np.array([0, -1]))
        self.assertEqual(beta.tolist(), [144, 120])
        self.assertEqual(tc.tolist(), [20, 8])
        tc = dbf.chroma_threshold(np.array([44, 35, 51]), np.array([40, 35, 51]),
                                  np.array([1, 0, 6]), np.array([3, -1, 12]))
        self.assertEqual(tc.tolist(), [32, 16, 96])
        beta, tc = dbf.luma_thresholds(np.array([2]), np.array([-11]), np.array([-12]),
                                       np.array([6]), np.array([6]))
        self.assertEqual((beta.tolist(), tc.tolist()), ([0], [0]))

    def test_luma_segments(self):
        step = [100, 100, 100, 100, 120, 120, 120, 120]
        curve = [200, 201, 204, 206, 236, 238, 239, 241]
        cliff = [100, 100, 100, 100, 400, 400, 400, 400]
        texture = [100, 130, 100, 130, 120, 120, 120, 120]
        segments = np.array([[step] * 4, [curve, curve, cliff, curve], [texture] * 4, [step] * 4])
        out, decision = dbf.filter_luma_segments(segments, np.array([2, 1, 2, 0]),
                                                 np.array([144, 120, 48, 144]), np.array([20, 8, 4, 20]))
        self.assertEqual(decision.tolist(), [2, 1, 0, 0])
        self.assertEqual(out[0].tolist(), [[100, 103, 105, 108, 113, 115, 118, 120]] * 4)
        weak = [200, 201, 208, 214, 228, 234, 239, 241]
        self.assertEqual(out[1].tolist(), [weak, weak, cliff, weak])
        self.assertEqual(out[2].tolist(), [texture] * 4)
        self.assertEqual(out[3].tolist(), [step] * 4)

    def test_chroma_segments(self):
        lines = [[500, 510, 560, 570], [100, 100, 400, 400]]
        segments = np.array([lines + lines, lines + lines, lines + lines])
        out, _ = dbf.filter_chroma_segments(segments, np.array([2, 2, 1]), np.array([32, 16, 32]))
        self.assertEqual(out[0].tolist(), [[500, 526, 544, 570], [100, 132, 368, 400]] * 2)
        self.assertEqual(out[1].tolist(), [[500, 526, 544, 570], [100, 116, 384, 400]] * 2)
        self.assertEqual(out[2].tolist(), lines + lines)

    def test_picture(self):
        luma = np.full((32, 64), 512)
        cb = np.full((16, 32), 512)
        cr = np.full((16, 32), 512)
        bs_v = np.zeros((8, 16), dtype=int)
        bs_h = np.zeros((8, 16), dtype=int)
        qp8 = np.full((4, 8), 30)
        beta = np.zeros((8, 16), dtype=int)
        tc = np.zeros((8, 16), dtype=int)

        # strong, x = 8, rows 0 to 3
        luma[0:4, 4:12] = [100, 100, 100, 100, 120, 120, 120, 120]
        bs_v[0, 2] = 2
        qp8[0, 0:2] = 37

        # weak, x = 32, rows 4 to 7, offsets from the Q block only
        curve = [200, 201, 204, 206, 236, 238, 239, 241]
        luma[4:8, 28:36] = [curve, curve, [100] * 4 + [400] * 4, curve]
        bs_v[1, 8] = 1
        qp8[0, 3], qp8[0, 4] = 30, 33
        beta[1, 8], tc[1, 8] = 1, -1
        beta[1, 7], tc[1, 7] = 6, 6

        # no filtering: texture at x = 16, negative QP at x = 48
        luma[8:12, 12:20] = [100, 130, 100, 130, 120, 120, 120, 120]
        bs_v[2, 4] = 2
        qp8[1, 1:3] = 22
        luma[0:4, 44:52] = [100, 100, 100, 100, 120, 120, 120, 120]
        bs_v[0, 12] = 2
        qp8[0, 5], qp8[0, 6] = -12, -11

        # Cb horizontal edge at chroma row 8, columns 0 to 3, picture offset +3
        cb[6:10, 0:4] = np.array([[500], [510], [560], [570]])
        bs_h[4, 0] = 2
        qp8[1, 0], qp8[2, 0] = 40, 44
        tc[4, 0] = 1

        picture = dbf.make_picture(luma, cb, cr, bs_v, bs_h, qp8, beta, tc, cb_qp_offset=3)
        planes, _ = dbf.deblock(picture)
        expected_luma = luma.copy()
        expected_luma[0:4, 4:12] = [100, 103, 105, 108, 113, 115, 118, 120]
        weak = [200, 201, 208, 214, 228, 234, 239, 241]
        expected_luma[4:8, 28:36] = [weak, weak, [100] * 4 + [400] * 4, weak]
        expected_cb = cb.copy()
        expected_cb[6:10, 0:4] = np.array([[500], [526], [544], [570]])
        self.assertEqual(planes[0].tolist(), expected_luma.tolist())
        self.assertEqual(planes[1].tolist(), expected_cb.tolist())
        self.assertEqual(planes[2].tolist(), cr.tolist())

    def test_completion_small(self):
        picture = case_files.read_case(case_folder("small"))[0]
        result = dbf.run(picture)
        beats = {tile.index: tile.completion_beat for tile in result.tiles}
        self.assertEqual([beats[t] for t in (0, 1, 2, 3, 4)], [8, 16, 24, 30, 9])
        self.assertEqual([beats[t] for t in (64, 65, 80, 81)], [39, 39, 47, 47])
        self.assertEqual(len(result.stream), 48)

    def test_tile_codes(self):
        flat = np.full((1, 64), 512)
        ramp = np.array([[514 + 2 * i + 2 * j for j in range(4) for i in range(16)]])
        over = ramp.copy()
        over[0, 63] += 2
        small = np.full((1, 64), 515)
        small[0, [0, 16, 32, 48]] = 510
        headers, sectors = dbf.encode_tiles(np.concatenate([flat, ramp, over, small]), dbf.LUMA_TILE)
        self.assertEqual(headers.tolist(), [1, 1, 2, 1])
        self.assertEqual(sectors[0], [0])
        self.assertEqual(sectors[1], [int("9243" * 16, 16)])
        self.assertEqual(sectors[2], [int("4444" + "9243" * 15, 16), 0x8])
        self.assertEqual(sectors[3], [0xA34])

        checker = np.array([[1023 * ((i + j) % 2) for j in range(4) for i in range(16)]])
        headers, sectors = dbf.encode_tiles(checker, dbf.LUMA_TILE)
        raw = sum(int(value) << (10 * s) for s, value in enumerate(checker[0]))
        self.assertEqual(headers.tolist(), [3])
        self.assertEqual(sectors[0], [raw & dbf.SECTOR_MASK, (raw >> 256) & dbf.SECTOR_MASK, raw >> 512])

        for tile, shape in ((ramp, dbf.LUMA_TILE), (over, dbf.CHROMA_TILE), (checker, dbf.CHROMA_TILE)):
            headers, sectors = dbf.encode_tiles(tile, shape)
            self.assertEqual(dbf.decode_tile(int(headers[0]), sectors[0], shape), tile[0].tolist())

    def test_addresses_wrap(self):
        picture, writes, _ = case_files.read_case(case_folder("strength"))
        addresses = {address for address, _ in writes}
        self.assertEqual(picture.header_base, 0xFFFFFFF8)
        self.assertTrue({0xFFFFFFFF, 0x00000000, 0x00000007} <= addresses)
        picture, writes, _ = case_files.read_case(case_folder("small"))
        addresses = {address for address, _ in writes}
        self.assertEqual(picture.tile_base, 0xFFFFFF80)
        self.assertIn(0xFFFFFF80 + 3 * 81 + 1 - (1 << 32), addresses)
        self.assertEqual(dbf.tile_address(picture, 0, 81, 1), 0x00000074)

    def test_stream_order(self):
        for width, height in ((64, 8), (192, 72), (128, 128), (256, 40), (64, 56)):
            order = dbf.stream_order(width, height)
            self.assertEqual([tuple(beat) for beat in order.tolist()], scalar_stream(width, height))
            self.assertEqual(len(order), 48 * (height // 8) * (width // 64))


class Reference(unittest.TestCase):

    def test_filter_against_scalar(self):
        for name in ("natural", "full", "partial", "strength", "small", "reset"):
            picture = case_files.read_case(case_folder(name))[0]
            planes, _ = dbf.deblock(picture)
            for component, expected in enumerate(scalar_deblock(picture)):
                self.assertEqual(planes[component].tolist(), expected.tolist(), f"{name} {component}")

    def test_completion_against_scalar(self):
        for name in ("small", "partial", "full"):
            picture = case_files.read_case(case_folder(name))[0]
            order = dbf.stream_order(picture.width, picture.height)
            planes = dbf.completion_planes(dbf.sample_beats(picture, order))
            for component, expected in enumerate(scalar_completion(picture, order.tolist())):
                self.assertEqual(planes[component].tolist(), expected.tolist(), f"{name} {component}")

    def test_strength_case_filters(self):
        result = dbf.run(case_files.read_case(case_folder("strength"))[0])
        decisions = np.concatenate([result.decisions[0, "v"], result.decisions[0, "h"]])
        self.assertTrue((decisions == 0).any() and (decisions == 1).any() and (decisions == 2).any())
        self.assertGreaterEqual(sum(tile.header == 3 for tile in result.tiles), 5)


class Cases(unittest.TestCase):

    def test_every_case(self):
        for name in CASES:
            with self.subTest(case=name):
                self.assertEqual(check_case(case_folder(name)), [])

    def test_tall_case(self):
        folder = case_folder("tall")
        self.assertEqual(check_case(folder), [])
        picture = case_files.read_case(folder)[0]
        self.assertEqual((picture.ctu_columns, picture.ctu_rows, picture.height), (1, 17, 1032))
        result = dbf.run(picture)

        # field bits of the tiles that fit two sectors
        every_bit = {(g, w, k, b, v) for g in range(16) for w in range(8, 12)
                     for k in range(4) for b in range(w) for v in (0, 1)}
        for shape, indices in ((dbf.LUMA_TILE, range(64)), (dbf.CHROMA_TILE, range(64, 96))):
            seen = set()
            for tile in result.tiles:
                if tile.index in indices and tile.header <= 2:
                    seen |= gen_cases.group_bits(tile.samples.ravel().tolist(), shape)
            self.assertEqual(every_bit - seen, gen_cases.UNREACHABLE_BITS, shape)

        # ramps of CTU rows 6 to 9
        decisions = np.concatenate([result.decisions[0, "v"], result.decisions[0, "h"]])
        self.assertEqual((np.sum(decisions == 2), np.sum(decisions == 1)), (130, 865))

    def test_pair_case(self):
        folder = case_folder("pair")
        self.assertEqual(check_case(folder), [])
        picture = case_files.read_case(folder)[0]
        self.assertEqual((picture.ctu_columns, picture.ctu_rows), (2, 1))
        result = dbf.run(picture)
        self.assertEqual([(tile.ctu, tile.index) for tile in result.tiles if tile.header == 3], [(0, 2)])

        # CTU 0 flushes its right edge in CTU 1, which flushes nothing
        second = 48 * picture.height // 8
        late = {tile.index for tile in result.tiles if tile.ctu == 0 and tile.completion_beat >= second}
        self.assertTrue({3, 7, 11, 15} <= late, sorted(late))
        self.assertTrue(all(second <= tile.completion_beat < 2 * second
                            for tile in result.tiles if tile.ctu == 1))

    def test_generator_matches_files(self):
        with tempfile.TemporaryDirectory() as folder:
            for name in ("strength", "partial", "noise"):
                picture = gen_cases.build(name)
                case_files.write_case(os.path.join(folder, name), picture, dbf.run(picture))
                for file in ("sizes.hex", "config.hex", "beats.hex", "writes.hex", "tiles.hex"):
                    with open(os.path.join(folder, name, file)) as new, \
                            open(os.path.join(case_folder(name), file)) as old:
                        self.assertEqual(new.read(), old.read(), f"{name}/{file}")


class WrongInput(unittest.TestCase):

    def flipped(self, name, file, line, bit):
        folder = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, folder)
        copy = os.path.join(folder, name)
        shutil.copytree(case_folder(name), copy)
        path = os.path.join(copy, file)
        with open(path) as handle:
            lines = handle.read().split("\n")
        digits = len(lines[line])
        value = int(lines[line], 16) ^ (1 << bit)
        lines[line] = f"{value:0{digits}x}"
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        return check_case(copy)

    def test_tile_sector_bit(self):
        _, writes, _ = case_files.read_case(case_folder("strength"))
        line = next(n for n, (address, _) in enumerate(writes) if address == 0x00001000 + 3 * 5)
        problems = self.flipped("strength", "writes.hex", line, 17)
        self.assertTrue(any("differs from the model" in p for p in problems), problems)
        self.assertTrue(any("tile 5:" in p for p in problems), problems)

    def test_header_sector_bit(self):
        _, writes, _ = case_files.read_case(case_folder("small"))
        line = next(n for n, (address, _) in enumerate(writes) if address == 0x00000401)
        problems = self.flipped("small", "writes.hex", line, 0)
        self.assertTrue(any("tile 64" in p for p in problems), problems)

    def test_beat_bit(self):
        problems = self.flipped("full", "beats.hex", 700, 3)
        self.assertNotEqual(problems, [])

    def test_completion_beat(self):
        problems = self.flipped("partial", "tiles.hex", 10, 0)
        self.assertEqual(problems, ["tiles.hex differs from the model"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
