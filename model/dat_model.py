# ============================================================================
# dat_model.py : bit-accurate reference model of the tile
# ============================================================================
import math
from dataclasses import dataclass, field

import numpy as np

ONE = 1 << 15
HEADS = 4
TILE_TOKENS = 32
HEAD_DIM = 128
HALF_DIM = 64
WORDS_PER_TOKEN = 8
TILE_SET_BEATS = 512
QUERY_BEATS = 9
RESULT_BEATS = 8

Z_LIMIT = 64 << 15
RENORM_STEP = 6 << 17

GAIN_RESET = 0x1000
EPS_RESET = 0x0001


# ============================================================================
# Fixed-point helpers
# ============================================================================
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat26(value):
    return saturate(value, 26)[0]


def round_shift_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# ============================================================================
# Score
# ============================================================================
def score_scale(qscale, kscale):
    return (qscale * kscale) >> 8


def score(dot, qscale, kscale):
    return sat26((dot * score_scale(qscale, kscale)) >> 7)


def tile_scores(query, keys, qscale, kscale):
    q = np.asarray(query, dtype=np.int64)
    k = np.asarray(keys, dtype=np.int64)
    dot1 = k[:, :HALF_DIM] @ q[:HALF_DIM]
    dot2 = k[:, HALF_DIM:] @ q[HALF_DIM:]
    scores1 = [score(int(dot), qscale, kscale) for dot in dot1]
    scores2 = [score(int(dot), qscale, kscale) for dot in dot2]
    return scores1, scores2


# ============================================================================
# Exponent
# ============================================================================
EXP_TABLE = [math.floor(65536 * 2.0 ** (-j / 32) + 0.5) for j in range(32)] + [32768]


def exp2n_mantissa(x):
    j = (x >> 12) & 31
    r = x & 4095
    return EXP_TABLE[j] - (((EXP_TABLE[j] - EXP_TABLE[j + 1]) * r) >> 12)


def exp2n(x):
    if x < 0:
        raise ValueError("exp2n argument must not be negative")
    integer = x >> 17
    if integer > 15:
        return 0
    return exp2n_mantissa(x) >> (integer + 1)


# ============================================================================
# Softmax state
# ============================================================================
@dataclass
class MapState:
    mu: int = 0
    z: int = 0
    first: bool = True


@dataclass
class Step:
    path: str
    s: int
    mu_before: int
    z_before: int
    mu: int
    z: int
    a: int
    beta: int


def softmax_step(state, s):
    mu = state.mu
    z = state.z

    if state.first:
        path = "first"
        new_mu = s
        a = 0
        beta = ONE
        new_z = ONE
    elif z >= Z_LIMIT:
        path = "renormalize"
        new_mu = max(mu + RENORM_STEP, s)
        a = exp2n(new_mu - mu)
        beta = exp2n(new_mu - s)
        new_z = ((a * z) >> 15) + beta
    elif s > mu:
        path = "rescale"
        new_mu = s
        a = exp2n(s - mu)
        beta = ONE
        new_z = ((a * z) >> 15) + ONE
    else:
        path = "accumulate"
        new_mu = mu
        a = ONE
        beta = exp2n(mu - s)
        new_z = z + beta

    if not -(1 << 27) <= new_mu < (1 << 27):
        raise OverflowError("mu left its 28-bit range")
    if not 0 <= new_z < (1 << 24):
        raise OverflowError("Z left its 24-bit range")

    state.mu = new_mu
    state.z = new_z
    state.first = False
    return Step(path, s, mu, z, new_mu, new_z, a, beta)


def lane_weight(beta, vscale):
    return (beta * vscale) >> 8


# ============================================================================
# PV lanes
# ============================================================================
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


def pv_update(accumulator, a, w, values):
    y = np.asarray(accumulator, dtype=np.int64)
    v = np.asarray(values, dtype=np.int64)
    total = ((a * y) >> 15) + ((w * v) >> 6)
    clamped = bool(np.any(total > INT32_MAX) or np.any(total < INT32_MIN))
    return np.clip(total, INT32_MIN, INT32_MAX), clamped


# ============================================================================
# Finalize
# ============================================================================
def finalize(y1, y2, z1, z2, lam):
    rec1 = (1 << 39) // z1
    rec2 = (1 << 39) // z2
    r1 = rec1
    r2 = (lam * rec2) >> 15
    out = []
    clamped = False
    for e in range(HEAD_DIM):
        value, hit = saturate((int(y1[e]) * r1 - int(y2[e]) * r2) >> 24, 32)
        out.append(value)
        clamped = clamped or hit
    return out, clamped


# ============================================================================
# Single pass
# ============================================================================
@dataclass
class Tile:
    keys: list
    values: list
    kscale: int
    vscale: int


@dataclass
class PassResult:
    out: list
    overflow: bool
    z1: int
    z2: int
    y_peak: int
    steps1: list = field(default_factory=list)
    steps2: list = field(default_factory=list)


def run_pass(query, qscale, lam, length, tiles):
    if not 1 <= length <= 65536:
        raise ValueError("pass length out of range")
    if len(tiles) != -(-length // TILE_TOKENS):
        raise ValueError("tile count does not match the pass length")

    state1 = MapState()
    state2 = MapState()
    y1 = np.zeros(HEAD_DIM, dtype=np.int64)
    y2 = np.zeros(HEAD_DIM, dtype=np.int64)
    steps1 = []
    steps2 = []
    overflow = False
    y_peak = 0

    for index, tile in enumerate(tiles):
        scores1, scores2 = tile_scores(query, tile.keys, qscale, tile.kscale)
        for slot in range(TILE_TOKENS):
            if index * TILE_TOKENS + slot >= length:
                break
            step1 = softmax_step(state1, scores1[slot])
            step2 = softmax_step(state2, scores2[slot])
            steps1.append(step1)
            steps2.append(step2)

            values = tile.values[slot]
            w1 = lane_weight(step1.beta, tile.vscale)
            w2 = lane_weight(step2.beta, tile.vscale)
            y1, hit1 = pv_update(y1, step1.a, w1, values)
            y2, hit2 = pv_update(y2, step2.a, w2, values)
            overflow = overflow or hit1 or hit2
            y_peak = max(y_peak, int(np.max(np.abs(y1))), int(np.max(np.abs(y2))))

    out, hit = finalize(y1, y2, state1.z, state2.z, lam)
    return PassResult(out, overflow or hit, state1.z, state2.z, y_peak, steps1, steps2)


# ============================================================================
# Output path
# ============================================================================
def bf16_from_q17(x):
    if x == 0:
        return 0
    sign = 1 if x < 0 else 0
    magnitude = -x if x < 0 else x
    position = magnitude.bit_length() - 1
    mantissa = round_shift_even(magnitude, position - 7)
    if mantissa == 256:
        mantissa = 128
        position += 1
    exponent = position - 17 + 127
    return (sign << 15) | (exponent << 7) | (mantissa & 0x7F)


def norm_factor(sum_squares, gain, eps):
    # Radicand in units of 2^-42, aligned so that its top pair is nonzero
    work = (sum_squares + (eps << 23)) << 1
    pairs = 0
    if work:
        while work >> 70 == 0:
            work <<= 2
            pairs += 1
    root = math.isqrt(work >> 22) if work else 1
    q = (gain << 40) // root
    if q == 0:
        return 0, 0
    position = q.bit_length() - 1
    if position >= 15:
        mantissa = q >> (position - 15)
    else:
        mantissa = q << (15 - position)
    return mantissa, position - 42 + pairs


def scale_bf16(xb, fm, fe):
    if fm == 0 or xb == 0:
        return 0
    sign = xb >> 15
    exponent = (xb >> 7) & 0xFF
    mantissa = (xb & 0x7F) | 0x80
    product = mantissa * fm
    lead = 23 if product >= (1 << 23) else 22
    rounded = round_shift_even(product, lead - 7)
    if rounded == 256:
        rounded = 128
        lead += 1
    biased = lead + exponent + fe - 22
    if biased >= 255:
        return (sign << 15) | 0x7F80
    if biased <= 0:
        return sign << 15
    return (sign << 15) | (biased << 7) | (rounded & 0x7F)


def normalize_result(out, gain, eps):
    stored = [bf16_from_q17(x) for x in out]
    sum_squares = sum(x * x for x in out)
    fm, fe = norm_factor(sum_squares, gain, eps)
    return [scale_bf16(xb, fm, fe) for xb in stored]


def result_beats(elements):
    beats = []
    for beat in range(RESULT_BEATS):
        word = 0
        for j in range(16):
            word |= elements[16 * beat + j] << (16 * j)
        beats.append(word)
    return beats


def bf16_to_float(bits):
    sign = -1.0 if bits >> 15 else 1.0
    exponent = (bits >> 7) & 0xFF
    mantissa = bits & 0x7F
    if exponent == 0xFF:
        return sign * math.inf
    if exponent == 0:
        return sign * mantissa * 2.0 ** -133
    return sign * (128 + mantissa) * 2.0 ** (exponent - 134)


# ============================================================================
# Port framing
# ============================================================================
@dataclass
class Query:
    head: int
    length: int
    qscale: int
    lam: int
    elements: list


@dataclass
class TileSet:
    keys: list
    values: list
    kscales: list
    vscales: list


def to_int8(byte):
    return byte - 256 if byte & 0x80 else byte


def pack_int8(elements):
    word = 0
    for j, element in enumerate(elements):
        word |= (element & 0xFF) << (8 * j)
    return word


def unpack_int8(word, count):
    return [to_int8((word >> (8 * j)) & 0xFF) for j in range(count)]


def encode_tile_set(tile_set, filler=None):
    beats = []
    for half, rows in enumerate((tile_set.keys, tile_set.values)):
        scales = tile_set.kscales if half == 0 else tile_set.vscales
        for token in range(TILE_TOKENS):
            for word_index in range(WORDS_PER_TOKEN):
                data = 0
                for head in range(HEADS):
                    chunk = rows[head][token][16 * word_index:16 * word_index + 16]
                    data |= pack_int8(chunk) << (128 * head)
                first = token == 0 and word_index == 0
                if first:
                    sideband = sum(scales[head] << (16 * head) for head in range(HEADS))
                else:
                    sideband = filler() if filler else 0
                beats.append((sideband, data))
    return beats


def decode_tile_sets(beats):
    if len(beats) % TILE_SET_BEATS:
        raise ValueError("KV stream ends inside a tile set")
    tile_sets = []
    for start in range(0, len(beats), TILE_SET_BEATS):
        block = beats[start:start + TILE_SET_BEATS]
        halves = []
        scales = []
        for half in range(2):
            rows = [[[0] * HEAD_DIM for _ in range(TILE_TOKENS)] for _ in range(HEADS)]
            sideband = block[256 * half][0]
            scales.append([(sideband >> (16 * head)) & 0xFFFF for head in range(HEADS)])
            for beat_index in range(256):
                token, word_index = divmod(beat_index, WORDS_PER_TOKEN)
                data = block[256 * half + beat_index][1]
                for head in range(HEADS):
                    chunk = unpack_int8(data >> (128 * head), 16)
                    rows[head][token][16 * word_index:16 * word_index + 16] = chunk
            halves.append(rows)
        tile_sets.append(TileSet(halves[0], halves[1], scales[0], scales[1]))
    return tile_sets


def encode_query(query):
    header = (query.length - 1) & 0xFFFF
    header |= (query.qscale & 0xFFFF) << 16
    header |= (query.lam & 0xFFFF) << 32
    header |= (query.head & 3) << 48
    beats = [header]
    for beat in range(8):
        beats.append(pack_int8(query.elements[16 * beat:16 * beat + 16]))
    return beats


def decode_queries(beats):
    if len(beats) % QUERY_BEATS:
        raise ValueError("query stream ends inside a query")
    queries = []
    for start in range(0, len(beats), QUERY_BEATS):
        header = beats[start]
        elements = []
        for beat in beats[start + 1:start + QUERY_BEATS]:
            elements.extend(unpack_int8(beat, 16))
        lam = (header >> 32) & 0xFFFF
        if lam & 0x8000:
            lam -= 1 << 16
        queries.append(Query(
            head=(header >> 48) & 3,
            length=(header & 0xFFFF) + 1,
            qscale=(header >> 16) & 0xFFFF,
            lam=lam,
            elements=elements,
        ))
    return queries


# ============================================================================
# Tile transactions
# ============================================================================
@dataclass
class TileResult:
    beats: list
    passes: list
    ovf: int
    tile_sets_used: list
    incomplete: list


def run_tile(kv_beats, q_beats, gains=(GAIN_RESET,) * HEADS, eps=EPS_RESET):
    tile_sets = decode_tile_sets(kv_beats)
    queries = decode_queries(q_beats)

    beats = [[] for _ in range(HEADS)]
    passes = [[] for _ in range(HEADS)]
    used = [0] * HEADS
    incomplete = [[] for _ in range(HEADS)]
    ovf = 0

    for query in queries:
        head = query.head
        count = -(-query.length // TILE_TOKENS)
        if incomplete[head] or used[head] + count > len(tile_sets):
            incomplete[head].append(query)
            continue
        tiles = []
        for tile_set in tile_sets[used[head]:used[head] + count]:
            tiles.append(Tile(
                keys=tile_set.keys[head],
                values=tile_set.values[head],
                kscale=tile_set.kscales[head],
                vscale=tile_set.vscales[head],
            ))
        used[head] += count
        result = run_pass(query.elements, query.qscale, query.lam, query.length, tiles)
        if result.overflow:
            ovf |= 1 << head
        passes[head].append(result)
        beats[head].extend(result_beats(normalize_result(result.out, gains[head], eps)))

    return TileResult(beats, passes, ovf, used, incomplete)
