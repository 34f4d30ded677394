# ============================================================================
# test_model.py : reference model against float and hand values
# ============================================================================
import os
import random
import struct
from fractions import Fraction

import numpy as np
import pytest

import dat_model as dm
import float_reference as fr
import gen_cases

# Tolerances against the float64 reference. Before normalization an element
# may differ by 2% of the float result's RMS, which covers the truncated
# weights of tokens far below the maximum. After normalization it may differ
# by 3% of the gain, which adds two BF16 roundings.
OUT_TOLERANCE = 0.02
NORM_TOLERANCE = 0.03

Y_BOUND = (65 * 128) << 17


# ============================================================================
# Helpers
# ============================================================================
def clip8(value):
    return max(-128, min(127, int(round(value))))


def random_tiles(rng, count, qscale, sigma=30.0, spread=2.0):
    tiles = []
    for _ in range(count):
        keys = [[clip8(rng.gauss(0, sigma)) for _ in range(128)] for _ in range(32)]
        values = [[rng.randint(-128, 127) for _ in range(128)] for _ in range(32)]
        kscale = int(spread / (8 * sigma * sigma) * 2.0 ** 32 / qscale * rng.uniform(0.7, 1.4))
        tiles.append(dm.Tile(keys, values, max(1, min(0xFFFF, kscale)), rng.randint(0x0800, 0xFFFF)))
    return tiles


def errors(result, query, qscale, lam, length, tiles, gain, eps):
    out_float, norm_float = fr.reference_pass(query, qscale, lam, length, tiles, gain, eps)
    out_model = np.array(result.out) / 2.0 ** 17
    norm_model = np.array([dm.bf16_to_float(bits) for bits in dm.normalize_result(result.out, gain, eps)])
    rms = np.sqrt(np.mean(out_float ** 2))
    out_error = np.max(np.abs(out_model - out_float)) / rms
    norm_error = np.max(np.abs(norm_model - norm_float)) / (gain * 2.0 ** -12)
    return out_error, norm_error


def flat_tiles(count, value, vscale):
    key = [((i * 37) % 61) - 30 for i in range(128)]
    row = [value] * 128
    return [dm.Tile([list(key) for _ in range(32)], [list(row) for _ in range(32)], 0x0400, vscale)
            for _ in range(count)]


def jump_tiles(rng, jump1, jump2):
    # sc = 2^15 makes s = dot * 256, so a dot step of 512 is one log2 unit.
    query = [clip8(rng.gauss(0, 12)) for _ in range(128)]
    base = [clip8(rng.gauss(0, 12)) for _ in range(128)]
    jump = list(base)
    for offset, step in ((0, jump1), (64, jump2)):
        query[offset] = 64
        query[offset + 1] = 1
        base[offset] = 0
        base[offset + 1] = 0
        jump[offset] = step // 64
        jump[offset + 1] = step % 64
    tiles = []
    for index in range(4):
        keys = []
        for token in range(32):
            slot = 32 * index + token
            if slot < 64:
                keys.append(list(base))
            elif slot == 64:
                keys.append(list(jump))
            else:
                keys.append([clip8(rng.gauss(0, 12)) for _ in range(128)])
        values = [[rng.randint(-128, 127) for _ in range(128)] for _ in range(32)]
        tiles.append(dm.Tile(keys, values, 0x0800, 0x6000))
    return query, 0x1000, tiles


def bf16_of_float(value):
    # Round a float64 to BF16 by bit manipulation, flushing results below
    # the normal range to a signed zero and above it to infinity.
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    sign = bits >> 63
    if value == 0:
        return 0
    bits += (1 << 44) - 1 + ((bits >> 45) & 1)
    exponent = ((bits >> 52) & 0x7FF) - 1023 + 127
    if exponent >= 255:
        return (sign << 15) | 0x7F80
    if exponent <= 0:
        return sign << 15
    return (sign << 15) | (exponent << 7) | ((bits >> 45) & 0x7F)


# ============================================================================
# Exponent
# ============================================================================
def test_exp2n_against_power_of_two():
    x = np.arange(1 << 17)
    mantissa = np.array([dm.exp2n_mantissa(int(value)) for value in x])
    exact = 65536.0 * np.exp2(-x / 2.0 ** 17)
    relative = np.abs(mantissa - exact) / exact
    print(f"exp2n mantissa: max relative error {relative.max() * 100:.5f}%")
    assert relative.max() < 1.0e-4

    assert dm.exp2n(0) == 32768
    assert dm.exp2n(1 << 17) == 16384
    assert dm.exp2n(6 << 17) == 512
    assert dm.exp2n(15 << 17) == 1
    assert dm.exp2n(16 << 17) == 0

    sweep = [dm.exp2n(value) for value in range(0, 17 << 17, 977)]
    assert all(later <= earlier for earlier, later in zip(sweep, sweep[1:]))


# ============================================================================
# Score
# ============================================================================
def test_score_against_float():
    rng = random.Random(11)
    for _ in range(2000):
        dot = rng.randint(-(1 << 19), 1 << 19)
        qscale = rng.randint(1, 0x1000)
        kscale = rng.randint(1, 0x1000)
        exact = dot * qscale * kscale * 2.0 ** -32
        model = dm.score(dot, qscale, kscale)
        if exact >= 256:
            assert model == (1 << 25) - 1
        elif exact < -256:
            assert model == -(1 << 25)
        else:
            assert abs(model * 2.0 ** -17 - exact) <= abs(dot) * 2.0 ** -24 + 2.0 ** -17

    assert dm.score(1 << 20, 0xFFFF, 0xFFFF) == (1 << 25) - 1
    assert dm.score(-(1 << 20), 0xFFFF, 0xFFFF) == -(1 << 25)


# ============================================================================
# Whole passes against the float reference
# ============================================================================
@pytest.mark.parametrize("seed", range(8))
def test_random_pass_against_float(seed):
    rng = random.Random(100 + seed)
    length = rng.choice([1, 7, 32, 33, 100, 257])
    qscale = rng.randint(0x0800, 0x4000)
    query = [clip8(rng.gauss(0, 30)) for _ in range(128)]
    tiles = random_tiles(rng, -(-length // 32), qscale, spread=rng.uniform(1.0, 4.0))
    lam = rng.randint(-32768, 32767)
    gain = rng.randint(0x0400, 0x4000)
    eps = rng.randint(0, 16)

    result = dm.run_pass(query, qscale, lam, length, tiles)
    out_error, norm_error = errors(result, query, qscale, lam, length, tiles, gain, eps)
    assert not result.overflow
    assert out_error < OUT_TOLERANCE
    assert norm_error < NORM_TOLERANCE


@pytest.mark.parametrize("value", [127, -128])
def test_flat_pass_bound(value):
    tiles = flat_tiles(128, value, 0xFFFF)
    query = [((i * 13) % 41) - 20 for i in range(128)]
    result = dm.run_pass(query, 0x0400, 0x2000, 4096, tiles)

    paths = [step.path for step in result.steps1 + result.steps2]
    assert paths.count("renormalize") >= 2
    assert result.y_peak < Y_BOUND
    assert max(step.z for step in result.steps1 + result.steps2) < 65 << 15
    assert not result.overflow

    out_error, norm_error = errors(result, query, 0x0400, 0x2000, 4096, tiles, 0x1000, 1)
    assert out_error < OUT_TOLERANCE
    assert norm_error < NORM_TOLERANCE


def test_pass_of_1000_tokens():
    rng = random.Random(21)
    qscale = 0x2000
    query = [clip8(rng.gauss(0, 30)) for _ in range(128)]
    tiles = random_tiles(rng, 32, qscale)
    aligned = [127 if element >= 0 else -128 for element in query]
    for token in range(8, 32):
        tiles[31].keys[token] = list(aligned)
        tiles[31].values[token] = [127] * 128

    result = dm.run_pass(query, qscale, 0x3000, 1000, tiles)
    assert len(result.steps1) == 1000
    out_error, norm_error = errors(result, query, qscale, 0x3000, 1000, tiles, 0x1000, 1)
    assert out_error < OUT_TOLERANCE
    assert norm_error < NORM_TOLERANCE

    whole = dm.run_pass(query, qscale, 0x3000, 1024, tiles)
    out_whole = np.array(whole.out) / 2.0 ** 17
    assert np.max(np.abs(out_whole - np.array(result.out) / 2.0 ** 17)) > 1.0


def test_pass_of_one_token():
    rng = random.Random(22)
    query = [rng.randint(-128, 127) for _ in range(128)]
    tiles = random_tiles(rng, 1, 0x1000)
    lam = -0x5000
    result = dm.run_pass(query, 0x1000, lam, 1, tiles)

    assert len(result.steps1) == 1
    assert result.z1 == result.z2 == 32768
    vscale = tiles[0].vscale
    for e, v in enumerate(tiles[0].values[0]):
        y = v * vscale * 2
        assert result.out[e] == (y * 32768 - y * lam) >> 15


# ============================================================================
# Softmax paths
# ============================================================================
def test_first_token_discards_accumulator():
    y, clamped = dm.pv_update([123456, -98765] * 64, 0, 1 << 23, [5, -7] * 64)
    assert list(y) == [5 << 17, -7 << 17] * 64
    assert not clamped

    state = dm.MapState(mu=1 << 20, z=50 << 15, first=True)
    step = dm.softmax_step(state, -12345)
    assert (step.path, step.a, step.beta, state.mu, state.z) == ("first", 0, 32768, -12345, 32768)


def test_renormalize_above_mu_plus_6():
    rng = random.Random(31)
    query, qscale, tiles = jump_tiles(rng, 8 * 512, 6 * 512 + 1)
    result = dm.run_pass(query, qscale, 0x4000, 128, tiles)

    assert [step.path for step in result.steps1[1:64]] == ["accumulate"] * 63
    step = result.steps1[64]
    assert step.path == "renormalize"
    assert step.z_before == 64 << 15
    assert step.mu == step.s == step.mu_before + (8 << 17)
    assert (step.a, step.beta, step.z) == (128, 32768, 64 * 128 + 32768)

    step = result.steps2[64]
    assert step.path == "renormalize"
    assert step.mu == step.s == step.mu_before + (6 << 17) + 256
    assert step.beta == 32768

    out_error, norm_error = errors(result, query, qscale, 0x4000, 128, tiles, 0x1000, 1)
    assert out_error < OUT_TOLERANCE
    assert norm_error < NORM_TOLERANCE


def test_renormalize_within_mu_plus_6():
    rng = random.Random(32)
    query, qscale, tiles = jump_tiles(rng, 3 * 512, 6 * 512)
    result = dm.run_pass(query, qscale, 0x4000, 128, tiles)

    step = result.steps1[64]
    assert step.path == "renormalize"
    assert step.mu_before < step.s <= step.mu_before + (6 << 17)
    assert step.mu == step.mu_before + (6 << 17)
    assert (step.a, step.beta, step.z) == (512, 4096, 32768 + 4096)

    step = result.steps2[64]
    assert step.path == "renormalize"
    assert step.s == step.mu == step.mu_before + (6 << 17)
    assert (step.a, step.beta, step.z) == (512, 32768, 65536)

    out_error, norm_error = errors(result, query, qscale, 0x4000, 128, tiles, 0x1000, 1)
    assert out_error < OUT_TOLERANCE
    assert norm_error < NORM_TOLERANCE


# ============================================================================
# Tile transactions
# ============================================================================
def tile_stream(rng, lengths, lambdas, count):
    tile_sets = []
    for _ in range(count):
        keys = [[[clip8(rng.gauss(0, 30)) for _ in range(128)] for _ in range(32)] for _ in range(4)]
        values = [[[rng.randint(-128, 127) for _ in range(128)] for _ in range(32)] for _ in range(4)]
        tile_sets.append(dm.TileSet(keys, values, [rng.randint(0x80, 0x200) for _ in range(4)],
                                    [rng.randint(0x1000, 0xFFFF) for _ in range(4)]))
    queries = []
    for head in range(4):
        for length, lam in zip(lengths[head], lambdas[head]):
            elements = [clip8(rng.gauss(0, 30)) for _ in range(128)]
            queries.append(dm.Query(head, length, rng.randint(0x1000, 0x3000), lam, elements))
    kv_beats = [beat for tile_set in tile_sets for beat in dm.encode_tile_set(tile_set)]
    q_beats = [beat for query in queries for beat in dm.encode_query(query)]
    return tile_sets, queries, kv_beats, q_beats


def test_lambda_from_own_query():
    rng = random.Random(41)
    lambdas = [[0x7FFF, -0x8000, 0x4000], [-0x7FFF, 0x7FFE, -0x4000], [0, 0x7F00, -0x7F00], [-0x2000, 0x7FFF, -0x8000]]
    lengths = [[32, 32, 32]] * 4
    tile_sets, queries, kv_beats, q_beats = tile_stream(rng, lengths, lambdas, 3)
    gains = [0x1000, 0x2000, 0x0800, 0x1800]
    result = dm.run_tile(kv_beats, q_beats, gains, 1)

    for head in range(4):
        head_queries = [query for query in queries if query.head == head]
        for number, query in enumerate(head_queries):
            tiles = [dm.Tile(tile_sets[number].keys[head], tile_sets[number].values[head],
                             tile_sets[number].kscales[head], tile_sets[number].vscales[head])]
            beats = result.beats[head][8 * number:8 * number + 8]
            elements = [(beat >> (16 * j)) & 0xFFFF for beat in beats for j in range(16)]
            model = np.array([dm.bf16_to_float(bits) for bits in elements])
            gain = gains[head] * 2.0 ** -12
            own = fr.reference_pass(query.elements, query.qscale, query.lam, 32, tiles, gains[head], 1)[1]
            assert np.max(np.abs(model - own)) / gain < NORM_TOLERANCE
            other = head_queries[(number + 1) % 3].lam
            wrong = fr.reference_pass(query.elements, query.qscale, other, 32, tiles, gains[head], 1)[1]
            assert np.max(np.abs(model - wrong)) / gain > NORM_TOLERANCE


def test_tile_sets_follow_pass_lengths():
    rng = random.Random(42)
    lengths = [[32, 64], [96], [1, 1, 1], [40, 20]]
    lambdas = [[0x2000, -0x1000], [0x6000], [0x1000, 0x2000, 0x3000], [0x4000, 0x5000]]
    tile_sets, queries, kv_beats, q_beats = tile_stream(rng, lengths, lambdas, 3)

    assert dm.decode_tile_sets(kv_beats) == tile_sets
    assert dm.decode_queries(q_beats) == queries

    result = dm.run_tile(kv_beats, q_beats)
    assert result.tile_sets_used == [3, 3, 3, 3]
    assert [len(beats) for beats in result.beats] == [16, 8, 24, 16]
    assert result.ovf == 0

    for head in range(4):
        first = 0
        head_queries = [query for query in queries if query.head == head]
        for number, query in enumerate(head_queries):
            count = -(-query.length // 32)
            tiles = [dm.Tile(tile_set.keys[head], tile_set.values[head], tile_set.kscales[head],
                             tile_set.vscales[head]) for tile_set in tile_sets[first:first + count]]
            first += count
            single = dm.run_pass(query.elements, query.qscale, query.lam, query.length, tiles)
            expected = dm.result_beats(dm.normalize_result(single.out, dm.GAIN_RESET, dm.EPS_RESET))
            assert result.beats[head][8 * number:8 * number + 8] == expected


def test_port_framing_bits():
    tile_set = gen_cases.empty_tile_set()
    tile_set.keys[2][3][16 * 5 + 4] = -1
    tile_set.values[1][31][127] = -128
    tile_set.kscales = [0x1111, 0x2222, 0x3333, 0x4444]
    tile_set.vscales = [0xAAAA, 0xBBBB, 0xCCCC, 0xDDDD]
    beats = dm.encode_tile_set(tile_set)

    assert len(beats) == 512
    assert beats[0][0] == 0x4444333322221111
    assert beats[256][0] == 0xDDDDCCCCBBBBAAAA
    assert beats[8 * 3 + 5] == (0, 0xFF << (128 * 2 + 8 * 4))
    assert beats[256 + 8 * 31 + 7] == (0, 0x80 << (128 * 1 + 8 * 15))
    assert sum(1 for scale, data in beats if data) == 2

    query = dm.Query(3, 1000, 0x1234, -2, [0] * 127 + [-1])
    header, *data = dm.encode_query(query)
    assert header == (3 << 48) | (0xFFFE << 32) | (0x1234 << 16) | 999
    assert data[7] == 0xFF << 120
    assert dm.decode_queries(dm.encode_query(query)) == [query]


# ============================================================================
# Output path
# ============================================================================
def test_all_zero_v_gives_zero():
    rng = random.Random(51)
    query = [clip8(rng.gauss(0, 30)) for _ in range(128)]
    tiles = random_tiles(rng, 8, 0x2000)
    for tile in tiles:
        tile.values = [[0] * 128 for _ in range(32)]
    result = dm.run_pass(query, 0x2000, 0x5000, 256, tiles)
    assert result.out == [0] * 128
    for eps in (1, 0):
        assert dm.normalize_result(result.out, 0x1000, eps) == [0] * 128


def test_bf16_conversion():
    assert dm.bf16_from_q17(1 << 17) == 0x3F80
    assert dm.bf16_from_q17(-(1 << 17)) == 0xBF80
    assert dm.bf16_from_q17((1 << 17) + (1 << 9)) == 0x3F80
    assert dm.bf16_from_q17((1 << 17) + 3 * (1 << 9)) == 0x3F82
    assert dm.bf16_from_q17(1) == 0x3700
    assert dm.bf16_from_q17(-(1 << 31)) == 0xC680
    assert dm.bf16_from_q17((1 << 31) - 1) == 0x4680

    rng = random.Random(61)
    for _ in range(5000):
        x = rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randint(0, 30)
        assert dm.bf16_from_q17(x) == bf16_of_float(x * 2.0 ** -17)


def test_output_scaling_against_exact():
    rng = random.Random(62)
    saturated = set()
    for _ in range(20000):
        xb = (rng.randint(0, 1) << 15) | (rng.randint(1, 254) << 7) | rng.randint(0, 127)
        fm = rng.randint(1 << 15, (1 << 16) - 1)
        fe = rng.randint(-200, 200)
        expected = bf16_of_float(dm.bf16_to_float(xb) * fm * 2.0 ** (fe - 15))
        got = dm.scale_bf16(xb, fm, fe)
        assert got == expected
        saturated.add(got & 0x7FFF)
    assert 0x7F80 in saturated and 0 in saturated

    assert dm.scale_bf16(0, 0x8000, 0) == 0
    assert dm.scale_bf16(0xBF80, 0, 0) == 0


def test_norm_factor():
    rng = random.Random(63)
    for _ in range(2000):
        sum_squares = rng.randint(0, 1 << 69) >> rng.randint(0, 69)
        gain = rng.randint(1, 0xFFFF)
        eps = rng.choice((0, 1, rng.randint(1, 0xFFFF)))
        if sum_squares == 0 and eps == 0:
            continue
        fm, fe = dm.norm_factor(sum_squares, gain, eps)
        exact_squared = Fraction(gain, 1 << 12) ** 2 / (Fraction(sum_squares, 1 << 41) + Fraction(eps, 1 << 18))
        ratio_squared = (Fraction(fm) * Fraction(2) ** (fe - 15)) ** 2 / exact_squared
        assert 1 << 15 <= fm < 1 << 16
        assert (1 - Fraction(1, 1 << 15)) ** 2 < ratio_squared < (1 + Fraction(1, 1 << 24)) ** 2


# ============================================================================
# RMS normalization against the real-valued formula
# ============================================================================
NORM_GAINS = [0x1000, 0x0001, 0x0C00, 0x2C00, 0xFFFF]


def norm_rows(rng, level):
    # A Gaussian row, an alternating row and a row of mixed sizes, each with
    # its V scale for an RMS near 2^level
    rows = [gen_cases.rms_row(rng, level)]
    target = 2.0 ** (16 + level)
    for pattern in ([9, -9], [127, -1, -64, 3, 1, -127, 40, -2]):
        row = [pattern[e % len(pattern)] for e in range(128)]
        rms = np.sqrt(np.mean(np.square(row)))
        rows.append((row, max(1, int(round(target / rms)))))
    return rows


def one_token_pass(row, vscale):
    keys = [[0] * 128 for _ in range(32)]
    values = [list(row)] + [[0] * 128 for _ in range(31)]
    tiles = [dm.Tile(keys, values, 0x0100, vscale)]
    query = [0] * 128
    result = dm.run_pass(query, 0x0100, 0, 1, tiles)
    return result, query, tiles


def implied_factor(stored, normalized):
    # Range of factors f for which every element rounds to the model's
    # output, RNE(stored * f) = normalized, from the BF16 rounding intervals
    low, high = 0.0, np.inf
    for xb, yb in zip(stored, normalized):
        x = abs(dm.bf16_to_float(xb))
        y = abs(dm.bf16_to_float(yb))
        if x == 0 or y == 0 or (yb & 0x7F80) == 0x7F80:
            continue
        exponent = ((yb >> 7) & 0xFF) - 134
        below = 2.0 ** (exponent - 2) if yb & 0x7F == 0 else 2.0 ** (exponent - 1)
        low = max(low, (y - below) / x)
        high = min(high, (y + 2.0 ** (exponent - 1)) / x)
    return low, high


def norm_passes(eps, level):
    # Passes at the RMS 2^level and a quarter step below, with every gain
    rng = random.Random(700 + 37 * eps - 4 * level)
    for offset in (0.0, -0.25):
        for row, vscale in norm_rows(rng, level + offset):
            result, query, tiles = one_token_pass(row, vscale)
            for gain in NORM_GAINS:
                yield result, query, tiles, gain


@pytest.mark.parametrize("eps", [0, 1])
@pytest.mark.parametrize("level", [-3, -4, -5, -6, -7, -8, -9, -10])
def test_one_token_norm_against_formula(eps, level):
    misses = []
    for result, query, tiles, gain in norm_passes(eps, level):
        step = result.steps1[0]
        assert (step.path, step.a, step.beta, result.z1, result.z2) == ("first", 0, 32768, 32768, 32768)
        out, exact = fr.reference_pass(query, 0x0100, 0, 1, tiles, gain, eps)
        assert result.out == [2 * tiles[0].vscale * v for v in tiles[0].values[0]]
        assert np.array_equal(np.array(result.out) * 2.0 ** -17, out)

        model = [dm.bf16_to_float(bits) for bits in dm.normalize_result(result.out, gain, eps)]
        excess, worst = fr.norm_excess(model, exact)
        if excess > 1:
            rms = np.sqrt(np.mean(out ** 2))
            misses.append(f"RMS 2^{np.log2(rms):.2f} gain 0x{gain:04X}: element {worst} {model[worst]:.6g} "
                          f"against {exact[worst]:.6g}, {abs(model[worst] / exact[worst] - 1) * 100:.2f}% off")
    assert not misses, (f"{len(misses)} passes off by more than {fr.NORM_RELATIVE * 100:.3f}% of an element\n"
                        + "\n".join(misses))


@pytest.mark.parametrize("eps", [0, 1])
@pytest.mark.parametrize("level", [-3, -4, -5, -6, -7, -8, -9, -10])
def test_one_token_norm_factor(eps, level):
    # The factor that every element's rounding allows must reach within
    # 2^-10 of gain / sqrt(mean(x^2) + eps)
    misses = []
    for result, query, tiles, gain in norm_passes(eps, level):
        out, _ = fr.reference_pass(query, 0x0100, 0, 1, tiles, gain, eps)
        factor = gain * 2.0 ** -12 / np.sqrt(np.mean(out ** 2) + eps * 2.0 ** -18)
        stored = [bf16_of_float(x) for x in out]
        low, high = implied_factor(stored, dm.normalize_result(result.out, gain, eps))
        if low > high:
            misses.append(f"gain 0x{gain:04X}: no single factor gives every element")
        elif low > factor * (1 + 2.0 ** -10) or high < factor * (1 - 2.0 ** -10):
            nearest = low if low > factor else high
            misses.append(f"RMS 2^{np.log2(np.sqrt(np.mean(out ** 2))):.2f} gain 0x{gain:04X}: factor "
                          f"{low:.6g} to {high:.6g} against {factor:.6g}, {abs(nearest / factor - 1) * 100:.3f}% off")
    assert not misses, f"{len(misses)} factors off by more than 2^-10\n" + "\n".join(misses)


def test_exact_norm_case():
    # Results of +/-1920 at the reset values give +/-0.99123 in every element
    x = 1920 * 2.0 ** -17
    y = x / np.sqrt(x * x + 2.0 ** -18)
    assert (bf16_of_float(y), bf16_of_float(-y)) == (0x3F7E, 0xBF7E)

    case = gen_cases.case_norm()
    kv_beats = [beat for tile_set in case.tile_sets[:1] for beat in dm.encode_tile_set(tile_set)]
    q_beats = [beat for query in case.queries[:4] for beat in dm.encode_query(query)]
    assert kv_beats[0][0] == 0x0100010001000100
    assert kv_beats[256][0] == 0x0078007800780078
    assert all(data == int("f808" * 32, 16) for _, data in kv_beats[256:264])
    assert q_beats[::9] == [(head << 48) | (0x0100 << 16) for head in range(4)]
    assert not any(q_beats[k] for k in range(36) if k % 9)

    result = dm.run_tile(kv_beats, q_beats)
    for head in range(4):
        assert [list(run.out) for run in result.passes[head]] == [[1920, -1920] * 64]
        elements = gen_cases.result_elements(result.beats[head])
        assert elements == [0x3F7E, 0xBF7E] * 64, \
            f"head {head}: 0x{elements[0]:04X} and 0x{elements[1]:04X} where 0x3F7E and 0xBF7E are exact"


def test_overflow_flag():
    y, clamped = dm.pv_update([(1 << 31) - 100] * 128, 32768, 1 << 23, [127] * 128)
    assert clamped and int(y[0]) == (1 << 31) - 1
    y, clamped = dm.pv_update([-(1 << 31) + 100] * 128, 32768, 1 << 23, [-128] * 128)
    assert clamped and int(y[0]) == -(1 << 31)
    y, clamped = dm.pv_update([1000] * 128, 32768, 1 << 23, [127] * 128)
    assert not clamped

    out, clamped = dm.finalize([(1 << 31) - 1] * 128, [-(1 << 31)] * 128, 32768, 32768, 0x7FFF)
    assert clamped and out[0] == (1 << 31) - 1
    out, clamped = dm.finalize([1 << 20] * 128, [1 << 20] * 128, 32768, 32768, 0x7FFF)
    assert not clamped


# ============================================================================
# Committed vectors
# ============================================================================
def test_cases_match_model():
    folder = os.path.join(gen_cases.REPO, "tests", "cases")
    for build in gen_cases.CASES.values():
        case = build()
        for name, text in gen_cases.case_files(case).items():
            with open(os.path.join(folder, case.name, name)) as handle:
                assert handle.read() == text, f"{case.name}/{name} is stale"
