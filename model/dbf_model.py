"""Reference model of the dbf block: H.264 clause 8.7 on MBAFF pictures, and the ingress pair streams."""

import argparse
import copy
import os
import sys
from collections import Counter
from dataclasses import dataclass
from dataclasses import field as _member

# Table 8-16, alpha' by indexA and beta' by indexB
ALPHA = [0] * 16 + [
    4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28, 32, 36,
    40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182, 203, 226, 255, 255,
]
BETA = [0] * 16 + [
    2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9,
    10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17, 18, 18,
]

# Table 8-17, tC0' for bS 1, 2 and 3 by indexA
TC0 = [(0, 0, 0)] * 17 + [
    (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 1, 1), (0, 1, 1), (1, 1, 1),
    (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 2), (1, 1, 2), (1, 1, 2), (1, 1, 2),
    (1, 2, 3), (1, 2, 3), (2, 2, 3), (2, 2, 4), (2, 3, 4), (2, 3, 4), (3, 3, 5),
    (3, 4, 6), (3, 4, 6), (4, 5, 7), (4, 5, 8), (4, 6, 9), (5, 7, 10), (6, 8, 11),
    (6, 8, 13), (7, 10, 14), (8, 11, 16), (9, 12, 18), (10, 13, 20), (11, 15, 23),
    (13, 17, 25),
]

# Table 8-15, QPC by qPI
CHROMA_QP = list(range(30)) + [
    29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39,
]

assert len(ALPHA) == 52 and len(BETA) == 52 and len(TC0) == 52 and len(CHROMA_QP) == 52

PAIR_BEATS = 52
HEADER_BEATS = 4
COMPONENTS = ("Y", "Cb", "Cr")


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip1(value):
    return clip3(0, 255, value)


def chroma_qp(qpy, offset):
    return CHROMA_QP[clip3(0, 51, qpy + offset)]


def _zeros(*shape):
    if len(shape) == 1:
        return [0] * shape[0]
    return [_zeros(*shape[1:]) for _ in range(shape[0])]


@dataclass
class PairHeader:
    """One pair's header fields, as doc/interface.rst names them."""

    core: int = 0
    tag: int = 0
    width: int = 1
    height: int = 1
    row: int = 0
    field: int = 0
    left_field: int = 0
    upper_field: int = 0
    offset_a: int = 0
    offset_b: int = 0
    # qp[n][b][q]: n 0 this pair, 1 left, 2 upper; b MB; q 0 QPY, 1 QPC Cb, 2 QPC Cr
    qp: list = _member(default_factory=lambda: _zeros(3, 2, 3))
    # bs_left[16m + k] for luma line k of MB m
    bs_left: list = _member(default_factory=lambda: _zeros(32))
    # bs_top[m][i]: MB 0 from beat 2 (top-field edge when mixed), MB 1 from beat 3
    bs_top: list = _member(default_factory=lambda: _zeros(2, 4))
    # bottom-field top edge of the mixed case
    bs_top_bottom: list = _member(default_factory=lambda: _zeros(4))
    # bs_vertical[m][e-1][j] and bs_horizontal[m][e-1][i] for inner edges e = 1..3
    bs_vertical: list = _member(default_factory=lambda: _zeros(2, 3, 4))
    bs_horizontal: list = _member(default_factory=lambda: _zeros(2, 3, 4))


def _put(word, value, low, bits):
    assert 0 <= value < (1 << bits), (value, low, bits)
    return word | (value << low)


def _get(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def _signed5(value):
    return (value ^ 16) - 16


def encode_header(header):
    assert -12 <= header.offset_a <= 12 and -12 <= header.offset_b <= 12

    # beat 0
    beat0 = 0
    beat0 = _put(beat0, header.core, 0, 2)
    beat0 = _put(beat0, header.tag, 2, 4)
    beat0 = _put(beat0, header.width, 6, 7)
    beat0 = _put(beat0, header.height, 13, 6)
    beat0 = _put(beat0, header.row, 19, 6)
    beat0 = _put(beat0, header.field, 25, 1)
    beat0 = _put(beat0, header.left_field, 26, 1)
    beat0 = _put(beat0, header.upper_field, 27, 1)
    beat0 = _put(beat0, header.offset_a & 31, 28, 5)
    beat0 = _put(beat0, header.offset_b & 31, 33, 5)
    for m in range(2):
        for e in range(3):
            for i in range(4):
                beat0 = _put(beat0, header.bs_horizontal[m][e][i], 38 + 3 * (4 * (3 * m + e) + i), 3)

    # beat 1
    beat1 = 0
    for n in range(3):
        for b in range(2):
            for q in range(3):
                assert header.qp[n][b][q] <= 51
                beat1 = _put(beat1, header.qp[n][b][q], 6 * (3 * (2 * n + b) + q), 6)

    # beat 2
    beat2 = 0
    for line in range(32):
        beat2 = _put(beat2, header.bs_left[line], 3 * line, 3)
    for i in range(4):
        beat2 = _put(beat2, header.bs_top[0][i], 96 + 3 * i, 3)
        beat2 = _put(beat2, header.bs_top_bottom[i], 108 + 3 * i, 3)

    # beat 3
    beat3 = 0
    for m in range(2):
        for e in range(3):
            for j in range(4):
                beat3 = _put(beat3, header.bs_vertical[m][e][j], 3 * (4 * (3 * m + e) + j), 3)
    for i in range(4):
        beat3 = _put(beat3, header.bs_top[1][i], 72 + 3 * i, 3)

    beats = [beat0, beat1, beat2, beat3]
    for value in _all_bs(header):
        assert 0 <= value <= 4
    return beats


def _all_bs(header):
    values = list(header.bs_left) + list(header.bs_top_bottom) + header.bs_top[0] + header.bs_top[1]
    for m in range(2):
        for e in range(3):
            values += header.bs_vertical[m][e] + header.bs_horizontal[m][e]
    return values


def decode_header(beats):
    beat0, beat1, beat2, beat3 = beats[:4]
    header = PairHeader()
    header.core = _get(beat0, 0, 2)
    header.tag = _get(beat0, 2, 4)
    header.width = _get(beat0, 6, 7)
    header.height = _get(beat0, 13, 6)
    header.row = _get(beat0, 19, 6)
    header.field = _get(beat0, 25, 1)
    header.left_field = _get(beat0, 26, 1)
    header.upper_field = _get(beat0, 27, 1)
    header.offset_a = _signed5(_get(beat0, 28, 5))
    header.offset_b = _signed5(_get(beat0, 33, 5))
    for m in range(2):
        for e in range(3):
            for i in range(4):
                header.bs_horizontal[m][e][i] = _get(beat0, 38 + 3 * (4 * (3 * m + e) + i), 3)
    for n in range(3):
        for b in range(2):
            for q in range(3):
                header.qp[n][b][q] = _get(beat1, 6 * (3 * (2 * n + b) + q), 6)
    for line in range(32):
        header.bs_left[line] = _get(beat2, 3 * line, 3)
    for i in range(4):
        header.bs_top[0][i] = _get(beat2, 96 + 3 * i, 3)
        header.bs_top_bottom[i] = _get(beat2, 108 + 3 * i, 3)
    for m in range(2):
        for e in range(3):
            for j in range(4):
                header.bs_vertical[m][e][j] = _get(beat3, 3 * (4 * (3 * m + e) + j), 3)
    for i in range(4):
        header.bs_top[1][i] = _get(beat3, 72 + 3 * i, 3)
    return header


class Picture:
    """An MBAFF frame of width x height pairs with one header per pair."""

    def __init__(self, width, height, tag):
        self.width = width
        self.height = height
        self.tag = tag
        self.planes = [
            [bytearray(16 * width) for _ in range(32 * height)],
            [bytearray(8 * width) for _ in range(16 * height)],
            [bytearray(8 * width) for _ in range(16 * height)],
        ]
        self.headers = [[None] * width for _ in range(height)]

    def copy(self):
        other = Picture.__new__(Picture)
        other.width = self.width
        other.height = self.height
        other.tag = self.tag
        other.planes = [[bytearray(row) for row in plane] for plane in self.planes]
        other.headers = copy.deepcopy(self.headers)
        return other

    def words(self):
        result = []
        for plane in self.planes:
            for row in plane:
                for w in range(len(row) // 4):
                    result.append(int.from_bytes(row[4 * w:4 * w + 4], "little"))
        return result


def mb_line(row, mb, k, field_pair, lines):
    """Picture line of line k of MB mb in pair row `row`; lines is 16 for luma, 8 for chroma."""
    top = 2 * lines * row
    if field_pair:
        return top + 2 * k + mb
    return top + lines * mb + k


def neighbour_mb(pair_line, field_pair, lines):
    """MB of a neighbour pair that holds its pair line pair_line."""
    if field_pair:
        return pair_line % 2
    return pair_line // lines


# Block beats 4..51

def _block_positions(column):
    positions = []
    for mb in range(2):
        for j in range(4):
            for i in range(4):
                positions.append((0, mb, j, i, 16, 16 * column))
        for comp in (1, 2):
            for j in range(2):
                for i in range(2):
                    positions.append((comp, mb, j, i, 8, 8 * column))
    return positions


def pair_blocks(picture, row, column):
    header = picture.headers[row][column]
    blocks = []
    for comp, mb, j, i, lines, x0 in _block_positions(column):
        plane = picture.planes[comp]
        value = 0
        for r in range(4):
            y = mb_line(row, mb, 4 * j + r, header.field, lines)
            for c in range(4):
                value |= plane[y][x0 + 4 * i + c] << (8 * (4 * r + c))
        blocks.append(value)
    return blocks


def set_pair_blocks(picture, row, column, blocks):
    header = picture.headers[row][column]
    positions = _block_positions(column)
    assert len(blocks) == len(positions) == 48
    for (comp, mb, j, i, lines, x0), value in zip(positions, blocks):
        plane = picture.planes[comp]
        for r in range(4):
            y = mb_line(row, mb, 4 * j + r, header.field, lines)
            for c in range(4):
                plane[y][x0 + 4 * i + c] = (value >> (8 * (4 * r + c))) & 255


# Line filter, clauses 8.7.2.2 to 8.7.2.4

def filter_samples(p, q, bs, chroma, qp_p, qp_q, offset_a, offset_b, stats=None, kind=None):
    """Filters one line; p and q list p0.. and q0.. Returns new (p, q) lists, or None when unchanged."""
    if bs == 0:
        return None
    qp_average = (qp_p + qp_q + 1) >> 1
    index_a = clip3(0, 51, qp_average + offset_a)
    index_b = clip3(0, 51, qp_average + offset_b)
    alpha = ALPHA[index_a]
    beta = BETA[index_b]
    p0, p1 = p[0], p[1]
    q0, q1 = q[0], q[1]
    if stats is not None:
        stats["lines bS %d" % bs] += 1
    if not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return None
    if stats is not None:
        stats["filtered bS %d" % bs] += 1
        if kind is not None:
            stats["filtered %s bS %d" % (kind, bs)] += 1
    new_p = list(p)
    new_q = list(q)

    if bs < 4:
        tc0 = TC0[index_a][bs - 1]
        if chroma:
            tc = tc0 + 1
        else:
            p2, q2 = p[2], q[2]
            ap = abs(p2 - p0)
            aq = abs(q2 - q0)
            tc = tc0 + (1 if ap < beta else 0) + (1 if aq < beta else 0)
        delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
        new_p[0] = clip1(p0 + delta)
        new_q[0] = clip1(q0 - delta)
        if stats is not None and (p0 + delta != new_p[0] or q0 - delta != new_q[0]):
            stats["clip1 hits"] += 1
        if not chroma:
            if ap < beta:
                new_p[1] = p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)
            if aq < beta:
                new_q[1] = q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >> 1) - (q1 << 1)) >> 1)
        return new_p, new_q

    if chroma:
        new_p[0] = (2 * p1 + p0 + q1 + 2) >> 2
        new_q[0] = (2 * q1 + q0 + p1 + 2) >> 2
        return new_p, new_q

    p2, p3 = p[2], p[3]
    q2, q3 = q[2], q[3]
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)
    small_step = abs(p0 - q0) < ((alpha >> 2) + 2)
    if ap < beta and small_step:
        new_p[0] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        new_p[1] = (p2 + p1 + p0 + q0 + 2) >> 2
        new_p[2] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3
        if stats is not None:
            stats["strong p"] += 1
    else:
        new_p[0] = (2 * p1 + p0 + q1 + 2) >> 2
    if aq < beta and small_step:
        new_q[0] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        new_q[1] = (p0 + q0 + q1 + q2 + 2) >> 2
        new_q[2] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3
        if stats is not None:
            stats["strong q"] += 1
    else:
        new_q[0] = (2 * q1 + q0 + p1 + 2) >> 2
    return new_p, new_q


def _edge_line(plane, p_positions, q_positions, bs, chroma, qp_p, qp_q, header, stats, kind):
    if bs == 0:
        return
    p = [plane[y][x] for y, x in p_positions]
    q = [plane[y][x] for y, x in q_positions]
    result = filter_samples(p, q, bs, chroma, qp_p, qp_q, header.offset_a, header.offset_b, stats, kind)
    if result is None:
        return
    new_p, new_q = result
    for (y, x), value in zip(p_positions, new_p):
        assert 0 <= value <= 255
        plane[y][x] = value
    for (y, x), value in zip(q_positions, new_q):
        assert 0 <= value <= 255
        plane[y][x] = value


# Edges of one macroblock, clause 8.7

def filter_macroblock(picture, row, column, mb, stats=None):
    header = picture.headers[row][column]
    field_pair = header.field
    for comp in range(3):
        plane = picture.planes[comp]
        chroma = comp > 0
        lines = 8 if chroma else 16
        depth = 2 if chroma else 4
        top = 2 * lines * row
        x0 = lines * column
        qp_q = header.qp[0][mb][comp]

        def line(k):
            return mb_line(row, mb, k, field_pair, lines)

        # left edge
        if column > 0:
            kind = "left %s|%s" % ("field" if header.left_field else "frame", "field" if field_pair else "frame")
            for k in range(lines):
                y = line(k)
                bs = header.bs_left[16 * mb + (2 * k if chroma else k)]
                qp_p = header.qp[1][neighbour_mb(y - top, header.left_field, lines)][comp]
                _edge_line(plane,
                           [(y, x0 - 1 - i) for i in range(depth)],
                           [(y, x0 + i) for i in range(depth)],
                           bs, chroma, qp_p, qp_q, header, stats, kind)

        # inner vertical edges
        # chroma has one inner edge, at column 4, and takes the strengths of luma edge 2
        edges = (2,) if chroma else (1, 2, 3)
        for e in edges:
            xe = x0 + (4 if chroma else 4 * e)
            for k in range(lines):
                y = line(k)
                bs = header.bs_vertical[mb][e - 1][(2 * k if chroma else k) // 4]
                _edge_line(plane,
                           [(y, xe - 1 - i) for i in range(depth)],
                           [(y, xe + i) for i in range(depth)],
                           bs, chroma, qp_q, qp_q, header, stats, None)

        # top edge
        passes = []
        if mb == 1 and not field_pair:
            q_lines = [top + lines + i for i in range(depth)]
            p_lines = [top + lines - 1 - i for i in range(depth)]
            passes.append((q_lines, p_lines, header.bs_top[1], header.qp[0][0][comp], "inner top"))
        elif row > 0:
            upper_top = top - 2 * lines
            if not field_pair and header.upper_field:
                # a frame MB under a field pair: one pass per field, on lines of equal parity
                kind = "top field|frame"
                for parity, bs_list in ((0, header.bs_top[0]), (1, header.bs_top_bottom)):
                    q_lines = [top + parity + 2 * i for i in range(depth)]
                    p_lines = [top - 2 + parity - 2 * i for i in range(depth)]
                    qp_p = header.qp[2][neighbour_mb(p_lines[0] - upper_top, 1, lines)][comp]
                    passes.append((q_lines, p_lines, bs_list, qp_p, kind))
            elif field_pair:
                kind = "top %s|field" % ("field" if header.upper_field else "frame")
                q_lines = [line(i) for i in range(depth)]
                p_lines = [top - 2 + mb - 2 * i for i in range(depth)]
                qp_p = header.qp[2][neighbour_mb(p_lines[0] - upper_top, header.upper_field, lines)][comp]
                passes.append((q_lines, p_lines, header.bs_top[mb], qp_p, kind))
            else:
                q_lines = [top + i for i in range(depth)]
                p_lines = [top - 1 - i for i in range(depth)]
                qp_p = header.qp[2][neighbour_mb(p_lines[0] - upper_top, 0, lines)][comp]
                passes.append((q_lines, p_lines, header.bs_top[0], qp_p, "top frame|frame"))
        for q_lines, p_lines, bs_list, qp_p, kind in passes:
            for x in range(lines):
                bs = bs_list[(2 * x if chroma else x) // 4]
                _edge_line(plane,
                           [(y, x0 + x) for y in p_lines],
                           [(y, x0 + x) for y in q_lines],
                           bs, chroma, qp_p, qp_q, header, stats, kind)

        # inner horizontal edges
        for e in edges:
            ke = 4 if chroma else 4 * e
            q_lines = [line(ke + i) for i in range(depth)]
            p_lines = [line(ke - 1 - i) for i in range(depth)]
            for x in range(lines):
                bs = header.bs_horizontal[mb][e - 1][(2 * x if chroma else x) // 4]
                _edge_line(plane,
                           [(y, x0 + x) for y in p_lines],
                           [(y, x0 + x) for y in q_lines],
                           bs, chroma, qp_q, qp_q, header, stats, None)


def filter_pair(picture, row, column, stats=None):
    for mb in range(2):
        filter_macroblock(picture, row, column, mb, stats)


def filter_picture(picture, pairs=None, stats=None):
    """Filters the pairs in raster order, stopping after `pairs` pairs when given. Returns pairs done."""
    done = 0
    for row in range(picture.height):
        for column in range(picture.width):
            if pairs is not None and done >= pairs:
                return done
            filter_pair(picture, row, column, stats)
            done += 1
    return done


def filter_pictures(pictures, pairs=None, stats=None):
    """Filtered copies of a picture sequence, after `pairs` pairs in sequence order when given."""
    result = []
    left = pairs
    for picture in pictures:
        filtered = picture.copy()
        done = filter_picture(filtered, left, stats)
        if left is not None:
            left -= done
        result.append(filtered)
    return result


# Pair streams

def row_sequence(pictures):
    return [(index, row) for index, picture in enumerate(pictures) for row in range(picture.height)]


def pair_beats(picture, row, column, core):
    header = copy.copy(picture.headers[row][column])
    header.core = core
    header.tag = picture.tag
    header.width = picture.width
    header.height = picture.height
    header.row = row
    return encode_header(header) + pair_blocks(picture, row, column)


def core_streams(pictures, cores):
    streams = [[] for _ in range(4)]
    for sequence, (index, row) in enumerate(row_sequence(pictures)):
        picture = pictures[index]
        core = sequence % cores
        for column in range(picture.width):
            streams[core] += pair_beats(picture, row, column, core)
    return streams


def decode_streams(streams, cores):
    """Rebuilds the input pictures from the beats the cores send."""
    pictures = []
    position = [0] * 4
    sequence = 0
    picture = None
    expected_row = 0
    while True:
        core = sequence % cores
        stream = streams[core]
        if position[core] >= len(stream):
            break
        column = 0
        while True:
            beats = stream[position[core]:position[core] + PAIR_BEATS]
            if len(beats) != PAIR_BEATS:
                raise ValueError("core %d: stream ends inside a pair" % core)
            position[core] += PAIR_BEATS
            header = decode_header(beats)
            if header.core != core:
                raise ValueError("core %d sends a header with core number %d" % (core, header.core))
            if header.row != expected_row:
                raise ValueError("core %d sends row %d, expected %d" % (core, header.row, expected_row))
            if column == 0 and expected_row == 0:
                picture = Picture(header.width, header.height, header.tag)
                pictures.append(picture)
            if (header.width, header.height, header.tag) != (picture.width, picture.height, picture.tag):
                raise ValueError("core %d: picture size or tag changes inside a picture" % core)
            picture.headers[header.row][column] = header
            set_pair_blocks(picture, header.row, column, beats[HEADER_BEATS:])
            column += 1
            if column == picture.width:
                break
        expected_row = (expected_row + 1) % picture.height
        sequence += 1
    for core in range(4):
        if position[core] != len(streams[core]):
            raise ValueError("core %d: %d beats left over" % (core, len(streams[core]) - position[core]))
    if expected_row != 0:
        raise ValueError("the last picture is incomplete")
    return pictures


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(directory):
    """Returns (cores, input pictures, expected words) of a tests/cases folder."""
    info = read_hex(os.path.join(directory, "info.hex"))
    cores, count = info[0], info[1]
    lengths = info[2:6]
    streams = []
    for core in range(4):
        beats = read_hex(os.path.join(directory, "stream_c%d.hex" % core))
        streams.append(beats[:lengths[core]])
        if len(streams[core]) != lengths[core]:
            raise ValueError("stream_c%d.hex holds fewer beats than info.hex says" % core)
    pictures = decode_streams(streams, cores)
    described = [tuple(info[6 + 3 * p:9 + 3 * p]) for p in range(count)]
    actual = [(p.tag, p.width, p.height) for p in pictures]
    if described != actual:
        raise ValueError("info.hex lists %s but the streams hold %s" % (described, actual))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    return cores, pictures, expect


def picture_text(picture, region=None):
    """Samples as text, one line per picture line; region (row, column) limits it to one pair."""
    out = ["picture tag %d, %d x %d pairs" % (picture.tag, picture.width, picture.height)]
    for comp, plane in enumerate(picture.planes):
        lines = 16 if comp == 0 else 8
        out.append(COMPONENTS[comp])
        rows = range(len(plane))
        columns = range(len(plane[0]))
        if region is not None:
            row, column = region
            rows = range(2 * lines * row, 2 * lines * (row + 1))
            columns = range(lines * column, lines * (column + 1))
        for y in rows:
            text = []
            for x in columns:
                if x % lines == 0 and x != columns[0]:
                    text.append("|")
                text.append("%02x" % plane[y][x])
            out.append("%5d: %s" % (y, " ".join(text)))
    return "\n".join(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Filter a tests/cases folder with the reference model.")
    parser.add_argument("case", help="case folder holding info.hex, stream_c*.hex and expect.hex")
    parser.add_argument("--check", action="store_true", help="filter the streams and compare with expect.hex")
    parser.add_argument("--dump", type=int, metavar="PAIRS",
                        help="print the pictures after PAIRS pairs, counted in raster order across the sequence")
    parser.add_argument("--format", choices=("hex", "text"), default="text")
    parser.add_argument("--picture", type=int, help="only this picture of the sequence")
    parser.add_argument("--pair", type=int, nargs=2, metavar=("ROW", "COLUMN"), help="only this pair (text format)")
    parser.add_argument("--output", help="write the dump here instead of standard output")
    args = parser.parse_args(argv)

    cores, pictures, expect = load_case(args.case)

    if args.check:
        stats = Counter()
        filtered = filter_pictures(pictures, stats=stats)
        words = [w for picture in filtered for w in picture.words()]
        before = [w for picture in pictures for w in picture.words()]
        if len(words) != len(expect):
            print("FAIL %s: expect.hex has %d words, model gives %d" % (args.case, len(expect), len(words)))
            return 1
        misses = [i for i, (a, b) in enumerate(zip(words, expect)) if a != b]
        changed = sum(1 for a, b in zip(words, before) if a != b)
        if misses:
            print("FAIL %s: %d of %d words differ, first at word %d" % (args.case, len(misses), len(words), misses[0]))
            return 1
        print("PASS %s: %d cores, %d pictures, %d words match, %d words changed by filtering"
              % (args.case, cores, len(pictures), len(words), changed))
        return 0

    if args.dump is not None:
        states = filter_pictures(pictures, pairs=args.dump)
        chosen = range(len(states)) if args.picture is None else [args.picture]
        text = []
        for index in chosen:
            picture = states[index]
            if args.format == "hex":
                text += ["%08x" % w for w in picture.words()]
            else:
                text.append("picture %d" % index)
                text.append(picture_text(picture, tuple(args.pair) if args.pair else None))
        output = "\n".join(text) + "\n"
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(output)
        else:
            sys.stdout.write(output)
        return 0

    parser.error("give --check or --dump")


if __name__ == "__main__":
    sys.exit(main())
