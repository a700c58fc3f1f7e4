#!/usr/bin/env python3
"""Writes the solver unit vectors from model/solver.py, with each solve's cycle count from model/solver_schedule.py."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import orxeq  # noqa: E402
import solver  # noqa: E402
import solver_schedule  # noqa: E402
from alignment_cases import CASES, WORKLOAD  # noqa: E402

SAMPLES = 1024
BUDGET = {False: 400, True: 800}
SOLVE_WORDS = 182


def fill_word(address):
    """What the bench leaves at an address that the solver does not write."""
    return (0xA5A5 << 48) | address


# Unit systems of the previous bench, drawn in the same order so that they stay the same

def quantize(values, limit=32767):
    re = np.clip(np.round(values.real * 32768), -limit, limit).astype(np.int64)
    im = np.clip(np.round(values.imag * 32768), -limit, limit).astype(np.int64)
    return re, im


def shaped_symbols(rng, count, real_only=False):
    symbols = rng.choice([-1.0, 1.0], count) + (0 if real_only else 1j * rng.choice([-1.0, 1.0], count))
    up = np.zeros(count * 4, dtype=complex)
    up[::4] = symbols
    taps = np.sinc(np.arange(-32, 33) / 4.0)
    return np.convolve(up, taps * np.hanning(taps.size), mode="same")


def system_from_columns(columns, target):
    """Exact 42-bit sums of conj(p) q over the samples, as u_system words."""
    re = [col[0] for col in columns]
    im = [col[1] for col in columns]
    words = []
    pairs = [(i, k) for i in range(8) for k in range(i, 8)]
    for i, k in pairs:
        sum_re = int(np.sum(re[i] * re[k] + im[i] * im[k]))
        sum_im = int(np.sum(re[i] * im[k] - im[i] * re[k]))
        words.append(solver.system_word(sum_re, sum_im))
    for i in range(8):
        sum_re = int(np.sum(re[i] * target[0] + im[i] * target[1]))
        sum_im = int(np.sum(re[i] * target[1] - im[i] * target[0]))
        words.append(solver.system_word(sum_re, sum_im))
    return words


def make_case(rng, kind):
    n = np.arange(SAMPLES)
    signal = shaped_symbols(rng, SAMPLES // 4 + 8, real_only=(kind == "bpsk"))[16:16 + SAMPLES + 2]
    scale = rng.uniform(0.2, 0.6)
    phase = np.exp(1j * rng.uniform(0, 2 * np.pi))
    if kind == "ill":
        signal = signal + 0.002 * (rng.standard_normal(signal.size) + 1j * rng.standard_normal(signal.size))
        signal = np.convolve(signal, [0.5, 1.0, 0.5], mode="same")
    z = signal / np.max(np.abs(signal)) * scale * phase
    if kind == "zero":
        z = z * 0
    z_next, z_now, z_prev = z[2:], z[1:-1], z[:-2]
    reference = z_now * (0.9 + 0.2j) + 0.05 * z_prev + 0.03 * np.conj(z_now)
    reference = reference / max(1.0, np.max(np.abs(reference)) / 0.7)
    deriv = (np.roll(reference, -1) - np.roll(reference, 1)) / 2
    weighted = (n - 512) / 1024 * z_now
    operands = [z_next, z_now, z_prev, np.conj(z_next), np.conj(z_now), np.conj(z_prev), deriv, weighted]
    columns = [quantize(op) for op in operands]
    if kind == "zero":
        columns = [(np.zeros(SAMPLES, np.int64), np.zeros(SAMPLES, np.int64))] * 6 + columns[6:7] + \
                  [(np.zeros(SAMPLES, np.int64), np.zeros(SAMPLES, np.int64))]
    target = quantize(reference + 0.001 * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES)))
    words = system_from_columns(columns, target)
    # The previous bench drew current taps here, and the draws stay to keep the systems after them
    if rng.random() < 0.5:
        rng.integers(-600, 600, size=(6, 2))
    return words


def random_words(rng):
    """A random Hermitian positive definite system with random shifts, to exercise the alignment."""
    base = rng.standard_normal((12, 8)) + 1j * rng.standard_normal((12, 8))
    base = base * np.exp(rng.uniform(-3, 3, 8))
    matrix = base.conj().T @ base
    vector = base.conj().T @ (base @ (rng.standard_normal(8) + 1j * rng.standard_normal(8)))
    level = 2.0 ** rng.uniform(10, 40) / np.max(np.abs(np.diag(matrix)))
    spread = 2.0 ** rng.uniform(-12, 6)
    if np.max(np.abs(vector)) * level * spread >= 2.0 ** 40:
        spread = 2.0 ** 39 / (np.max(np.abs(vector)) * level)
    words = []
    for i in range(8):
        for k in range(i, 8):
            value = matrix[i, k] * level
            if i == k:
                value = abs(value.real)
            words.append(solver.system_word(int(round(value.real)), int(round(value.imag))))
    for i in range(8):
        value = vector[i] * level * spread
        words.append(solver.system_word(int(round(value.real)), int(round(value.imag))))
    rng.integers(-20000, 20000, size=(6, 2))
    return words


def unit_systems():
    rng = np.random.default_rng(20261222)
    systems = []
    for kind in ["well"] * 6 + ["ill"] * 3 + ["bpsk"] * 3 + ["zero"]:
        systems.append(("unit " + kind, make_case(rng, kind)))
    for _ in range(20):
        systems.append(("unit random", random_words(rng)))
    return systems


# Systems of the model's alignment cases: every sweep of every job

def case_systems():
    systems = []
    original = orxeq.sweep

    def recording(*args, **kwargs):
        result = original(*args, **kwargs)
        systems.append((name, [int(word) for word in result[2]]))
        return result

    orxeq.sweep = recording
    try:
        for case in CASES + WORKLOAD:
            name = "case " + case.name
            ref, obs, delay_init, freq_init = case.capture()
            orxeq.run_job(ref, obs, delay_init, freq_init)
    finally:
        orxeq.sweep = original
    return systems


# Systems whose pivot sits next to a threshold

def entry_values(words):
    """Exact A(i, k), i <= k, and b as Python complex integers."""
    values = {}
    for i in range(8):
        for k in range(i, 8):
            re, im, shift = solver.unpack_entry(words[solver.upper_index(i, k)])
            values[(i, k)] = (re << shift, im << shift)
    for i in range(8):
        re, im, shift = solver.unpack_entry(words[solver.B_BASE + i])
        values[("b", i)] = (re << shift, im << shift)
    return values


def encode(values):
    words = [0] * 44
    for (i, k), value in values.items():
        if i == "b":
            words[solver.B_BASE + k] = solver.system_word(*value)
        else:
            words[solver.upper_index(i, k)] = solver.system_word(*value)
    return words


def scale_column(words, column, gain):
    """The system with stored column `column` scaled by gain: A(m, column) by gain, A(column, column) by gain^2."""
    values = entry_values(words)
    scaled = {}
    for key, (re, im) in values.items():
        factor = 1.0
        if key[0] == "b":
            factor = gain if key[1] == column else 1.0
        else:
            factor = (gain if key[0] == column else 1.0) * (gain if key[1] == column else 1.0)
        scaled[key] = (int(round(re * factor)), int(round(im * factor)))
    return encode(scaled)


def set_diagonal(words, column, mantissa):
    words = list(words)
    _, _, shift = solver.unpack_entry(words[solver.upper_index(column, column)])
    words[solver.upper_index(column, column)] = (shift << 48) | (int(mantissa) & 0xFFFFFF)
    return words


def solve(words, filter_solve, conjugate=True):
    if filter_solve:
        return solver.solve_filter(words, conjugate)
    return solver.solve_alignment(words)


def flip(make, low, high, unknown, filter_solve, steps=60):
    """Bisect a parameter between a failing low and a passing high pivot of unknown. Returns both systems."""
    assert solve(make(low), filter_solve)["pivot_fail"][unknown]
    assert not solve(make(high), filter_solve)["pivot_fail"][unknown]
    for _ in range(steps):
        if isinstance(low, int) and high - low <= 1:
            break
        middle = (low + high) // 2 if isinstance(low, int) else (low + high) / 2
        if solve(make(middle), filter_solve)["pivot_fail"][unknown]:
            low = middle
        else:
            high = middle
    return make(low), make(high)


def threshold_systems(base):
    """Pairs of systems on both sides of the ratio test and of the 2^32 floor."""
    systems = []

    # Ratio: h2 of the filter solve (stored column 2) is mostly explained by h1 and h0 on an
    # oversampled signal, so lowering its diagonal word reaches 2^-10 of the diagonal well above the floor.
    _, _, shift = solver.unpack_entry(base[solver.upper_index(2, 2)])
    mantissa, _, _ = solver.unpack_entry(base[solver.upper_index(2, 2)])
    fails, passes = flip(lambda m: set_diagonal(base, 2, m), 1, mantissa, 3, True)
    systems += [("ratio fail", fails), ("ratio pass", passes)]

    # Floors: the frequency and delay columns are nearly orthogonal to z(n), so scaling one down
    # takes its pivot to its floor (2^32, and 2^26 for the delay) while the ratio test still passes.
    fails, passes = flip(lambda gain: scale_column(base, 7, gain), 1e-4, 1.0, 1, False)
    systems += [("floor fail", fails), ("floor pass", passes)]
    fails, passes = flip(lambda gain: scale_column(base, 6, gain), 1e-6, 1.0, 2, False)
    systems += [("delay floor fail", fails), ("delay floor pass", passes)]
    return systems


def pivot_values(words, filter_solve, result, first):
    """(a0, acc) of every pivot, rebuilt from the model's stored L and P (P(j, 0) from its first write)."""
    columns = solver.FILTER_COLUMNS if filter_solve else solver.ALIGN_COLUMNS
    a_shift = 44 - result["block_length"]
    values = []
    for j, column in enumerate(columns):
        a0 = solver.wrap(solver.term_sum(solver.entry_terms(words, column, column), a_shift)[0])
        acc = a0
        for k in range(j):
            l_re, l_im, _ = solver.unpack_entry(result["memory"][solver.L_BASE + solver.off_index(k, j)])
            p_re, p_im, _ = solver.unpack_entry(first[solver.P_BASE + solver.off_index(k, j)])
            acc -= (l_re * p_re + l_im * p_im) << 4
        values.append((a0, solver.wrap(acc)))
    return values


def check_threshold(name, unknown, floor_value, values):
    """The pair of a threshold case must lie on both sides of the test it is named after."""
    a0, acc = values[unknown]
    ratio = 1024 * acc - a0
    floor = acc - floor_value
    print("    unknown %d: acc 2^10 - a0 = %d (%.3g of a0), acc - floor = %d (%.3g of the floor)" % (
        unknown, ratio, ratio / a0, floor, floor / floor_value))
    if name.startswith("ratio"):
        good = floor > 0 and (ratio < 0) == name.endswith("fail") and abs(ratio) < a0 >> 10
    else:
        good = ratio > 0 and (floor < 0) == name.endswith("fail") and abs(floor) < floor_value >> 8
    if not good:
        raise SystemExit("%s does not sit next to its threshold" % name)


# Expected writes

def expected_memory(words, filter_solve, result):
    """Final u_system words 64 to 127, and the count and first value of the writes to each."""
    columns = solver.FILTER_COLUMNS if filter_solve else solver.ALIGN_COLUMNS
    size = len(columns)
    final = {address: fill_word(address) for address in range(64, 128)}
    final.update(result["memory"])
    count = {address: 0 for address in range(64, 128)}
    first = {address: 0 for address in range(64, 128)}
    for address in result["memory"]:
        count[address] = 1
        first[address] = result["memory"][address]

    # P(i, 0) is written first where x_i goes later
    a_shift = 44 - result["block_length"]
    for i in range(1, size):
        address = solver.P_BASE + solver.off_index(0, i)
        if address < solver.X_BASE + size:
            re, im = solver.term_sum(solver.entry_terms(words, columns[i], columns[0]), a_shift)
            count[address] = 2
            first[address] = solver.pack_fixed(solver.narrow(solver.wrap(re), 22), solver.narrow(solver.wrap(im), 22))
    return final, count, first


def expected_cycles(filter_solve, result):
    columns = solver.FILTER_COLUMNS if filter_solve else solver.ALIGN_COLUMNS
    zero = [j for j in range(len(columns))
            if result["pivot_fail"][j] or solver.unpack_entry(result["memory"][solver.D_BASE + j])[0] == 0]
    total, _ = solver_schedule.simulate(solver_schedule.subsystem_ops(columns, 1), zero)
    return total


def solve_lines(name, words, filter_solve, conjugate):
    result = solve(words, filter_solve, conjugate)
    cycles = expected_cycles(filter_solve, result)
    if cycles > BUDGET[filter_solve]:
        raise SystemExit("%s: the schedule gives %d cycles, over the budget" % (name, cycles))
    final, count, first = expected_memory(words, filter_solve, result)

    tau = 0 if filter_solve else result["tau_step"]
    small = True if filter_solve else result["step_small"]
    fail = result["pivot_fail"]
    flags = sum(int(bit) << j for j, bit in enumerate(fail)) | (int(small) << 7) | (int(result["singular"]) << 8) | \
        (int(result["freq_small"]) << 9)

    lines = ["// %s, %s%s" % (name, "filter" if filter_solve else "alignment",
                              "" if not filter_solve or conjugate else " without conjugate taps")]
    lines.append("%016x" % ((cycles << 16) | (int(conjugate) << 1) | int(filter_solve)))
    lines += ["%016x" % word for word in words]
    for tap in result["taps"]:
        lines.append("%016x" % (((int(tap[1]) & 0xFFFF) << 16) | (int(tap[0]) & 0xFFFF)))
    lines.append("%016x" % (tau & 0x3FFFFFF))
    lines.append("%016x" % (result["freq_step"] & 0xFFFFFFFF))
    lines.append("%016x" % flags)
    lines += ["%016x" % final[address] for address in range(64, 128)]
    lines += ["%016x" % ((count[address] << 56) | first[address]) for address in range(64, 128)]
    assert len(lines) == SOLVE_WORDS + 1
    summary = "%-24s %-9s conj=%d fail=%s singular=%d tau=%d freq=%d small=%d%d cycles=%d" % (
        name, "filter" if filter_solve else "alignment", int(conjugate), "".join("1" if bit else "0" for bit in fail),
        int(result["singular"]), tau, result["freq_step"], int(small), int(result["freq_small"]), cycles)
    return lines, summary, result, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="vector file to write")
    args = parser.parse_args()

    systems = unit_systems() + case_systems()
    systems.append(("all zero", [0] * 44))
    systems += threshold_systems(systems[0][1])

    lines = []
    seen = {}
    count = 0
    for name, words in systems:
        for filter_solve, conjugate in ((False, True), (True, True), (True, False)):
            solve_text, summary, result, first = solve_lines(name, words, filter_solve, conjugate)
            lines += solve_text
            count += 1
            print(summary)
            if name.startswith("ratio") and filter_solve and conjugate:
                check_threshold(name, 3, solver.PIVOT_FLOOR, pivot_values(words, filter_solve, result, first))
            if name.startswith("floor") and not filter_solve:
                check_threshold(name, 1, solver.PIVOT_FLOOR, pivot_values(words, filter_solve, result, first))
            if name.startswith("delay floor") and not filter_solve:
                check_threshold(name, 2, solver.DELAY_FLOOR, pivot_values(words, filter_solve, result, first))
            fail = result["pivot_fail"]
            if not filter_solve:
                seen["h1 fails"] = seen.get("h1 fails", 0) + int(fail[0])
                seen["g1 fails"] = seen.get("g1 fails", 0) + int(fail[4] and not fail[0])
                seen["no pivot fails"] = seen.get("no pivot fails", 0) + int(not any(fail))
                seen["delay limited"] = seen.get("delay limited", 0) + int(abs(result["tau_step"]) == 1 << 15)
    with open(args.out, "w") as handle:
        handle.write("// generated by tests/unit/solver/gen_vectors.py from model/solver.py and model/solver_schedule.py\n")
        handle.write("%016x\n" % count)
        handle.write("\n".join(lines) + "\n")

    print("%d systems, %d solves in %s" % (len(systems), count, args.out))
    for key in sorted(seen):
        print("alignment solves with %s: %d" % (key, seen[key]))
    missing = [key for key in ("h1 fails", "g1 fails", "no pivot fails") if not seen.get(key)]
    if missing:
        raise SystemExit("no alignment solve with " + ", ".join(missing))


if __name__ == "__main__":
    main()
