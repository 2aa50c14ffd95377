#!/usr/bin/env python3

import argparse
import functools
import math
import random
import sys
from dataclasses import dataclass
from operator import sub

ENGINES_MIN = 15
ENGINES_MAX = 24
ENGINES_DEFAULT = 15

KIND_ESTIMATE = 1
KIND_PROPAGATE = 2
KIND_QP = 3

MAX_BW = 240
MAX_BH = 135
MVX_MIN = -48
MVX_MAX = 47
MVY_MIN = -25
MVY_MAX = 25
COARSE_MIN = -16
COARSE_ROW_MIN = -12

LINE_BYTES = 32
ADDRESS_MASK = (1 << 40) - LINE_BYTES
STRIDE_MASK = 0xFFE0
MAX_U16 = 0xFFFF
MAX_U32 = 0xFFFFFFFF

STATUS_AXI_ERROR = 1 << 12
STATUS_REJECTED = 1 << 13

# frame margins of the padded planes, enough for every read of the search
PAD_X = 64
PAD_Y = 48


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed8(value):
    return value - 256 if value & 0x80 else value


class Memory:
    def __init__(self):
        self.lines = {}
        self.written = {}

    @staticmethod
    def _spans(address, count):
        position = 0
        while position < count:
            line = (address + position) & ~(LINE_BYTES - 1)
            start = address + position - line
            length = min(LINE_BYTES - start, count - position)
            yield line, start, length, position
            position += length

    def read(self, address, count):
        data = bytearray(count)
        for line, start, length, position in self._spans(address, count):
            stored = self.lines.get(line)
            if stored is not None:
                data[position:position + length] = stored[start:start + length]
        return bytes(data)

    def load(self, address, data):
        for line, start, length, position in self._spans(address, len(data)):
            stored = self.lines.setdefault(line, bytearray(LINE_BYTES))
            stored[start:start + length] = data[position:position + length]

    def write(self, address, data):
        self.load(address, data)
        for line, start, length, _ in self._spans(address, len(data)):
            byte_mask = ((1 << length) - 1) << start
            self.written[line] = self.written.get(line, 0) | byte_mask

    def read_int(self, address, size):
        return int.from_bytes(self.read(address, size), "little")

    def write_int(self, address, size, value):
        self.write(address, value.to_bytes(size, "little"))

    def line(self, address):
        return bytes(self.lines.get(address, bytes(LINE_BYTES)))


@dataclass
class Config:
    lambda_: int = 16
    strength: int = 32
    bits_per_cost: int = 256


@dataclass
class Descriptor:
    kind: int
    bw: int
    bh: int
    a: int = 0
    b: int = 0
    c: int = 0
    stride: int = 0
    tag: int = 0
    accumulate: bool = False

    def words(self):
        word0 = (self.kind & 15) | (int(self.accumulate) << 4) | ((self.tag & 255) << 8)
        word0 |= ((self.bw & 255) << 16) | ((self.bh & 255) << 24) | ((self.stride & MAX_U16) << 32)
        return [word0, self.a, self.b, self.c]

    @classmethod
    def decode(cls, words):
        word0 = words[0]
        return cls(kind=word0 & 15,
                   accumulate=bool((word0 >> 4) & 1),
                   tag=(word0 >> 8) & 255,
                   bw=(word0 >> 16) & 255,
                   bh=(word0 >> 24) & 255,
                   stride=(word0 >> 32) & STRIDE_MASK,
                   a=words[1] & ADDRESS_MASK,
                   b=words[2] & ADDRESS_MASK,
                   c=words[3] & ADDRESS_MASK)

    def rejected(self):
        if self.kind not in (KIND_ESTIMATE, KIND_PROPAGATE, KIND_QP):
            return True
        return not (1 <= self.bw <= MAX_BW and 1 <= self.bh <= MAX_BH)

    @property
    def blocks(self):
        return self.bw * self.bh


def status_word(desc, value=0, rejected=False, axi_error=False):
    word = (desc.tag & 255) | ((desc.kind & 15) << 8)
    if axi_error:
        word |= STATUS_AXI_ERROR
    if rejected:
        word |= STATUS_REJECTED
    return word | ((value & MAX_U32) << 32)


def sums_word(intra_sum, cost_sum):
    return min(MAX_U32, intra_sum) | (min(MAX_U32, cost_sum) << 32)


def record_pitch(bw):
    return LINE_BYTES * ((bw + 3) // 4)


def propagate_pitch(bw):
    return LINE_BYTES * ((bw + 15) // 16)


def pack_record(intra, inter, mvx, mvy):
    return (intra & MAX_U16) | ((inter & MAX_U16) << 16) | ((mvx & 255) << 32) | ((mvy & 255) << 40)


def unpack_record(record):
    return (record & MAX_U16, (record >> 16) & MAX_U16,
            signed8((record >> 32) & 255), signed8((record >> 40) & 255))


# search geometry

def search_size(engines):
    if not ENGINES_MIN <= engines <= ENGINES_MAX:
        raise ValueError(f"ENGINES {engines} outside {ENGINES_MIN}..{ENGINES_MAX}")
    block_cycles = 1920 // engines
    coarse_rows = block_cycles // 8 - 4
    return block_cycles, coarse_rows, 8 * coarse_rows + 32


def nearest(candidates, target):
    best = None
    for value in candidates:
        if best is None or abs(value - target) < abs(best - target):
            best = value
    if best is None:
        raise ValueError(f"empty candidate set around {target}")
    return best


@functools.lru_cache(maxsize=None)
def _coarse_start(parity, pcx, engines):
    candidates = [s for s in range(COARSE_MIN, 17 - engines) if (4 * parity - 2 + s) % 8 == 0]
    return nearest(candidates, pcx - engines // 2)


def coarse_start(bx, pcx, engines):
    return _coarse_start(bx & 1, pcx, engines)


def coarse_row_start(pcy, engines):
    coarse_rows = search_size(engines)[1]
    return clamp(pcy - (coarse_rows - 1) // 2, COARSE_ROW_MIN, 13 - coarse_rows)


def coarse_range(bx, pcx, pcy, engines):
    return coarse_start(bx, pcx, engines), coarse_row_start(pcy, engines)


def refine_candidates(bx, cbx, engines):
    return [x for x in range(MVX_MIN, 49 - engines)
            if x <= 2 * cbx - 1 and x + engines - 1 >= 2 * cbx + 1
            and (8 * bx + x) % 16 <= 25 - engines]


@functools.lru_cache(maxsize=None)
def _refine_start(parity, cbx, engines):
    return nearest(refine_candidates(parity, cbx, engines), 2 * cbx - engines // 2)


def refine_start(bx, cbx, engines):
    return _refine_start(bx & 1, cbx, engines)


def rate(vx, vy, px, py, lambda_):
    return 1 + ((lambda_ * (abs(vx - px) + abs(vy - py))) >> 4)


# intra estimate

def hadamard4(a0, a1, a2, a3):
    s0 = a0 + a1
    s1 = a2 + a3
    d0 = a0 - a1
    d1 = a2 - a3
    return s0 + s1, s0 - s1, d0 - d1, d0 + d1


def satd(residual):
    total = 0
    for top in (0, 4):
        for left in (0, 4):
            rows = [hadamard4(*residual[top + j][left:left + 4]) for j in range(4)]
            for k in range(4):
                total += sum(map(abs, hadamard4(rows[0][k], rows[1][k], rows[2][k], rows[3][k])))
    return (total + 2) >> 2


def intra_predictions(top, left):
    dc = (sum(top[:8]) + sum(left[:8]) + 8) >> 4
    planar = [[((7 - i) * left[j] + (i + 1) * top[8] + (7 - j) * top[i] + (j + 1) * left[8] + 8) >> 4
               for i in range(8)] for j in range(8)]
    return ([[dc] * 8 for _ in range(8)],
            [[left[j]] * 8 for j in range(8)],
            [list(top[:8]) for _ in range(8)],
            planar)


def intra_satd(block, top, left):
    best = None
    for prediction in intra_predictions(top, left):
        residual = [list(map(sub, block[j], prediction[j])) for j in range(8)]
        score = satd(residual)
        if best is None or score < best:
            best = score
    return best


def intra_cost(block, top, left, lambda_):
    return intra_satd(block, top, left) + 1 + (lambda_ >> 2)


# estimate pass

def frame_plane(mem, base, stride, width, height):
    rows = {}
    plane = []
    for y in range(-PAD_Y, height + PAD_Y):
        row_index = clamp(y, 0, height - 1)
        if row_index not in rows:
            row = list(mem.read(base + row_index * stride, width))
            rows[row_index] = [row[0]] * PAD_X + row + [row[-1]] * PAD_X
        plane.append(rows[row_index])
    return plane


def coarse_plane(plane):
    coarse = []
    for v in range(len(plane) // 2):
        upper = plane[2 * v]
        lower = plane[2 * v + 1]
        coarse.append([(upper[2 * u] + upper[2 * u + 1] + lower[2 * u] + lower[2 * u + 1] + 2) >> 2
                       for u in range(len(upper) // 2)])
    return coarse


@dataclass
class BlockResult:
    intra: int
    inter: int
    mvx: int
    mvy: int
    bx: int = 0
    by: int = 0
    cs: int = 0
    cy0: int = 0
    cbx: int = 0
    cby: int = 0
    x0: int = 0


def _add_row_set(template, rows, row_offset, start, engines, costs):
    for j in range(8):
        reference = rows[row_offset + j]
        current = template[j]
        for k in range(engines):
            costs[k] += sum(map(abs, map(sub, current, reference[start + k:start + k + 8])))
    return costs


def estimate_block(planes, bx, by, px, py, lambda_, engines):
    cur, ref, cur_coarse, ref_coarse = planes
    coarse_rows = search_size(engines)[1]

    x = 8 * bx + PAD_X
    y = 8 * by + PAD_Y
    block = [cur[y + j][x:x + 8] for j in range(8)]
    top = cur[y - 1][x:x + 9]
    left = [cur[y + j][x - 1] for j in range(9)]
    intra = intra_cost(block, top, left, lambda_)

    # coarse search
    cs, cy0 = coarse_range(bx, px >> 1, py >> 1, engines)
    u = 4 * bx - 2 + PAD_X // 2
    v = 4 * by - 2 + PAD_Y // 2
    coarse_block = [cur_coarse[v + j][u:u + 8] for j in range(8)]
    best_cost = None
    cbx = cby = 0
    for cdy in range(cy0, cy0 + coarse_rows):
        costs = [rate(2 * cdx, 2 * cdy, px, py, lambda_) for cdx in range(cs, cs + engines)]
        _add_row_set(coarse_block, ref_coarse, v + cdy, u + cs, engines, costs)
        for k, cost in enumerate(costs):
            if best_cost is None or cost < best_cost:
                best_cost = cost
                cbx = cs + k
                cby = cdy

    # refinement
    x0 = refine_start(bx, cbx, engines)
    best_cost = None
    mvx = mvy = 0
    for dy in (2 * cby - 1, 2 * cby, 2 * cby + 1):
        costs = [rate(dx, dy, px, py, lambda_) for dx in range(x0, x0 + engines)]
        _add_row_set(block, ref, y + dy, x + x0, engines, costs)
        for k, cost in enumerate(costs):
            if best_cost is None or cost < best_cost:
                best_cost = cost
                mvx = x0 + k
                mvy = dy

    return BlockResult(intra, min(MAX_U16, best_cost), mvx, mvy, bx, by, cs, cy0, cbx, cby, x0)


def estimate(mem, desc, cfg, engines, trace=None):
    width = 8 * desc.bw
    height = 8 * desc.bh
    cur = frame_plane(mem, desc.a, desc.stride, width, height)
    ref = frame_plane(mem, desc.b, desc.stride, width, height)
    planes = (cur, ref, coarse_plane(cur), coarse_plane(ref))
    pitch = record_pitch(desc.bw)

    intra_sum = 0
    cost_sum = 0
    for by in range(desc.bh):
        vectors = []
        row = bytearray()
        for bx in range(desc.bw):
            px, py = vectors[bx - 2] if bx >= 2 else (0, 0)
            result = estimate_block(planes, bx, by, px, py, cfg.lambda_, engines)
            vectors.append((result.mvx, result.mvy))
            row += pack_record(result.intra, result.inter, result.mvx, result.mvy).to_bytes(8, "little")
            intra_sum += result.intra
            cost_sum += min(result.inter, result.intra)
            if trace is not None:
                trace.append(result)
        mem.write(desc.c + by * pitch, row)

    return [sums_word(intra_sum, cost_sum), status_word(desc, desc.blocks)]


# propagate pass

RECIP = [0] * 128 + [(2 ** 22 + m // 2) // m for m in range(128, 256)]


def amount(intra, inter, q):
    intra = max(intra, 1)
    inter = min(inter, intra)
    diff = intra - inter
    n = intra.bit_length()
    m = (intra << (16 - n)) >> 8
    frac = min(16384, (diff * RECIP[m]) >> n)
    return min(MAX_U16, ((intra + q) * frac) >> 14)


def split(bx, by, mvx, mvy, bw, bh):
    tx = 8 * bx + clamp(mvx, MVX_MIN, MVX_MAX)
    ty = 8 * by + clamp(mvy, MVY_MIN, MVY_MAX)
    rbx = tx >> 3
    rby = ty >> 3
    fx = tx & 7
    fy = ty & 7
    targets = []
    for x, y, weight in ((rbx, rby, (8 - fx) * (8 - fy)),
                         (rbx + 1, rby, fx * (8 - fy)),
                         (rbx, rby + 1, (8 - fx) * fy),
                         (rbx + 1, rby + 1, fx * fy)):
        if weight and 0 <= x < bw and 0 <= y < bh:
            targets.append((x, y, weight))
    return targets


def share(value, weight):
    return (value * weight) >> 6


def read_records(mem, base, bw, by):
    row = mem.read(base + by * record_pitch(bw), 8 * bw)
    return [unpack_record(int.from_bytes(row[8 * bx:8 * bx + 8], "little")) for bx in range(bw)]


def read_values(mem, base, bw, by):
    row = mem.read(base + by * propagate_pitch(bw), 2 * bw)
    return [row[2 * bx] | (row[2 * bx + 1] << 8) for bx in range(bw)]


def propagate(mem, desc, cfg=None, engines=None):
    bw = desc.bw
    bh = desc.bh
    totals = [0] * (bw * bh)
    if desc.accumulate:
        for by in range(bh):
            totals[by * bw:(by + 1) * bw] = read_values(mem, desc.c, bw, by)

    for by in range(bh):
        records = read_records(mem, desc.a, bw, by)
        values = read_values(mem, desc.b, bw, by)
        for bx in range(bw):
            intra, inter, mvx, mvy = records[bx]
            value = amount(intra, inter, values[bx])
            if value:
                for x, y, weight in split(bx, by, mvx, mvy, bw, bh):
                    totals[y * bw + x] += share(value, weight)

    pitch = propagate_pitch(bw)
    for by in range(bh):
        row = bytearray()
        for total in totals[by * bw:(by + 1) * bw]:
            row += min(MAX_U16, total).to_bytes(2, "little")
        mem.write(desc.c + by * pitch, row)

    return [status_word(desc, desc.blocks)]


# QP pass

def _logt_entry(f):
    # floor(256 log2(1 + f/64) + 0.5) from the bit length of (64 + f)^512, exact
    return (((64 + f) ** 512).bit_length() - 3072) // 2


LOGT = [_logt_entry(f) for f in range(64)]


def log2_fixed(x):
    n = x.bit_length()
    f = ((x << (17 - n)) >> 10) & 63
    return ((n - 1) << 8) + LOGT[f]


# release 1.2's offset step, for cases of netlists built with it
QP_TRUNCATE = False
OFFSET_LIMIT = 63
OFFSET_LIMIT_TRUNCATE = 127
OFFSET_HALF = 512


def qp_delta(intra, q):
    intra = max(intra, 1)
    return log2_fixed(intra + q) - log2_fixed(intra)


def offset_step(product, truncate=None):
    if truncate is None:
        truncate = QP_TRUNCATE
    if truncate:
        return -min(OFFSET_LIMIT_TRUNCATE, product >> 10)
    return -min(OFFSET_LIMIT, (product + OFFSET_HALF) >> 10)


def qp_offset(intra, q, strength, truncate=None):
    return offset_step(strength * qp_delta(intra, q), truncate)


def qp(mem, desc, cfg, engines=None):
    bw = desc.bw
    words = []
    offsets = []
    intra_sum = 0
    cost_sum = 0
    for by in range(desc.bh):
        records = read_records(mem, desc.a, bw, by)
        values = read_values(mem, desc.b, bw, by)
        for bx in range(bw):
            intra, inter = records[bx][0], records[bx][1]
            offsets.append(qp_offset(intra, values[bx], cfg.strength) & 255)
            intra = max(intra, 1)
            intra_sum += intra
            cost_sum += min(inter, intra)
    for start in range(0, len(offsets), 8):
        words.append(int.from_bytes(bytes(offsets[start:start + 8]), "little"))

    budget = min(MAX_U32, (cfg.bits_per_cost * cost_sum) >> 8)
    words.append(sums_word(intra_sum, cost_sum))
    words.append(status_word(desc, budget))
    return words


def run_descriptor(mem, words, cfg, engines, trace=None):
    desc = Descriptor.decode(words)
    if desc.rejected():
        return [status_word(desc, 0, rejected=True)]
    if desc.kind == KIND_ESTIMATE:
        return estimate(mem, desc, cfg, engines, trace)
    if desc.kind == KIND_PROPAGATE:
        return propagate(mem, desc, cfg, engines)
    return qp(mem, desc, cfg, engines)


# self test

SPEC_SEARCH_TABLE = {
    15: (128, 12, 128, 1920, 225),
    16: (120, 11, 120, 1920, 224),
    17: (112, 10, 112, 1904, 221),
    18: (106, 9, 104, 1872, 216),
    20: (96, 8, 96, 1920, 220),
    24: (80, 6, 80, 1920, 216),
}


def inject_fault(name):
    global refine_candidates, OFFSET_HALF
    if name == "recip":
        RECIP[255] += 1
    elif name == "logt":
        LOGT[40] += 1
    elif name == "round":
        OFFSET_HALF -= 1
    elif name == "refine":
        def loose(bx, cbx, engines):
            return [x for x in range(MVX_MIN, 49 - engines)
                    if x <= 2 * cbx - 1 and x + engines - 1 >= 2 * cbx + 1
                    and (8 * bx + x) % 16 <= 26 - engines]
        refine_candidates = loose
        _refine_start.cache_clear()


def selftest():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # tables
    check(RECIP[128] == 32768 and RECIP[255] == 16448, "RECIP end values")
    for m in range(128, 256):
        check(RECIP[m] == (2 ** 22 + m // 2) // m, f"RECIP[{m}]")
    check(LOGT[0] == 0 and LOGT[63] == 253, "LOGT end values")
    for f in range(64):
        exact = 256 * math.log2(1 + f / 64) + 0.5
        check(abs(exact - round(exact)) > 1e-6, f"LOGT[{f}] too close to a rounding step")
        check(LOGT[f] == math.floor(exact), f"LOGT[{f}]")
    previous = -1
    for x in range(1, 1 << 17):
        value = log2_fixed(x)
        if value < previous:
            check(False, f"LOG2 falls at {x}")
            break
        previous = value

    # QP offset step, both forms, with (product, rounded, truncated)
    steps = ((0, 0, 0), (511, 0, 0), (512, -1, 0), (513, -1, 0), (1023, -1, 0), (1024, -1, -1),
             (1535, -1, -1), (1536, -2, -1), (62 * 1024 + 511, -62, -62), (62 * 1024 + 512, -63, -62),
             (63 * 1024, -63, -63), (63 * 1024 + 511, -63, -63), (63 * 1024 + 512, -63, -63),
             (64 * 1024, -63, -64), (127 * 1024 - 1, -63, -126), (127 * 1024, -63, -127),
             (128 * 1024, -63, -127), (255 * 4096, -63, -127))
    for product, rounded, truncated in steps:
        check(offset_step(product, False) == rounded, f"rounded offset of {product}")
        check(offset_step(product, True) == truncated, f"truncated offset of {product}")
    for k in range(255 * 4 + 1):
        for product in (1024 * k + low for low in (0, 1, 511, 512, 513, 1023)):
            check(offset_step(product, False) == -min(63, math.floor(product / 1024 + 0.5)), f"rounding at {product}")
            check(offset_step(product, True) == -min(127, math.floor(product / 1024)), f"truncation at {product}")
    check(qp_delta(0, MAX_U16) == 4096 and qp_delta(MAX_U16, MAX_U16) == 256, "log2 difference extremes")
    blocks = ((0, MAX_U16, 255, -63, -127), (1, 1, 2, -1, 0), (1, 1, 6, -2, -1), (1, 3, 125, -63, -62),
              (1, 3, 127, -63, -63), (1, 7, 171, -63, -127), (MAX_U16, MAX_U16, 255, -63, -63),
              (300, 0, 255, 0, 0), (0, MAX_U16, 0, 0, 0))
    for intra, q, strength, rounded, truncated in blocks:
        check(qp_offset(intra, q, strength, False) == rounded, f"rounded QP offset of {intra} {q} {strength}")
        check(qp_offset(intra, q, strength, True) == truncated, f"truncated QP offset of {intra} {q} {strength}")

    # search geometry
    for engines, expected in SPEC_SEARCH_TABLE.items():
        block_cycles, coarse_rows, cycles = search_size(engines)
        figures = (block_cycles, coarse_rows, cycles, cycles * engines, (coarse_rows + 3) * engines)
        check(figures == expected, f"search table at N = {engines}: {figures}")
    for engines in range(ENGINES_MIN, ENGINES_MAX + 1):
        block_cycles, coarse_rows, cycles = search_size(engines)
        check(cycles * engines <= 1920, f"T * N over 1920 at N = {engines}")
        for bx in (0, 1):
            for pcx in range(MVX_MIN >> 1, (MVX_MAX >> 1) + 1):
                try:
                    cs = coarse_start(bx, pcx, engines)
                except ValueError:
                    check(False, f"empty coarse set N = {engines} bx = {bx} pcx = {pcx}")
                    continue
                check((4 * bx - 2 + cs) % 8 == 0, f"coarse sweep off a word N = {engines}")
                check(COARSE_MIN <= cs and cs + engines - 1 <= 15, f"coarse columns N = {engines}")
            for cbx in range(COARSE_MIN, 16):
                try:
                    x0 = refine_start(bx, cbx, engines)
                except ValueError:
                    check(False, f"empty refinement set N = {engines} bx = {bx} cbx = {cbx}")
                    continue
                check(MVX_MIN <= x0 and x0 + engines - 1 <= MVX_MAX, f"mvx range N = {engines} cbx = {cbx}")
                check(x0 <= 2 * cbx - 1 and x0 + engines - 1 >= 2 * cbx + 1, f"2c +-1 not covered N = {engines}")
                check((8 * bx + x0) % 16 + engines + 7 <= 32, f"segment over one read N = {engines} cbx = {cbx}")
        for pcy in range(MVY_MIN >> 1, (MVY_MAX >> 1) + 1):
            cy0 = coarse_row_start(pcy, engines)
            check(cy0 >= COARSE_ROW_MIN and 2 * (cy0 + coarse_rows - 1) + 1 <= MVY_MAX, f"mvy range N = {engines}")

    # intra bound, as each 4x4 sum of |t| is at most 4 |t|2 = 16 |r|2 <= 16 x 4 x 255
    check((4 * 16 * 4 * 255 + 2) // 4 + 1 + (255 >> 2) == 16384, "intra bound")
    generator = random.Random(1)
    extremes = [[[255 * ((i + j) & 1) for i in range(8)] for j in range(8)],
                [[255] * 8 for _ in range(8)],
                [[0] * 8 for _ in range(8)]]
    for trial in range(300):
        if trial < len(extremes):
            block = extremes[trial]
            edge = [255 - block[0][0]] * 9
        else:
            block = [[generator.randrange(256) for _ in range(8)] for _ in range(8)]
            edge = [generator.randrange(256) for _ in range(9)]
        for lambda_ in (0, 16, 255):
            value = intra_cost(block, edge, edge[::-1], lambda_)
            check(1 + (lambda_ >> 2) <= value <= 16384, f"intra {value} out of bounds")

    # propagate arithmetic
    for intra in list(range(1, 600)) + [1023, 1024, 4095, 4096, 65534, 65535]:
        n = intra.bit_length()
        check(128 <= (intra << (16 - n)) >> 8 <= 255, f"m out of range at intra {intra}")
        for inter in (0, 1, intra // 3, intra - 1, intra, intra + 5):
            value = amount(intra, inter, 0)
            ideal = intra - min(inter, intra)
            # the truncated mantissa over-estimates by at most 1/128, the Q14 floor loses a little
            low = ideal - 1 - (intra >> 13)
            high = min(intra, ideal + ideal // 128 + 1)
            check(low <= value <= high, f"amount {intra} {inter}")
    check(amount(0, 0, MAX_U16) == MAX_U16 and amount(65535, 0, 65535) == MAX_U16, "amount saturation")
    for mvx in range(-130, 130, 3):
        for mvy in range(-130, 130, 7):
            targets = split(20, 20, mvx, mvy, 60, 60)
            check(sum(weight for _, _, weight in targets) == 64, f"split weights at {mvx} {mvy}")
            check(all(16 <= y <= 24 for _, y, _ in targets), f"target row beyond 4 rows at {mvx} {mvy}")

    # descriptor decode and rejection
    desc = Descriptor(KIND_PROPAGATE, 240, 135, 0xFF_FFFF_FFE0, 0x20, 0x40, 0xFFE0, 0xA5, True)
    words = desc.words()
    noisy = [words[0] | (7 << 5) | (0x1F << 32) | (0xFFFF << 48)] + [word | 0x1F | (0xFFFFFF << 40) for word in words[1:]]
    check(Descriptor.decode(noisy) == desc and not desc.rejected(), "descriptor decode")
    for kind, bw, bh in ((0, 1, 1), (4, 1, 1), (15, 1, 1), (1, 0, 1), (2, 1, 0), (3, 241, 1), (3, 1, 136)):
        check(Descriptor(kind, bw, bh).rejected(), f"descriptor {kind} {bw}x{bh} not rejected")
    check(run_descriptor(Memory(), Descriptor(5, 3, 3, tag=7).words(), Config(), ENGINES_DEFAULT)
          == [7 | (5 << 8) | STATUS_REJECTED], "rejected status word")

    # flat black frame
    mem = Memory()
    desc = Descriptor(KIND_ESTIMATE, 3, 2, a=0x1000, b=0x1000, c=0x4000, stride=32)
    for engines in (ENGINES_MIN, ENGINES_DEFAULT, ENGINES_MAX):
        for lambda_ in (0, 16, 255):
            estimate(mem, desc, Config(lambda_=lambda_), engines)
            for by in range(desc.bh):
                for record in read_records(mem, desc.c, desc.bw, by):
                    check(record[:2] == (1 + (lambda_ >> 2), 1), f"flat frame costs {record}")
                    # below lambda 16 a one-pixel step costs no rate, so the scan order picks the vector
                    check(lambda_ < 16 or record[2:] == (0, 0), f"flat frame vector {record}")

    for message in failures[:20]:
        print("FAIL", message)
    print("SELFTEST", "PASS" if not failures else f"FAIL ({len(failures)} checks)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Brickfielder-LAE reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model's own invariants")
    parser.add_argument("--inject", choices=("recip", "logt", "refine", "round"),
                        help="corrupt one table or rule first, so that the self test must fail")
    parser.add_argument("--truncate", action="store_true",
                        help="release 1.2's QP offset step, truncated and limited to 127")
    parser.add_argument("--qp-offset", nargs=3, type=int, metavar=("INTRA", "Q", "STRENGTH"),
                        help="print the QP offset of one block")
    arguments = parser.parse_args()
    global QP_TRUNCATE
    QP_TRUNCATE = arguments.truncate
    if arguments.inject:
        inject_fault(arguments.inject)
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if arguments.qp_offset:
        intra, q, strength = arguments.qp_offset
        delta = qp_delta(intra, q)
        print(f"delta {delta}, product {strength * delta}, unrounded {strength * delta / 1024}, "
              f"offset {qp_offset(intra, q, strength)}")
        return
    parser.print_help()


if __name__ == "__main__":
    main()
