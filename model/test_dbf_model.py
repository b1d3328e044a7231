"""Self-tests of the reference model, run with python3 model/test_dbf_model.py."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dbf_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ("workload", "cores1", "cores2", "cores3", "boundary", "backpressure", "reset_pre",
              "reset_post", "change_a", "change_b", "mixed", "small", "regs")


def flat_picture(width, height, value=100, qp=30):
    picture = model.Picture(width, height, 0)
    for plane in picture.planes:
        for row in plane:
            row[:] = bytes([value]) * len(row)
    for row in range(height):
        for column in range(width):
            header = model.PairHeader()
            header.qp = [[[qp, qp, qp] for _ in range(2)] for _ in range(3)]
            picture.headers[row][column] = header
    return picture


class Tables(unittest.TestCase):

    def test_known_entries(self):
        self.assertEqual(model.ALPHA[51], 255)
        self.assertEqual(model.BETA[51], 18)
        self.assertEqual(model.TC0[51], (13, 17, 25))
        self.assertEqual(model.ALPHA[16], 4)
        self.assertEqual(model.BETA[16], 2)
        self.assertEqual(model.ALPHA[40], 80)
        self.assertEqual(model.BETA[40], 13)
        self.assertEqual(model.TC0[17], (0, 0, 1))
        self.assertEqual(model.TC0[23], (1, 1, 1))
        self.assertEqual(model.TC0[40], (4, 5, 7))
        self.assertEqual(model.CHROMA_QP[39], 35)
        self.assertEqual(model.CHROMA_QP[51], 39)

    def test_zero_below_16(self):
        self.assertEqual(model.ALPHA[:16], [0] * 16)
        self.assertEqual(model.BETA[:16], [0] * 16)
        self.assertEqual(model.TC0[:17], [(0, 0, 0)] * 17)

    def test_monotonic(self):
        for index in range(51):
            self.assertLessEqual(model.ALPHA[index], model.ALPHA[index + 1])
            self.assertLessEqual(model.BETA[index], model.BETA[index + 1])
            for bs in range(3):
                self.assertLessEqual(model.TC0[index][bs], model.TC0[index + 1][bs])
                if bs:
                    self.assertLessEqual(model.TC0[index][bs - 1], model.TC0[index][bs])


class LineFilter(unittest.TestCase):
    """Single lines worked out by hand from clause 8.7.2.3 and 8.7.2.4 (QP 30: alpha 25, beta 8)."""

    def run_line(self, p, q, bs, chroma=False, qp=30, offset_a=0, offset_b=0):
        result = model.filter_samples(p, q, bs, chroma, qp, qp, offset_a, offset_b)
        return result if result is not None else (p, q)

    def test_normal_luma(self):
        # tC0 1, tC 3, delta (40 - 10 + 4) >> 3 = 4 clipped to 3
        # p1 + Clip3(-1, 1, (60 + 65 - 120) >> 1), q1 + Clip3(-1, 1, (70 + 65 - 140) >> 1)
        p, q = self.run_line([60, 60, 60, 60], [70, 70, 70, 70], 2)
        self.assertEqual(p, [63, 61, 60, 60])
        self.assertEqual(q, [67, 69, 70, 70])

    def test_normal_luma_without_ap(self):
        # ap = 10 is not below beta, so tC = 1 + 0 + 1 = 2 and p1 keeps its value
        p, q = self.run_line([60, 60, 70, 60], [70, 70, 70, 70], 2)
        self.assertEqual(p, [62, 60, 70, 60])
        self.assertEqual(q, [68, 69, 70, 70])

    def test_normal_chroma(self):
        # tC = tC0 + 1 = 2, p1 and q1 unchanged
        p, q = self.run_line([60, 60], [70, 70], 2, chroma=True)
        self.assertEqual(p, [62, 60])
        self.assertEqual(q, [68, 70])

    def test_strong_luma(self):
        # |p0 - q0| = 6 < (25 >> 2) + 2 = 8
        p, q = self.run_line([50, 50, 50, 50], [56, 56, 56, 56], 4)
        self.assertEqual(p, [52, 52, 51, 50])
        self.assertEqual(q, [54, 55, 55, 56])

    def test_strong_step_too_large(self):
        # |p0 - q0| = 10 is not below 8, so only p0 and q0 take the 3-tap form
        p, q = self.run_line([50, 50, 50, 50], [60, 60, 60, 60], 4)
        self.assertEqual(p, [53, 50, 50, 50])
        self.assertEqual(q, [58, 60, 60, 60])

    def test_strong_chroma(self):
        p, q = self.run_line([50, 50], [56, 56], 4, chroma=True)
        self.assertEqual(p, [52, 50])
        self.assertEqual(q, [55, 56])

    def test_alpha_and_beta_gate(self):
        self.assertIsNone(model.filter_samples([60, 60, 60, 60], [85, 85, 85, 85], 2, False, 30, 30, 0, 0))
        self.assertIsNotNone(model.filter_samples([60, 60, 60, 60], [84, 84, 84, 84], 2, False, 30, 30, 0, 0))
        self.assertIsNone(model.filter_samples([60, 68, 60, 60], [70, 70, 70, 70], 2, False, 30, 30, 0, 0))
        self.assertIsNone(model.filter_samples([60, 60, 60, 60], [70, 70, 70, 70], 0, False, 30, 30, 0, 0))

    def test_indices_and_offsets(self):
        # qPav (51 + 0 + 1) >> 1 = 26, indexA 26 + 12 = 38: alpha 63, tC0 for bS 3 is 6
        result = model.filter_samples([100, 100, 100, 100], [140, 140, 140, 140], 3, False, 51, 0, 12, 12)
        self.assertIsNotNone(result)
        # indexA 26 - 12 = 14: alpha 0, nothing is filtered
        self.assertIsNone(model.filter_samples([100, 100, 100, 100], [101, 101, 101, 101], 3, False, 51, 0, -12, -12))

    def test_clip1(self):
        # QP 51: alpha 255, beta 18, tC0 25 for bS 3, tC 27; delta (4 + 15 + 4) >> 3 = 2, p0 + 2 = 256
        p, q = self.run_line([254, 255, 255, 255], [255, 240, 240, 240], 3, qp=51)
        self.assertEqual(p[0], 255)
        self.assertEqual(q[0], 253)


class Header(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            header = model.PairHeader()
            header.core = rng.randint(0, 3)
            header.tag = rng.randint(0, 15)
            header.width = rng.randint(1, 120)
            header.height = rng.randint(1, 34)
            header.row = rng.randint(0, 33)
            header.field = rng.randint(0, 1)
            header.left_field = rng.randint(0, 1)
            header.upper_field = rng.randint(0, 1)
            header.offset_a, header.offset_b = rng.randint(-12, 12), rng.randint(-12, 12)
            header.qp = [[[rng.randint(0, 51) for _ in range(3)] for _ in range(2)] for _ in range(3)]
            header.bs_left = [rng.randint(0, 4) for _ in range(32)]
            header.bs_top = [[rng.randint(0, 4) for _ in range(4)] for _ in range(2)]
            header.bs_top_bottom = [rng.randint(0, 4) for _ in range(4)]
            header.bs_vertical = [[[rng.randint(0, 4) for _ in range(4)] for _ in range(3)] for _ in range(2)]
            header.bs_horizontal = [[[rng.randint(0, 4) for _ in range(4)] for _ in range(3)] for _ in range(2)]
            beats = model.encode_header(header)
            self.assertTrue(all(0 <= beat < 1 << 128 for beat in beats))
            self.assertEqual(model.decode_header(beats), header)

    def test_bit_positions(self):
        header = model.PairHeader()
        header.offset_a = -12
        header.bs_horizontal[1][2][3] = 4
        header.qp[2][1][2] = 51
        header.bs_left[31] = 3
        header.bs_top_bottom[3] = 1
        header.bs_vertical[1][2][3] = 2
        header.bs_top[1][3] = 4
        beat0, beat1, beat2, beat3 = model.encode_header(header)
        self.assertEqual(beat0, (1 << 6) | (1 << 13) | (0b10100 << 28) | (4 << 107))
        self.assertEqual(beat1, 51 << 102)
        self.assertEqual(beat2, (3 << 93) | (1 << 117))
        self.assertEqual(beat3, (2 << 69) | (4 << 81))


class Geometry(unittest.TestCase):
    """Single MBAFF edges on small pictures, values worked out by hand as in LineFilter.test_normal_luma."""

    def mixed_top(self, first_pass):
        # upper field pair, lower frame pair: field lines of the upper pair meet the lower pair's lines of equal parity
        picture = flat_picture(1, 2)
        upper, lower = picture.headers[0][0], picture.headers[1][0]
        upper.field = 1
        lower.upper_field = 1
        luma = picture.planes[0]
        for y in range(24, 32):
            luma[y][:] = bytes([90 if y % 2 == 0 else 200]) * 16
        for y in range(32, 40):
            luma[y][:] = bytes([96 if y % 2 == 0 else 205]) * 16
        if first_pass:
            lower.bs_top[0] = [2, 2, 2, 2]
        else:
            lower.bs_top_bottom = [2, 2, 2, 2]
        model.filter_picture(picture)
        return [luma[y][5] for y in range(24, 40)]

    def test_mixed_top_first_pass(self):
        self.assertEqual(self.mixed_top(True),
                         [90, 200, 90, 200, 91, 200, 92, 200, 94, 205, 95, 205, 96, 205, 96, 205])

    def test_mixed_top_second_pass(self):
        # p 200, q 205, tC 3: delta (20 - 5 + 4) >> 3 = 2, p1 + Clip3(-1, 1, (200 + 203 - 400) >> 1)
        self.assertEqual(self.mixed_top(False),
                         [90, 200, 90, 200, 90, 201, 90, 202, 96, 203, 96, 204, 96, 205, 96, 205])

    def test_field_under_frame(self):
        # MB 1 of a field pair meets the odd lines 31, 29 of a frame pair
        picture = flat_picture(1, 2)
        lower = picture.headers[1][0]
        lower.field = 1
        lower.bs_top[1] = [2, 2, 2, 2]
        luma = picture.planes[0]
        for y in range(24, 32):
            luma[y][:] = bytes([60]) * 16
        for y in range(32, 40):
            luma[y][:] = bytes([70]) * 16
        model.filter_picture(picture)
        self.assertEqual([luma[y][0] for y in range(26, 38)],
                         [60, 60, 60, 61, 60, 63, 70, 67, 70, 69, 70, 70])

    def test_left_qp_from_field_neighbour(self):
        # left field pair: MB 0 (even lines) QP 51, MB 1 (odd lines) QP 0. Only even lines pass alpha.
        picture = flat_picture(2, 1, qp=51)
        left, current = picture.headers[0][0], picture.headers[0][1]
        left.field = 1
        left.qp[0][1] = [0, 0, 0]
        current.left_field = 1
        current.qp[1] = [[51, 51, 51], [0, 0, 0]]
        current.bs_left = [1] * 32
        for row in picture.planes[0]:
            row[:] = bytes([80]) * 16 + bytes([100]) * 16
        model.filter_picture(picture)
        luma = picture.planes[0]
        for y in range(32):
            if y % 2:
                self.assertEqual(luma[y][15], 80, y)
                self.assertEqual(luma[y][16], 100, y)
            else:
                # qPav 51, tC0 13 for bS 1, tC 15: delta (80 - 20 + 4) >> 3 = 8, p1 and q1 move by 5
                self.assertEqual([luma[y][x] for x in range(13, 19)], [80, 85, 88, 92, 95, 100], y)

    def test_chroma_left_bs_from_luma_line_2k(self):
        picture = flat_picture(2, 1)
        current = picture.headers[0][1]
        current.bs_left[2] = 2
        for plane in picture.planes[1:]:
            for row in plane:
                row[:] = bytes([60]) * 8 + bytes([70]) * 8
        model.filter_picture(picture)
        cb = picture.planes[1]
        self.assertEqual([cb[y][7] for y in range(4)], [60, 62, 60, 60])
        self.assertEqual([cb[y][8] for y in range(4)], [70, 68, 70, 70])

    def test_picture_edges_forced_off(self):
        picture = flat_picture(1, 1)
        header = picture.headers[0][0]
        header.field = 1
        header.left_field = 1
        header.upper_field = 1
        header.bs_left = [4] * 32
        header.bs_top = [[4] * 4, [4] * 4]
        header.bs_top_bottom = [4] * 4
        rng = random.Random(3)
        for plane in picture.planes:
            for row in plane:
                row[:] = bytes(rng.randint(100, 104) for _ in range(len(row)))
        before = [bytes(row) for plane in picture.planes for row in plane]
        model.filter_picture(picture)
        self.assertEqual([bytes(row) for plane in picture.planes for row in plane], before)


def literal_filter(picture):
    """Clause 8.7 written out with its own sample addressing (6.4.1, 8.7.1), for comparison with the model.

    The MB that holds p0 is found from the picture's field map, not from the header's neighbour fields.
    """
    width, height = picture.width, picture.height
    fields = [[picture.headers[r][x].field for x in range(width)] for r in range(height)]

    def holder_qp(y, x, comp):
        lines = 8 if comp else 16
        r, c = y // (2 * lines), x // lines
        pair_line = y % (2 * lines)
        b = pair_line % 2 if fields[r][c] else pair_line // lines
        return picture.headers[r][c].qp[0][b][comp]

    for address in range(2 * width * height):
        m = address % 2
        row, column = divmod(address // 2, width)
        header = picture.headers[row][column]
        field_mb = header.field
        x_i = 16 * column
        y_i = 32 * row + (m if field_mb else 16 * m)
        filter_left = column > 0
        filter_top = not (row == 0 and (field_mb or m == 0))
        mixed_top = m == 0 and row > 0 and not field_mb and fields[row - 1][column]
        for comp in range(3):
            plane = picture.planes[comp]
            chroma = comp > 0
            n = 8 if chroma else 16
            depth = 2 if chroma else 4
            x_p = x_i // 2 if chroma else x_i
            y_p = (y_i + 1) // 2 if chroma else y_i
            dy_mb = 2 if field_mb else 1

            def line_filter(p_positions, q_positions, bs):
                if bs == 0:
                    return
                p = [plane[y][x] for y, x in p_positions]
                q = [plane[y][x] for y, x in q_positions]
                qp_p = holder_qp(p_positions[0][0], p_positions[0][1], comp)
                qp_q = holder_qp(q_positions[0][0], q_positions[0][1], comp)
                result = model.filter_samples(p, q, bs, chroma, qp_p, qp_q, header.offset_a, header.offset_b)
                if result:
                    for (y, x), value in zip(p_positions + q_positions, result[0] + result[1]):
                        plane[y][x] = value

            def vertical(x_e, strength):
                for y_e in range(n):
                    y = y_p + dy_mb * y_e
                    line_filter([(y, x_p + x_e - i - 1) for i in range(depth)],
                                [(y, x_p + x_e + i) for i in range(depth)], strength(y_e))

            def horizontal(y_e, dy, strength):
                for x_e in range(n):
                    line_filter([(y_p + dy * (y_e - i - 1) - y_e % 2, x_p + x_e) for i in range(depth)],
                                [(y_p + dy * (y_e + i) - y_e % 2, x_p + x_e) for i in range(depth)], strength(x_e))

            scale = 2 if chroma else 1
            if filter_left:
                vertical(0, lambda y_e: header.bs_left[16 * m + scale * y_e])
            for e in ((2,) if chroma else (1, 2, 3)):
                vertical(4 * e // scale, lambda y_e, e=e: header.bs_vertical[m][e - 1][scale * y_e // 4])
            if filter_top and mixed_top:
                horizontal(0, 2, lambda x_e: header.bs_top[0][scale * x_e // 4])
                horizontal(1, 2, lambda x_e: header.bs_top_bottom[scale * x_e // 4])
            elif filter_top:
                horizontal(0, dy_mb, lambda x_e: header.bs_top[m][scale * x_e // 4])
            for e in ((2,) if chroma else (1, 2, 3)):
                horizontal(4 * e // scale, dy_mb, lambda x_e, e=e: header.bs_horizontal[m][e - 1][scale * x_e // 4])


class Literal(unittest.TestCase):
    """The model against clause 8.7 written with the standard's addressing, on generated pictures."""

    def test_against_literal(self):
        import gen_cases
        rng = random.Random(5)
        for width, height, style in ((6, 4, "random"), (8, 8, "mixed"), (1, 3, "random"), (5, 1, "random")):
            picture = gen_cases.PictureBuilder(rng, width, height, 0, style).build()
            expected = picture.copy()
            literal_filter(expected)
            actual = picture.copy()
            model.filter_picture(actual)
            self.assertEqual(actual.planes, expected.planes, (width, height, style))
            self.assertNotEqual(actual.planes, picture.planes)


class Streams(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(11)
        pictures = []
        for tag, (width, height) in enumerate([(3, 2), (2, 3), (1, 1)]):
            picture = flat_picture(width, height)
            picture.tag = tag
            for plane in picture.planes:
                for row in plane:
                    row[:] = bytes(rng.randint(0, 255) for _ in range(len(row)))
            for headers in picture.headers:
                for header in headers:
                    header.field = rng.randint(0, 1)
            pictures.append(picture)
        for cores in (1, 2, 3, 4):
            streams = model.core_streams(pictures, cores)
            self.assertEqual(sum(len(s) for s in streams), 52 * (6 + 6 + 1))
            decoded = model.decode_streams(streams, cores)
            for original, rebuilt in zip(pictures, decoded):
                self.assertEqual(original.planes, rebuilt.planes)
                self.assertEqual((original.tag, original.width, original.height),
                                 (rebuilt.tag, rebuilt.width, rebuilt.height))

    def test_row_order(self):
        pictures = [flat_picture(2, 2), flat_picture(1, 3)]
        streams = model.core_streams(pictures, 2)
        rows = [model.decode_header(streams[0][i:i + 4]).row for i in range(0, len(streams[0]), 52)]
        self.assertEqual(rows, [0, 0, 0, 2])
        rows = [model.decode_header(streams[1][i:i + 4]).row for i in range(0, len(streams[1]), 52)]
        self.assertEqual(rows, [1, 1, 1])


class CaseFiles(unittest.TestCase):
    """The committed cases are consistent with the model and make the filter act."""

    def test_cases(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                directory = os.path.join(CASES, name)
                cores, pictures, expect = model.load_case(directory)
                filtered = model.filter_pictures(pictures)
                words = [w for picture in filtered for w in picture.words()]
                before = [w for picture in pictures for w in picture.words()]
                self.assertEqual(len(words), len(expect))
                self.assertEqual(words, expect)
                changed = sum(1 for a, b in zip(words, before) if a != b)
                self.assertGreater(changed, len(words) // 4)


if __name__ == "__main__":
    unittest.main(verbosity=2)
