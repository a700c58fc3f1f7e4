"""Lanes, filter sum, dump and residual of ORXEQ, bit for bit."""

import numpy as np

from fixed import rhe_shift, sat, to_signed

SAMPLES = 1024
SEGMENT = 256
JOBS = 60
SEARCH_JOBS = 16
SYSTEM_FIRST = 16
RHS_FIRST = 52
IDLE_JOB = 63

# Operand source codes of a lane
WINDOW_CENTRE = 8
SOURCE_XD = 17
SOURCE_DERIV = 18
SOURCE_WEIGHTED = 19
SOURCE_TAP = 20

ACC_BITS = 40
PART_BITS = 36
ENTRY_BITS = 42
ENERGY_BITS = 48
SAMPLE_MAX = 32767


def phi_source(unknown):
    """Source code and conjugate flag of Phi_k."""
    if unknown < 6:
        return WINDOW_CENTRE + 1 - unknown % 3, unknown >= 3
    return (SOURCE_DERIV, False) if unknown == 6 else (SOURCE_WEIGHTED, False)


def system_index(job):
    """(i, k) of an A job, row by row over i <= k."""
    entry = job - SYSTEM_FIRST
    for row in range(8):
        width = 8 - row
        if entry < width:
            return row, row + entry
        entry -= width
    raise ValueError(job)


def job_operands(job):
    """(a source, a conj, b source, b conj) of a MAC job.

    The lane forms a * b with a = conj(p) and b = q, so a conjugated p cancels.
    """
    if job < SEARCH_JOBS:
        return SOURCE_XD, True, job, False
    if job < RHS_FIRST:
        row, column = system_index(job)
        a_source, a_conj = phi_source(row)
        b_source, b_conj = phi_source(column)
        return a_source, not a_conj, b_source, b_conj
    a_source, a_conj = phi_source(job - RHS_FIRST)
    return a_source, not a_conj, SOURCE_XD, False


def filter_tap(lane, phase, lanes):
    """Tap number of a lane in one phase of a filter sample, or None."""
    tap = phase * lanes + lane
    return tap if tap < 6 else None


def filter_operands(tap):
    """(b source, b conj) multiplied by tap number tap."""
    return WINDOW_CENTRE + 1 - tap % 3, tap >= 3


def source_values(ops, source):
    """Per-sample value of a source code, int64 (1024, 2)."""
    if source == SOURCE_XD:
        return np.asarray(ops["xd"], dtype=np.int64)
    if source == SOURCE_DERIV:
        return np.asarray(ops["deriv"], dtype=np.int64)
    if source == SOURCE_WEIGHTED:
        return np.asarray(ops["weighted"], dtype=np.int64)
    lag = source - WINDOW_CENTRE
    z = np.asarray(ops["z"], dtype=np.int64)
    shifted = np.zeros_like(z)
    if lag >= 0:
        shifted[:SAMPLES - lag] = z[lag:]
    else:
        shifted[-lag:] = z[:SAMPLES + lag]
    return shifted


def conjugate(values, conj):
    """Conjugate by negating the imaginary part, saturated as in the lane."""
    values = np.array(values, dtype=np.int64)
    if conj:
        values[..., 1] = np.minimum(-values[..., 1], SAMPLE_MAX)
    return values


def complex_product(a, b):
    """a * b per sample, full width."""
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def job_products(job, ops):
    """conj(p(n)) q(n) of a MAC job for every sample, LSB 2^-30."""
    a_source, a_conj, b_source, b_conj = job_operands(job)
    a = conjugate(source_values(ops, a_source), a_conj)
    b = conjugate(source_values(ops, b_source), b_conj)
    return complex_product(a, b)


def mac_job(job, ops, windowed=False):
    """The four 40-bit segment accumulators of a job, int64 (4, 2).

    With windowed set, a system job adds only the samples inside the valid window.
    """
    products = job_products(job, ops)
    if windowed and job >= SYSTEM_FIRST:
        products = products * ops["inside"][:, None]
    products = products.reshape(SAMPLES // SEGMENT, SEGMENT, 2)
    return to_signed(products.sum(axis=1), ACC_BITS)


def corr_word(acc_re, acc_im):
    """u_corr word of a search segment: {im32, re32}."""
    parts = [sat(rhe_shift(int(value), 8), -(1 << 31), (1 << 31) - 1) for value in (acc_re, acc_im)]
    return ((parts[1] & 0xFFFFFFFF) << 32) | (parts[0] & 0xFFFFFFFF)


def entry_sum(segments):
    """Four-segment sum of a system job at 42 bits, (re, im)."""
    total = np.asarray(segments, dtype=np.int64).sum(axis=0)
    return int(to_signed(int(total[0]), ENTRY_BITS)), int(to_signed(int(total[1]), ENTRY_BITS))


def lane_partials(ops, taps, lanes):
    """36-bit filter partial sums of every lane, int64 (lanes, 1024, 2)."""
    taps = np.asarray(taps, dtype=np.int64).reshape(6, 2)
    partials = np.zeros((lanes, SAMPLES, 2), dtype=np.int64)
    for lane in range(lanes):
        for phase in range(2):
            tap = filter_tap(lane, phase, lanes)
            if tap is None:
                continue
            b_source, b_conj = filter_operands(tap)
            b = conjugate(source_values(ops, b_source), b_conj)
            partials[lane] += complex_product(np.broadcast_to(taps[tap], b.shape), b)
    return to_signed(partials, PART_BITS)


def narrow_filter(total):
    """Sum of the partials (LSB 2^-29) to Q1.15."""
    return sat(rhe_shift(total, 14), -SAMPLE_MAX, SAMPLE_MAX)


def filter_pass(ops, taps, lanes=3):
    """Filter output y_f(n), Q1.15 int64 (1024, 2)."""
    return narrow_filter(lane_partials(ops, taps, lanes).sum(axis=0))


def residual_energy(xd, yf, inside=None):
    """Sum over the pass of |x_d(n) - y_f(n)|^2, LSB 2^-30, over the samples inside the window if given."""
    error = np.asarray(xd, dtype=np.int64) - np.asarray(yf, dtype=np.int64)
    if inside is not None:
        error = error * np.asarray(inside)[:, None]
    return int((error * error).sum()) & ((1 << ENERGY_BITS) - 1)
