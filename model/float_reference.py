# ============================================================================
# float_reference.py : float64 differential attention with RMS norm
# ============================================================================
import numpy as np

HALF_DIM = 64


def map_output(scores, values):
    weights = np.exp2(scores - np.max(scores))
    return weights @ values / np.sum(weights)


def diff_attention(query, keys, values, qscale, kscales, vscales, lam):
    q = np.asarray(query, dtype=np.float64)
    k = np.asarray(keys, dtype=np.float64)
    scale = qscale * np.asarray(kscales, dtype=np.float64) * 2.0 ** -32
    scores1 = (k[:, :HALF_DIM] @ q[:HALF_DIM]) * scale
    scores2 = (k[:, HALF_DIM:] @ q[HALF_DIM:]) * scale
    v = np.asarray(values, dtype=np.float64) * (np.asarray(vscales, dtype=np.float64) * 2.0 ** -16)[:, None]
    return map_output(scores1, v) - lam * 2.0 ** -15 * map_output(scores2, v)


def rms_norm(out, gain, eps):
    rms = np.sqrt(np.mean(out ** 2) + eps * 2.0 ** -18)
    return out * gain * 2.0 ** -12 / rms


def pass_inputs(tiles, length):
    keys = np.concatenate([np.asarray(tile.keys) for tile in tiles])[:length]
    values = np.concatenate([np.asarray(tile.values) for tile in tiles])[:length]
    kscales = np.repeat([tile.kscale for tile in tiles], 32)[:length]
    vscales = np.repeat([tile.vscale for tile in tiles], 32)[:length]
    return keys, values, kscales, vscales


def reference_pass(query, qscale, lam, length, tiles, gain, eps):
    keys, values, kscales, vscales = pass_inputs(tiles, length)
    out = diff_attention(query, keys, values, qscale, kscales, vscales, lam)
    return out, rms_norm(out, gain, eps)


# ============================================================================
# Normalized BF16 elements
# ============================================================================
# An element may differ from the exact normalization by the factor's error,
# at most 2^-10 relative, and by two roundings to BF16 of at most 2^-8 each,
# the stored element's and the scaled one's
NORM_RELATIVE = (1 + 2.0 ** -8) ** 2 * (1 + 2.0 ** -10) - 1


def norm_excess(model, exact):
    # Worst element's error over its own bound, above 1 a miss
    model = np.asarray(model, dtype=np.float64)
    exact = np.asarray(exact, dtype=np.float64)
    error = np.abs(model - exact)
    bound = NORM_RELATIVE * np.abs(exact)
    ratio = np.where(bound > 0, error / np.where(bound > 0, bound, 1.0), np.where(error > 0, np.inf, 0.0))
    worst = int(np.argmax(ratio))
    return float(ratio[worst]), worst
