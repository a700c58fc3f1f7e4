#!/usr/bin/env python3
"""Writes the datapath unit vectors from model/datapath.py into the directory given."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import datapath  # noqa: E402
from fixed import pack, rhe_shift  # noqa: E402
from frontend import valid_window  # noqa: E402

try:
    from solver import system_word  # noqa: E402
except ImportError:
    system_word = None

LIMIT = datapath.SAMPLE_MAX
CASES = 3

# Integer delay of each case, which sets its valid window
DELAYS = (-200, 0, 400)


def local_system_word(re, im):
    """Float word of a 42-bit sum, written from the format definition alone."""
    shift = 0
    while True:
        parts = [rhe_shift(int(value), shift) for value in (re, im)]
        if all(-(1 << 23) <= part < (1 << 23) for part in parts):
            break
        shift += 1
    return (shift << 48) | ((parts[1] & 0xFFFFFF) << 24) | (parts[0] & 0xFFFFFF)


def random_ops(rng):
    return {key: rng.integers(-LIMIT, LIMIT + 1, size=(1024, 2)) for key in ("xd", "deriv", "weighted", "z")}


def full_scale_ops(rng):
    """Operands at +-32767, mostly equal so that the accumulators reach their largest sums."""
    ops = {}
    for key in ("xd", "deriv", "weighted", "z"):
        values = np.full((1024, 2), LIMIT, dtype=np.int64)
        flips = rng.random((1024, 2)) < 0.1
        values[flips] = -LIMIT
        ops[key] = values
    ops["z"][512:, 1] = -LIMIT
    return ops


def small_ops(rng):
    """Small and zero operands, so that system entries need little or no shift."""
    ops = {key: rng.integers(-300, 301, size=(1024, 2)) for key in ("xd", "deriv", "weighted", "z")}
    ops["deriv"][:] = 0
    ops["z"][:256] = 0
    return ops


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def main():
    lanes = int(sys.argv[1])
    out = sys.argv[2]
    os.makedirs(out, exist_ok=True)
    rng = np.random.default_rng(20261222 + lanes)

    cases = [
        (random_ops(rng), rng.integers(-32768, 32768, size=(6, 2))),
        (full_scale_ops(rng), np.array([[32767, 32767], [-32768, -32768], [32767, -32768], [-32768, 32767], [32767, 32767], [-32768, 32767]])),
        (small_ops(rng), rng.integers(-20000, 20001, size=(6, 2))),
    ]

    ops_words, inside_words, tap_words, seg_words, part_words, yf_words = [], [], [], [], [], []
    energy_words, corr_words, sys_words = [], [], []
    mismatches = 0
    for (ops, taps), delay in zip(cases, DELAYS):
        first, last = valid_window(delay)
        ops["inside"] = (np.arange(1024) >= first) & (np.arange(1024) <= last)
        for n in range(1024):
            for key in ("xd", "deriv", "weighted", "z"):
                ops_words.append(pack(ops[key][n]))
        inside_words.extend(int(flag) for flag in ops["inside"])
        tap_words.extend(pack(tap) for tap in taps)

        segments = [datapath.mac_job(job, ops, windowed=True) for job in range(datapath.JOBS)]
        for job in range(datapath.JOBS):
            for index in range(4):
                seg_words.extend(segments[job][index])
        for job in range(datapath.SEARCH_JOBS):
            corr_words.extend(datapath.corr_word(*segments[job][index]) for index in range(4))
        for job in range(datapath.SYSTEM_FIRST, datapath.JOBS):
            re, im = datapath.entry_sum(segments[job])
            word = local_system_word(re, im)
            if system_word is not None and system_word(re, im) != word:
                mismatches += 1
                word = system_word(re, im)
            sys_words.append(word)

        partials = datapath.lane_partials(ops, taps, lanes)
        part_words.extend(partials.reshape(-1))
        yf = datapath.narrow_filter(partials.sum(axis=0))
        yf_words.extend(pack(yf[n]) for n in range(1024))
        energy_words.append(datapath.residual_energy(ops["xd"], yf, ops["inside"]))

    write_hex(os.path.join(out, "ops.hex"), ops_words, 8)
    write_hex(os.path.join(out, "inside.hex"), inside_words, 1)
    write_hex(os.path.join(out, "taps.hex"), tap_words, 8)
    write_hex(os.path.join(out, "seg.hex"), seg_words, 10)
    write_hex(os.path.join(out, "part.hex"), part_words, 9)
    write_hex(os.path.join(out, "yf.hex"), yf_words, 8)
    write_hex(os.path.join(out, "energy.hex"), energy_words, 12)
    write_hex(os.path.join(out, "corr.hex"), corr_words, 16)
    write_hex(os.path.join(out, "sys.hex"), sys_words, 16)
    source = "model/solver.py" if system_word is not None else "the local copy"
    print(f"vectors for {lanes} lanes in {out}; system words from {source}, {mismatches} differ from the local copy")


if __name__ == "__main__":
    main()
