import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from warp_filter import table  # noqa: E402

FILTER = table()

SYNC_WORD = 0x4B47
CONFIG = 1
WINDOW = 2
VECTORS = 3
FIT = 4
FILL = 5
SOURCE = 6

RECORD_TYPE = 1
PARAMS_TYPE = 2
MODEL_IDENTITY = 0
MODEL_ROTZOOM = 2
MODEL_AFFINE = 3
DECIDE_NONE = 0
DECIDE_GLOBAL = 1
DECIDE_SKIP = 2

WINDOW_SIZE = 128
MAX_VECTORS = 8192
NO_VECTOR = 0x8000
UNIT = 65536
FLAGGED_SCORE = 0xFFFF
IDENTITY = (0, 0, UNIT, 0, 0, UNIT)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    return round2(value, bits) if value >= 0 else -round2(-value, bits)


def div(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def crc8(value, bits=120):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header(kind, fields=0, sync=SYNC_WORD, check=None):
    body = (sync << 104) | ((kind & 0xF) << 100) | (fields & ((1 << 100) - 1))
    if check is None:
        check = crc8(body)
    return (body << 8) | check


def config_header(width, height, threshold2, threshold3, gm_ref):
    fields = (width << 88) | (height << 76) | (threshold2 << 64) | (threshold3 << 52) | (gm_ref << 49)
    return header(CONFIG, fields)


def window_header(window, x0, y0):
    return header(WINDOW, (window << 98) | (x0 << 86) | (y0 << 74))


def vectors_header(start):
    return header(VECTORS, start << 87)


def fit_header():
    return header(FIT)


def fill_header(window, y, word):
    return header(FILL, (window << 98) | (y << 86) | (word << 77))


def source_header(bx, by, mv1, mv2):
    fields = (bx << 91) | (by << 82)
    fields |= ((mv1[0] & 0xFFFF) << 66) | ((mv1[1] & 0xFFFF) << 50)
    fields |= ((mv2[0] & 0xFFFF) << 34) | ((mv2[1] & 0xFFFF) << 18)
    return header(SOURCE, fields)


def pack_vectors(vectors):
    data = 0
    for j, (mvx, mvy) in enumerate(vectors):
        data |= (((mvy & 0xFFFF) << 16) | (mvx & 0xFFFF)) << (32 * j)
    return data


def pack_words(words):
    data = 0
    for j, word in enumerate(words):
        for n, pixel in enumerate(word):
            data |= (pixel & 0xFF) << (64 * j + 8 * n)
    return data


# setup shear process and resolve divisor process, AV1 Bitstream and Decoding Process Specification,
# sections 7.11.3.6 and 7.11.3.7

DIV_LUT = [(2 ** 22 + (256 + i) // 2) // (256 + i) for i in range(257)]


def resolve_divisor(divisor):
    magnitude = abs(divisor)
    n = magnitude.bit_length() - 1
    e = magnitude - (1 << n)
    if n > 8:
        f = round2(e, n - 8)
    else:
        f = e << (8 - n)
    factor = DIV_LUT[f]
    return n + 14, -factor if divisor < 0 else factor


def setup_shear(mat):
    alpha0 = clamp(mat[2] - UNIT, -32768, 32767)
    beta0 = clamp(mat[3], -32768, 32767)
    shift, factor = resolve_divisor(mat[2])
    gamma0 = clamp(round2_signed((mat[4] << 16) * factor, shift), -32768, 32767)
    delta0 = clamp(mat[5] - round2_signed(mat[3] * mat[4] * factor, shift) - UNIT, -32768, 32767)
    shear = [round2_signed(term, 6) << 6 for term in (alpha0, beta0, gamma0, delta0)]
    alpha, beta, gamma, delta = shear
    valid = 4 * abs(alpha) + 7 * abs(beta) < UNIT and 4 * abs(gamma) + 4 * abs(delta) < UNIT
    return valid, tuple(shear)


# fitter

class Sums:
    def __init__(self):
        self.n = 0
        self.sx = self.sy = self.sxx = self.sxy = self.syy = 0
        self.su = self.sv = self.sxu = self.syu = self.sxv = self.syv = 0

    def add(self, x, y, u, v):
        self.n += 1
        self.sx += x
        self.sy += y
        self.sxx += x * x
        self.sxy += x * y
        self.syy += y * y
        self.su += u
        self.sv += v
        self.sxu += x * u
        self.syu += y * u
        self.sxv += x * v
        self.syv += y * v


def quot(numerator, denominator, exponent):
    if exponent >= 0:
        scaled = numerator << exponent
    else:
        scaled = numerator >> -exponent
    return clamp(div(scaled, denominator), -(1 << 20), 1 << 20)


def quantize_gradient(gradient):
    return 2 * clamp(div(gradient, 2), -4096, 4096)


def centred(s):
    cxx = s.n * s.sxx - s.sx * s.sx
    cxy = s.n * s.sxy - s.sx * s.sy
    cyy = s.n * s.syy - s.sy * s.sy
    cxu = s.n * s.sxu - s.sx * s.su
    cyu = s.n * s.syu - s.sy * s.su
    cxv = s.n * s.sxv - s.sx * s.sv
    cyv = s.n * s.syv - s.sy * s.sv
    return cxx, cxy, cyy, cxu, cyu, cxv, cyv


def solve_affine(s):
    if s.n < 3:
        return None
    cxx, cxy, cyy, cxu, cyu, cxv, cyv = centred(s)
    k = max(0, max(abs(cxx), abs(cxy), abs(cyy)).bit_length() - 24)
    m = max(0, max(abs(cxu), abs(cyu), abs(cxv), abs(cyv)).bit_length() - 24)
    cxx, cxy, cyy = cxx >> k, cxy >> k, cyy >> k
    cxu, cyu, cxv, cyv = cxu >> m, cyu >> m, cxv >> m, cyv >> m
    determinant = cxx * cyy - cxy * cxy
    if determinant <= 0:
        return None
    e = 9 + m - k
    g2 = quot(cxu * cyy - cyu * cxy, determinant, e)
    g3 = quot(cyu * cxx - cxu * cxy, determinant, e)
    g4 = quot(cxv * cyy - cyv * cxy, determinant, e)
    g5 = quot(cyv * cxx - cxv * cxy, determinant, e)
    return g2, g3, g4, g5


def solve_rotzoom(s):
    if s.n < 2:
        return None
    cxx, cxy, cyy, cxu, cyu, cxv, cyv = centred(s)
    total = cxx + cyy
    a = cxu + cyv
    b = cyu - cxv
    k = max(0, total.bit_length() - 24)
    m = max(0, max(abs(a), abs(b)).bit_length() - 24)
    scale = total >> k
    if scale <= 0:
        return None
    e = 9 + m - k
    g2 = quot(a >> m, scale, e)
    g3 = quot(b >> m, scale, e)
    return g2, g3, -g3, g2


def model_from_gradients(gradients, s, cx, cy):
    g2, g3, g4, g5 = (quantize_gradient(g) for g in gradients)
    mat2, mat3, mat4, mat5 = UNIT + g2, g3, g4, UNIT + g5
    tx = div(8192 * s.su - 16 * ((mat2 - UNIT) * s.sx + mat3 * s.sy), s.n)
    ty = div(8192 * s.sv - 16 * (mat4 * s.sx + (mat5 - UNIT) * s.sy), s.n)
    mat0 = 1024 * clamp(div(tx - (mat2 - UNIT) * cx - mat3 * cy, 1024), -4096, 4096)
    mat1 = 1024 * clamp(div(ty - mat4 * cx - (mat5 - UNIT) * cy, 1024), -4096, 4096)
    return (mat0, mat1, mat2, mat3, mat4, mat5)


class FitResult:
    def __init__(self):
        self.model = MODEL_IDENTITY
        self.mat = IDENTITY
        self.shear = (0, 0, 0, 0)
        self.affine_valid = False
        self.rotzoom_valid = False
        self.affine_count = 0
        self.rotzoom_count = 0
        self.affine_mat = None
        self.rotzoom_mat = None


def fit(vectors, width, height, threshold2, threshold3):
    cols = (width + 31) // 32
    rows = (height + 31) // 32
    count = min(cols * rows, MAX_VECTORS)
    cx, cy = 16 * cols, 16 * rows
    points = []
    for i in range(count):
        mvx, mvy = vectors[i]
        if mvx == NO_VECTOR:
            continue
        c, r = i % cols, i // cols
        points.append((2 * c + 1 - cols, 2 * r + 1 - rows, 32 * c + 16, 32 * r + 16,
                       signed(mvx, 16), signed(mvy, 16)))

    solvers = (solve_affine, solve_rotzoom)
    mats = [None, None]
    sums = [None, None]
    for step, threshold in ((1, 0), (2, threshold2), (3, threshold3)):
        gated = [step > 1 and mat is not None for mat in mats]
        sums = [Sums(), Sums()]
        for x_grid, y_grid, x, y, u, v in points:
            for set_index in range(2):
                mat = mats[set_index]
                if step > 1 and mat is not None:
                    dx = (mat[2] - UNIT) * x + mat[3] * y + mat[0]
                    dy = mat[4] * x + (mat[5] - UNIT) * y + mat[1]
                    if abs(8192 * u - dx) + abs(8192 * v - dy) > 8192 * threshold:
                        continue
                sums[set_index].add(x_grid, y_grid, u, v)
        solved = []
        for set_index in range(2):
            gradients = solvers[set_index](sums[set_index])
            if gradients is None:
                solved.append(None)
            else:
                solved.append(model_from_gradients(gradients, sums[set_index], cx, cy))
        mats = solved

    result = FitResult()
    result.affine_mat, result.rotzoom_mat = mats
    result.affine_count = sums[0].n
    result.rotzoom_count = sums[1].n
    affine_shear = rotzoom_shear = None
    # a set that the pass 3 gate did not select gives no valid model
    if mats[0] is not None and gated[0]:
        result.affine_valid, affine_shear = setup_shear(mats[0])
    if mats[1] is not None and gated[1]:
        result.rotzoom_valid, rotzoom_shear = setup_shear(mats[1])
    if result.rotzoom_valid and (not result.affine_valid or 16 * sums[1].n >= 15 * sums[0].n):
        result.model, result.mat, result.shear = MODEL_ROTZOOM, mats[1], rotzoom_shear
    elif result.affine_valid:
        result.model, result.mat, result.shear = MODEL_AFFINE, mats[0], affine_shear
    return result


# prediction

class Window:
    def __init__(self):
        self.pixels = bytearray(WINDOW_SIZE * WINDOW_SIZE)

    def write_word(self, y, word, data):
        row = (y % WINDOW_SIZE) * WINDOW_SIZE
        for n in range(8):
            self.pixels[row + (8 * word + n) % WINDOW_SIZE] = (data >> (8 * n)) & 0xFF

    def pixel(self, x, y):
        return self.pixels[(y % WINDOW_SIZE) * WINDOW_SIZE + x % WINDOW_SIZE]


class Prediction:
    def __init__(self, ix4, iy4, sx4, sy4, shear):
        self.ix4, self.iy4, self.sx4, self.sy4 = ix4, iy4, sx4, sy4
        self.alpha, self.beta, self.gamma, self.delta = shear

    def footprint(self, width, height):
        columns = (clamp(self.ix4 - 7, 0, width - 1), clamp(self.ix4 + 7, 0, width - 1))
        rows = (clamp(self.iy4 - 7, 0, height - 1), clamp(self.iy4 + 7, 0, height - 1))
        return columns, rows

    def outside(self, width, height, region):
        (left, right), (top, bottom) = self.footprint(width, height)
        x0, y0 = region
        return left < x0 or right > x0 + 127 or top < y0 or bottom > y0 + 127


def global_prediction(x, y, mat, shear):
    dstx = mat[2] * (x + 4) + mat[3] * (y + 4) + mat[0]
    dsty = mat[4] * (x + 4) + mat[5] * (y + 4) + mat[1]
    return Prediction(dstx >> 16, dsty >> 16, dstx & 0xFFFF, dsty & 0xFFFF, shear)


def skip_prediction(x, y, mv):
    mvx, mvy = mv
    return Prediction(x + 4 + (mvx >> 3), y + 4 + (mvy >> 3), (mvx & 7) << 13, (mvy & 7) << 13, (0, 0, 0, 0))


def warp(window, prediction, width, height):
    p = prediction
    columns = [clamp(p.ix4 + offset, 0, width - 1) for offset in range(-7, 8)]
    horizontal = []
    for i1 in range(-7, 8):
        row = clamp(p.iy4 + i1, 0, height - 1)
        samples = [window.pixel(column, row) for column in columns]
        outputs = []
        for i2 in range(-4, 4):
            sx = p.sx4 + p.alpha * i2 + p.beta * i1
            taps = FILTER[round2(sx, 10) + 64]
            total = 0
            for i3 in range(8):
                total += taps[i3] * samples[i2 + 4 + i3]
            outputs.append(round2(total, 3))
        horizontal.append(outputs)
    pred = []
    for i1 in range(-4, 4):
        outputs = []
        for i2 in range(-4, 4):
            sy = p.sy4 + p.gamma * i2 + p.delta * i1
            taps = FILTER[round2(sy, 10) + 64]
            total = 0
            for i3 in range(8):
                total += taps[i3] * horizontal[i1 + i3 + 4][i2 + 4]
            outputs.append(clamp(round2(total, 11), 0, 255))
        pred.append(outputs)
    return pred


def hadamard_rows(block):
    result = []
    for row in block:
        values = list(row)
        span = 1
        while span < 8:
            for start in range(0, 8, 2 * span):
                for i in range(start, start + span):
                    a, b = values[i], values[i + span]
                    values[i], values[i + span] = a + b, a - b
            span *= 2
        result.append(values)
    return result


def satd(source, prediction):
    difference = [[source[r][c] - prediction[r][c] for c in range(8)] for r in range(8)]
    rows = hadamard_rows(difference)
    both = hadamard_rows([list(column) for column in zip(*rows)])
    return (sum(abs(value) for row in both for value in row) + 2) >> 2


# unit

class Block:
    def __init__(self, bx, by, mv1, mv2, source):
        self.bx, self.by = bx, by
        self.mv1, self.mv2 = mv1, mv2
        self.source = source


class Unit:
    def __init__(self):
        self.windows = [Window() for _ in range(3)]
        self.vectors = [(NO_VECTOR, 0)] * MAX_VECTORS
        self.reset()

    def reset(self):
        self.width = self.height = 0
        self.threshold2 = self.threshold3 = 0
        self.gm_ref = 0
        self.mat = IDENTITY
        self.shear = (0, 0, 0, 0)
        self.regions = [(0, 0)] * 3
        self.sequence = 0
        self.discarded = 0
        self.state = "header"
        self.packet = None
        self.beats = []
        self.last_fit = None

    def discard(self, count=1):
        self.discarded = min(self.discarded + count, 65535)

    def push(self, data, first, last):
        outputs = []
        if first:
            if self.state == "payload":
                self.cut_packet()
            self.take_header(data, last, outputs)
        elif self.state == "payload":
            self.take_payload(data, last, outputs)
        else:
            self.discard()
        return outputs

    # vectors and fills keep what they wrote, a source block is lost with all its beats
    def cut_packet(self):
        kind, _ = self.packet
        if kind == SOURCE:
            self.discard(len(self.beats) + 1)
        self.state = "header"

    def take_header(self, data, last, outputs):
        self.state = "header"
        kind = field(data, 111, 108)
        good = (field(data, 127, 112) == SYNC_WORD and crc8(data >> 8) == data & 0xFF
                and CONFIG <= kind <= SOURCE)
        if not good:
            self.discard()
            return
        if kind == CONFIG:
            self.width = field(data, 107, 96)
            self.height = field(data, 95, 84)
            self.threshold2 = field(data, 83, 72)
            self.threshold3 = field(data, 71, 60)
            self.gm_ref = field(data, 59, 57)
            self.mat = IDENTITY
            self.shear = (0, 0, 0, 0)
            return
        if kind == WINDOW:
            window = field(data, 107, 106)
            if window < 3:
                self.regions[window] = (field(data, 105, 94) & ~7, field(data, 93, 82))
            return
        if kind == FIT:
            outputs.append(("params", self.run_fit()))
            return
        if last or (kind == FILL and field(data, 107, 106) == 3):
            self.discard()
            return
        self.packet = (kind, data)
        self.beats = []
        self.state = "payload"

    def take_payload(self, data, last, outputs):
        kind, head = self.packet
        self.beats.append(data)
        count = len(self.beats)
        if kind == VECTORS:
            address = (field(head, 107, 95) >> 2) + count - 1
            if address < MAX_VECTORS // 4:
                for j in range(4):
                    word = field(data, 32 * j + 31, 32 * j)
                    self.vectors[4 * address + j] = (word & 0xFFFF, word >> 16)
        elif kind == FILL:
            window = field(head, 107, 106)
            y = field(head, 105, 94)
            word = field(head, 93, 85) + 2 * (count - 1)
            self.windows[window].write_word(y, word, data & ((1 << 64) - 1))
            self.windows[window].write_word(y, word + 1, data >> 64)
        elif count < 4 and not last:
            return
        elif count < 4 or not last:
            self.discard(count + 1)
            self.state = "header"
            return
        else:
            outputs.append(("record", self.run_block(head)))
        if last:
            self.state = "header"

    def run_fit(self):
        result = fit(self.vectors, self.width, self.height, self.threshold2, self.threshold3)
        self.last_fit = result
        self.mat = result.mat
        self.shear = result.shear
        beat0 = PARAMS_TYPE << 60
        beat0 |= result.model << 58
        beat0 |= int(result.affine_valid) << 57
        beat0 |= int(result.rotzoom_valid) << 56
        beat0 |= min(result.affine_count, 8191) << 43
        beat0 |= min(result.rotzoom_count, 8191) << 30
        beat0 |= self.discarded << 14
        beat0 |= self.gm_ref << 11
        mat = [value & 0xFFFFFFFF for value in result.mat]
        return [beat0, (mat[0] << 32) | mat[1], (mat[2] << 32) | mat[3], (mat[4] << 32) | mat[5]]

    def block_from(self, head):
        bx = field(head, 107, 99)
        by = field(head, 98, 90)
        mv1 = (signed(field(head, 89, 74), 16), signed(field(head, 73, 58), 16))
        mv2 = (signed(field(head, 57, 42), 16), signed(field(head, 41, 26), 16))
        source = []
        for data in self.beats:
            for half in range(2):
                source.append([field(data, 64 * half + 8 * n + 7, 64 * half + 8 * n) for n in range(8)])
        return Block(bx, by, mv1, mv2, source)

    def predictions(self, bx, by, mv1, mv2):
        x, y = 8 * bx, 8 * by
        return [global_prediction(x, y, self.mat, self.shear), skip_prediction(x, y, mv1), skip_prediction(x, y, mv2)]

    def run_block(self, head):
        block = self.block_from(head)
        predictions = self.predictions(block.bx, block.by, block.mv1, block.mv2)
        outside = [p.outside(self.width, self.height, self.regions[k]) for k, p in enumerate(predictions)]
        pixels = [warp(self.windows[k], p, self.width, self.height) for k, p in enumerate(predictions)]
        skip = [[(pixels[1][r][c] + pixels[2][r][c] + 1) >> 1 for c in range(8)] for r in range(8)]
        global_flagged = outside[0]
        skip_flagged = outside[1] or outside[2]
        satd_global = FLAGGED_SCORE if global_flagged else satd(block.source, pixels[0])
        satd_skip = FLAGGED_SCORE if skip_flagged else satd(block.source, skip)
        if not global_flagged and (skip_flagged or satd_global <= satd_skip):
            decision = DECIDE_GLOBAL
        elif not skip_flagged:
            decision = DECIDE_SKIP
        else:
            decision = DECIDE_NONE
        record = RECORD_TYPE << 60
        record |= block.bx << 51
        record |= block.by << 42
        record |= decision << 40
        record |= int(outside[0]) << 39
        record |= int(outside[1]) << 38
        record |= int(outside[2]) << 37
        record |= (self.sequence % 32) << 32
        record |= satd_global << 16
        record |= satd_skip
        self.sequence += 1
        return record


# stimulus flags that change what the model sees, as tests/cases/generate.py writes them
FLAG_END = 0x0080
FLAG_REPEAT = 0x0400
FLAGS_RESET_BEFORE = 0x0002 | 0x0800 | 0x1000
FLAGS_RESET_AFTER = 0x2000


def read_stimulus(path):
    beats = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            control = value >> 136
            if control & FLAG_END:
                break
            count = (control >> 16) if control & FLAG_REPEAT else 1
            first = (value >> 129) & 1
            last = (value >> 128) & 1
            beats.extend([(control, first, last, value & ((1 << 128) - 1))] * count)
    return beats


def self_check():
    assert crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4
    assert DIV_LUT[0] == 16384 and DIV_LUT[1] == 16320 and DIV_LUT[256] == 8192
    assert div(5, 2) == 3 and div(-5, 2) == -3 and div(4, 3) == 1 and div(-1, 3) == 0
    assert round2(-3, 1) == -1 and round2(3, 1) == 2

    assert setup_shear(IDENTITY) == (True, (0, 0, 0, 0))
    assert not setup_shear((0, 0, UNIT + 8192, 8192, -8192, UNIT + 8192))[0]

    # flat window
    assert FILTER[64] == [0, 0, 1, 127, 0, 0, 0, 0]
    window = Window()
    for y in range(WINDOW_SIZE):
        for word in range(16):
            window.write_word(y, word, 0x5A5A5A5A5A5A5A5A)
    flat = warp(window, skip_prediction(16, 16, (3, -5)), 128, 128)
    assert all(value == 0x5A for row in flat for value in row)
    assert satd([[0x5A + 2] * 8] * 8, flat) == 32
    assert satd(flat, flat) == 0

    # whole-pixel skip vector on a ramp
    for y in range(WINDOW_SIZE):
        for word in range(16):
            window.write_word(y, word, sum(((8 * word + n + 2 * y) & 0xFF) << (8 * n) for n in range(8)))
    moved = warp(window, skip_prediction(32, 40, (16, 8)), 128, 128)
    assert moved == [[116 + c + 2 * r for c in range(8)] for r in range(8)]

    # exact zoom and rotation
    vectors = [(NO_VECTOR, 0)] * MAX_VECTORS
    for i in range(64):
        x, y = 32 * (i % 8) + 16, 32 * (i // 8) + 16
        vectors[i] = (((x - y) // 16 + 24) & 0xFFFF, ((x + y) // 16 - 16) & 0xFFFF)
    result = fit(vectors, 256, 256, 8, 4)
    assert result.model == MODEL_ROTZOOM and result.affine_valid
    assert result.mat == (3 * UNIT, -2 * UNIT, UNIT + 512, -512, 512, UNIT + 512)
    assert result.affine_mat == result.mat and result.rotzoom_count == result.affine_count == 64

    # degenerate fits
    empty = fit([(NO_VECTOR, 0)] * MAX_VECTORS, 256, 256, 8, 4)
    assert empty.model == MODEL_IDENTITY and empty.affine_count == 0 and empty.rotzoom_count == 0
    line = [(NO_VECTOR, 0)] * MAX_VECTORS
    for c in range(8):
        line[c] = (40, 8)
    collinear = fit(line, 256, 256, 8, 4)
    assert collinear.affine_mat is None and collinear.model == MODEL_ROTZOOM
    assert collinear.mat == (5 * UNIT, UNIT, UNIT, 0, 0, UNIT)

    # parser and discard count
    unit = Unit()
    assert unit.push(config_header(128, 128, 8, 4, 5), 1, 1) == []
    assert (unit.width, unit.height, unit.gm_ref, unit.discarded) == (128, 128, 5, 0)
    assert unit.push(0, 0, 1) == [] and unit.discarded == 1
    unit.push(fit_header() ^ 1, 1, 1)
    assert unit.discarded == 2
    params = unit.push(fit_header(), 1, 1)[0][1]
    assert params[0] == (2 << 60) | (2 << 14) | (5 << 11)
    assert params[2] == UNIT << 32 and params[3] == UNIT

    # a header without ing_first is a stray beat
    assert unit.push(fit_header(), 0, 1) == [] and unit.discarded == 3

    # a header beat cuts a source block, which is lost with its beats
    unit.push(source_header(1, 1, (0, 0), (0, 0)), 1, 0)
    unit.push(0, 0, 0)
    unit.push(0, 0, 0)
    assert unit.push(fit_header(), 1, 1)[0][0] == "params" and unit.discarded == 6

    # a cut fill keeps the words it wrote
    unit.push(fill_header(1, 3, 4), 1, 0)
    unit.push(0x11 | (0x22 << 64), 0, 0)
    unit.push(window_header(1, 8, 0), 1, 0)
    assert unit.windows[1].pixel(32, 3) == 0x11 and unit.windows[1].pixel(40, 3) == 0x22
    assert unit.regions[1] == (8, 0) and unit.discarded == 6

    # further beats of a header-only packet and a source block without ing_last on its fourth beat
    unit.push(0, 0, 1)
    unit.push(source_header(1, 1, (0, 0), (0, 0)), 1, 0)
    for _ in range(5):
        unit.push(0, 0, 0)
    assert unit.state == "header" and unit.discarded == 13
    return True


def main(arguments):
    if not arguments:
        self_check()
        print("model checks passed")
        return 0
    unit = Unit()
    for control, first, last, data in read_stimulus(arguments[0]):
        if control & FLAGS_RESET_BEFORE:
            unit.reset()
        for kind, value in unit.push(data, first, last):
            beats = value if kind == "params" else [value]
            for beat in beats:
                print(f"{kind} {beat:016x}")
        if control & FLAGS_RESET_AFTER:
            unit.reset()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
