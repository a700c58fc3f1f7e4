"""Front end of ORXEQ: Farrow delay, NCO derotation and index weighting, bit for bit as the RTL."""

import numpy as np

from fixed import rhe_shift, sat, to_signed
from quarter_wave_table import table

SAMPLES = 1024
PIVOT = 512
LIMIT = 32767

# mu * 4/3 is mu / 6 in units of 2^-19
MU_SIXTH = 87381
MU_SIXTH_SHIFT = 16

# multiply by 2^20 / 6 for the derivative
SIXTH = 174763
SIXTH_SHIFT = 20

# 257 entries at k 2 pi / 1024, and half a phase step for the rounding of theta
SINE = np.array(table(), dtype=np.int64)
QUARTER = len(SINE) - 1
PHASE_ROUND = 1 << 21


def split_tau(tau):
    """Signed 26-bit Q10.16 delay to (D, mu)."""
    tau = to_signed(int(tau), 26)
    return tau >> 16, tau & 0xFFFF


def farrow(nodes, mu):
    """Cubic Lagrange Farrow on nodes x(r-2), x(r-1), x(r), x(r+1) (last axis), fraction mu.

    Returns (x_d, d) at x(r - mu) in Q1.15, saturated.
    """
    before2, before1, centre, after1 = (nodes[..., k] for k in range(4))

    cubic = before2 - 3 * before1 + 3 * centre - after1
    square = 3 * (before1 - 2 * centre + after1)
    linear = -before2 + 6 * before1 - 3 * centre - 2 * after1

    inner = square + rhe_shift(mu * cubic, 16)
    slope_part = linear - rhe_shift(mu * square, 16)
    product = rhe_shift(mu * inner, 16)
    outer = linear + product
    slope = slope_part + 3 * product

    mu_sixth = rhe_shift(mu * MU_SIXTH, MU_SIXTH_SHIFT)
    aligned = sat(centre + rhe_shift(mu_sixth * outer, 19), -LIMIT, LIMIT)
    derivative = sat(rhe_shift(slope * SIXTH, SIXTH_SHIFT), -LIMIT, LIMIT)
    return aligned, derivative


def nco(freq, count=SAMPLES):
    """sin and cos of theta(n) = f (n - 512) mod 2^32, n = 0..count-1, Q1.15.

    The phase is rounded to the nearest of 1,024 steps, so every |f| below 2^12 rotates by exactly zero.
    """
    freq = int(freq) & 0xFFFFFFFF
    index = np.arange(count, dtype=np.int64)
    theta = ((index - PIVOT) * freq + PHASE_ROUND) & 0xFFFFFFFF
    quadrant = theta >> 30
    step = (theta >> 22) & 0xFF
    rising = SINE[step]
    falling = SINE[QUARTER - step]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    return sine, cosine


def derotate(obs, freq):
    """z(n) = y(n) exp(-j theta(n)), Q1.15, saturated."""
    sine, cosine = nco(freq, len(obs))
    real = obs[:, 0] * cosine + obs[:, 1] * sine
    imag = obs[:, 1] * cosine - obs[:, 0] * sine
    return np.stack([sat(rhe_shift(real, 15), -LIMIT, LIMIT), sat(rhe_shift(imag, 15), -LIMIT, LIMIT)], axis=-1)


def weight(z):
    """w(n) = (n - 512) / 1024 z(n)."""
    offset = (np.arange(len(z), dtype=np.int64) - PIVOT)[:, None]
    return sat(rhe_shift(offset * z, 10), -LIMIT, LIMIT)


def valid_window(delay):
    """First and last n whose Farrow nodes x(n-D-2)..x(n-D+1) and taps z(n+1)..z(n-1) lie inside both captures."""
    first = max(1, delay + 2)
    last = min(SAMPLES - 2, delay + SAMPLES - 2)
    return first, last


def frontend(ref, obs, tau, freq):
    """Front-end outputs for n = 0..1023 as int64 arrays of shape (1024, 2), [re, im]."""
    ref = np.asarray(ref, dtype=np.int64)
    obs = np.asarray(obs, dtype=np.int64)
    delay, mu = split_tau(tau)

    # nodes x(n-D-2) .. x(n-D+1), zero outside the capture
    padded = np.zeros((SAMPLES + 2048, 2), dtype=np.int64)
    padded[1024:1024 + SAMPLES] = ref
    start = 1024 - delay - 2
    rows = start + np.arange(SAMPLES)[:, None] + np.arange(4)[None, :]
    nodes = padded[rows]

    aligned = np.empty((SAMPLES, 2), dtype=np.int64)
    derivative = np.empty((SAMPLES, 2), dtype=np.int64)
    for part in range(2):
        aligned[:, part], derivative[:, part] = farrow(nodes[:, :, part], mu)

    z = derotate(obs, freq)
    first, last = valid_window(delay)
    index = np.arange(SAMPLES)
    return dict(xd=aligned, deriv=derivative, weighted=weight(z), z=z, inside=(index >= first) & (index <= last))


def window(z, index):
    """z(index-8) .. z(index+8), zero outside the capture, as 17 rows of [re, im]."""
    out = np.zeros((17, 2), dtype=np.int64)
    for offset in range(17):
        sample = index - 8 + offset
        if 0 <= sample < SAMPLES:
            out[offset] = z[sample]
    return out
