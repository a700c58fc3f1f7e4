#!/usr/bin/env python3
"""Alignment cases of the split solve: outcome, delay, frequency and error power of each, and a noise-seed run."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frontend as frontend_module  # noqa: E402
from datapath import residual_energy  # noqa: E402
from fixed import to_signed  # noqa: E402
from frontend import frontend  # noqa: E402
from orxeq import (CONVERGED, DIVERGE_SHIFT, DIVERGED, NOT_CONVERGED, SINGULAR, UNIT_TAPS, add_freq,  # noqa: E402
                   add_tau, output_pass, peak_lag, run_job, run_split_job, sweep)
from solver import solve_alignment, solve_filter  # noqa: E402
from stimulus import SAMPLES, Waveform, quantize, reference, tau_word  # noqa: E402

ALIGN_NAMES = ("h1", "freq", "delay", "hs", "g1")
FILTER_NAMES = ("h1", "freq", "h0", "h2", "g1", "g0", "g2")
ONE_64TH = 1.0 / 64
FREQ_LIMIT = 1e-5
FLOOR_MARGIN = 0.5
OFFSET_MARGIN = 1.0
WORKLOAD_OFFSET = 0.03
WINDOW_CASES = ("clean_2", "clean_4", "lag_5", "nco_pivot", "window_d0", "window_d40")


def exact_derotate(obs, freq):
    """z(n) = y(n) exp(-j f (n - 512)) without the table's phase steps, for the --exact-rotation figures."""
    radians = to_signed(int(freq), 32) * 2 * math.pi / 2 ** 32
    rotated = (obs[:, 0] + 1j * obs[:, 1]) * np.exp(-1j * radians * (np.arange(len(obs)) - SAMPLES // 2))
    parts = np.stack([rotated.real, rotated.imag], axis=-1)
    return np.clip(np.round(parts), -32767, 32767).astype(np.int64)


def observation(wave, noise_rng, delay, gain=0.8, phase=0.0, freq=0.0, image=0.0, echoes=(), noise_db=-45.0):
    """The channel of stimulus.py with its noise drawn from its own generator."""
    times = np.arange(SAMPLES, dtype=float)
    received = wave.at(times - delay)
    for lag, weight in echoes:
        received = received + weight * wave.at(times - delay + lag)
    received = received * gain * np.exp(1j * (phase + freq * (times - SAMPLES // 2)))
    received = received + image * np.conj(received)
    power = np.mean(np.abs(received) ** 2)
    sigma = np.sqrt(power * 10 ** (noise_db / 10) / 2)
    received = received + sigma * (noise_rng.standard_normal(SAMPLES) + 1j * noise_rng.standard_normal(SAMPLES))
    return quantize(received)


class Case:
    """A capture pair and what its job must show.

    check is "accuracy" (converged without SINGULAR, delay and frequency within limits, and repeated over the noise
    seeds), "floor" (accuracy, and the error power at the floor), "offset" (at least two refinements, frequency within
    limits and the error power within 1 dB of the floor), "no singular" (no SINGULAR or DIVERGED, delay and frequency
    within limits and the error power within 1 dB of the floor), "singular" (SINGULAR with the start parameters kept),
    "two refinements" (converged in exactly two) or "figures" (recorded only). rms is the level of the reference, and
    the observation's gain is relative to it.
    """

    def __init__(self, name, text, seed, delay, start, sps=2, order=4, zero=False, check="accuracy", rms=0.3,
                 **channel):
        self.name = name
        self.text = text
        self.seed = seed
        self.delay = delay
        self.start = start
        self.sps = sps
        self.order = order
        self.zero = zero
        self.check = check
        self.rms = rms
        self.channel = channel
        self.freq = channel.get("freq", 0.0)

    def capture(self, noise_seed=None):
        rng = np.random.default_rng(self.seed)
        wave = Waveform(rng, self.order, self.rms, sps=self.sps)
        noise_rng = rng if noise_seed is None else np.random.default_rng([self.seed, noise_seed])
        obs = observation(wave, noise_rng, self.delay, **self.channel)
        if self.zero:
            obs = np.zeros_like(obs)
        return reference(wave), obs, tau_word(self.start), 0


CASES = [
    Case("clean_2", "QPSK, 2 samples a symbol, start 0.3 late", 11, 3.27, 3.57, gain=0.8, phase=0.3),
    Case("clean_4", "QPSK, 4 samples a symbol, start 0.3 late", 12, 3.27, 3.57, sps=4, gain=0.8, phase=0.3),
    Case("lo_0", "LO offset 1e-4, LO phase 0 deg", 301, 4.5, 4.5, freq=1e-4, phase=0.0, check="floor"),
    Case("lo_90", "LO offset 1e-4, LO phase 90 deg", 302, 4.5, 4.5, freq=1e-4, phase=math.pi / 2, check="floor"),
    Case("lo_180", "LO offset 1e-4, LO phase 180 deg", 303, 4.5, 4.5, freq=1e-4, phase=math.pi, check="floor"),
    Case("lo_270", "LO offset 1e-4, LO phase 270 deg", 304, 4.5, 4.5, freq=1e-4, phase=1.5 * math.pi, check="floor"),
    Case("echo_0.1", "symmetric echo 0.1 at +-1", 401, 6.25, 6.25, phase=-0.4, echoes=((1, 0.1), (-1, 0.1))),
    Case("echo_0.3", "symmetric echo 0.3 at +-1", 402, 6.25, 6.25, phase=-0.4, echoes=((1, 0.3), (-1, 0.3))),
    Case("lag_5", "start 4.85 early, peak at lag +5", 1201, 3.25, -1.6, phase=0.1),
    Case("nco_pivot", "LO offset 0.2 rad over the capture", 1001, 5.0, 5.0, freq=0.2 / SAMPLES, check="floor"),
    Case("freq_2", "start at the delay, LO offset 1e-4, 2 samples a symbol", 21, 2.6, 2.6, freq=1e-4, phase=1.0,
         check="floor"),
    Case("freq_4", "start at the delay, LO offset 1e-4, 4 samples a symbol", 22, 2.6, 2.6, sps=4, freq=1e-4,
         phase=1.0, check="floor"),
    Case("window_d0", "D = 0, start 0.25 early", 31, 0.35, 0.1, phase=0.5),
    Case("window_d40", "D = 40, start 0.3 early", 32, 40.3, 40.0, phase=0.5),
    Case("image", "IQ image -26 dB, start 0.2 late", 41, 2.4, 2.6, phase=0.2, image=0.05),
    Case("asym_2", "echo 0.3 one sample late, 2 samples a symbol", 51, 3.4, 3.4, phase=0.2, echoes=((-1, 0.3),),
         check="figures"),
    Case("asym_4", "echo 0.3 one sample late, 4 samples a symbol", 52, 3.4, 3.4, sps=4, phase=0.2,
         echoes=((-1, 0.3),), check="figures"),
    Case("bpsk_lo", "real BPSK, LO offset 1e-4, LO phase 0.7", 501, 2.5, 2.5, order=2, phase=0.7, freq=1e-4),
    Case("clean_8", "QPSK, 8 samples a symbol, start 0.3 late", 13, 3.27, 3.57, sps=8, gain=0.8, phase=0.3,
         check="no singular"),
    Case("obs20_4", "observation 20 dB above the reference, start 0.3 early", 801, 3.3, 3.0, sps=4, rms=0.025,
         gain=10.0, phase=0.4),
    Case("obs30_4", "observation 30 dB above the reference, start 0.3 early", 802, 3.3, 3.0, sps=4,
         rms=0.25 / 10 ** 1.5, gain=10 ** 1.5, phase=0.4),
    Case("obs20_8", "observation 20 dB above the reference, start 0.3 early", 803, 3.3, 3.0, sps=8, rms=0.025,
         gain=10.0, phase=0.4),
    Case("obs30_8", "observation 30 dB above the reference, start 0.3 early", 804, 3.3, 3.0, sps=8,
         rms=0.25 / 10 ** 1.5, gain=10 ** 1.5, phase=0.4, check="figures"),
    Case("offset_2", "start at the delay, LO offset 1e-3", 701, 3.0, 3.0, freq=1e-3, phase=0.4, check="offset"),
    Case("offset_4", "start at the delay, LO offset 1e-3", 702, 3.0, 3.0, sps=4, freq=1e-3, phase=0.4,
         check="offset"),
    Case("offset3_2", "start at the delay, LO offset 3e-3", 703, 3.0, 3.0, freq=3e-3, phase=0.4, check="offset"),
    Case("offset3_4", "start at the delay, LO offset 3e-3", 704, 3.0, 3.0, sps=4, freq=3e-3, phase=0.4,
         check="offset"),
    Case("level_34", "both captures at -34 dBFS, start at the delay", 911, 3.25, 3.25, sps=4, rms=10 ** -1.7,
         gain=1.0, phase=0.4),
    Case("level_40", "both captures at -40 dBFS, start at the delay", 912, 3.25, 3.25, sps=4, rms=0.01, gain=1.0,
         phase=0.4, check="figures"),
    Case("level_46", "both captures at -46 dBFS, start at the delay", 913, 3.25, 3.25, sps=4, rms=10 ** -2.3,
         gain=1.0, phase=0.4, check="figures"),
    Case("lag_14", "start 14.3 early, outside the search range", 1202, 14.3, 0.0, sps=4, phase=0.1, check="figures"),
    Case("zero_obs", "observation all zero", 601, 1.0, 1.0, zero=True, check="singular"),
]

WORKLOAD = [
    Case("workload_%d" % number, "workload pair %d, start %+.2f off" % (number, WORKLOAD_OFFSET), seed, delay,
         delay + WORKLOAD_OFFSET, gain=0.7, phase=0.6, freq=2e-5, image=0.02, echoes=((1, 0.03),),
         check="two refinements")
    for number, (seed, delay) in enumerate(((101, 3.27), (102, 5.61), (103, -2.42)))
]


def failed_pivots(result):
    """Failed unknowns of the last refinement's alignment and filter solves."""
    step = result["trace"][-1]
    names = []
    for key, labels, prefix in (("pivot_fail", ALIGN_NAMES, "a:"), ("filter_pivot_fail", FILTER_NAMES, "f:")):
        failed = [label for label, fail in zip(labels, step.get(key, ())) if fail]
        if failed:
            names.append(prefix + " ".join(failed))
    return ", ".join(names) or "none"


def status(flags):
    names = [label for bit, label in ((CONVERGED, "converged"), (SINGULAR, "singular"),
                                      (NOT_CONVERGED, "not converged"), (DIVERGED, "diverged")) if flags & bit]
    return ", ".join(names) or "none"


def error_db(ref, obs, result):
    """Output residual over the window against the aligned reference energy there, in dB."""
    ops = frontend(ref, obs, result["tau"], result["freq"])
    energy = residual_energy(ops["xd"], np.zeros_like(ops["xd"]), ops["inside"])
    out_words, _ = output_pass(ref, obs, result["tau"], result["freq"], result["taps"], 3)
    yf = np.array([[to_signed(word >> 32, 16), to_signed(word >> 48, 16)] for word in out_words], dtype=np.int64)
    residual = residual_energy(ops["xd"], yf, ops["inside"])
    return 10 * math.log10(max(residual, 1) / max(energy, 1))


def measure(case, noise_seed=None, flow="split", windowed=True):
    ref, obs, delay_init, freq_init = case.capture(noise_seed)
    if windowed:
        result = run_job(ref, obs, delay_init, freq_init, flow=flow)
    else:
        result = run_split_job(ref, obs, delay_init, freq_init, windowed=False)
    tau = to_signed(result["tau"], 26) / 65536.0
    freq = to_signed(result["freq"], 32) * 2 * math.pi / 2 ** 32
    return dict(result=result, delay_error=tau - case.delay, freq_error=freq - case.freq,
                error_db=error_db(ref, obs, result), start_tau=delay_init, start_freq=freq_init)


def fixed_point_db(ref, obs, tau, freq):
    """Error power of one sweep and a filter solve at fixed tau and freq, in dB."""
    _, _, system = sweep(ref, obs, tau, freq, UNIT_TAPS, 3)
    final = solve_filter(system)
    _, out_residual = output_pass(ref, obs, tau, freq, final["taps"], 3)
    ops = frontend(ref, obs, tau, freq)
    energy = residual_energy(ops["xd"], np.zeros_like(ops["xd"]), ops["inside"])
    return 10 * math.log10(max(out_residual, 1) / max(energy, 1))


def floor_db(case):
    """Error power at the true delay and frequency, which the output should reach."""
    ref, obs, _, _ = case.capture()
    return fixed_point_db(ref, obs, tau_word(case.delay), int(round(case.freq * 2 ** 32 / (2 * math.pi))))


def best_fixed_delay(case, span=0.3, steps=31):
    """Error power of a filter solve at fixed delays around the job's result, and the best of them."""
    ref, obs, delay_init, freq_init = case.capture()
    job = run_job(ref, obs, delay_init, freq_init)
    centre = to_signed(job["tau"], 26)
    best = None
    for offset in np.linspace(-span, span, steps):
        tau = centre + int(round(offset * 65536))
        figure = fixed_point_db(ref, obs, tau, job["freq"])
        if best is None or figure < best[1]:
            best = (tau / 65536.0 - case.delay, figure)
    return best


def settled_changes(case, noise_seed, sweeps=6):
    """Relative residual changes between refinement sweeps once the alignment has settled.

    The refinements go on past convergence, so each change compares two sweeps whose parameters
    both fit to within the noise.
    """
    ref, obs, tau, freq = case.capture(noise_seed)
    tau = to_signed(tau, 26)
    taps = UNIT_TAPS.copy()
    residuals = []
    for _ in range(2 * sweeps):
        if len(residuals) == sweeps:
            break
        residual, corr, system = sweep(ref, obs, tau, freq, taps, 3)
        lag, _ = peak_lag(corr)
        if lag != 0:
            tau = add_tau(tau, lag << 16)
            continue
        residuals.append(residual)
        align = solve_alignment(system)
        taps = align["taps"]
        tau = add_tau(tau, align["tau_step"])
        freq = add_freq(freq, align["freq_step"])
    return [after / before - 1 for before, after in zip(residuals[3:], residuals[4:])]


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()


def table(header, rows):
    widths = [max(len(str(line[k])) for line in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, row(header, widths), rule] + [row(line, widths) for line in rows] + [rule]
    return "\n".join(lines)


def single_runs(cases):
    header = ["case", "status", "refinements", "lag moves", "failed pivots", "delay error", "freq error",
              "error dB", "floor dB", "meets"]
    rows = []
    misses = []
    for case in cases:
        figures = measure(case)
        result = figures["result"]
        if case.check == "singular":
            unchanged = result["tau"] == figures["start_tau"] and result["freq"] == figures["start_freq"]
            good = bool(result["flags"] & SINGULAR) and unchanged
            delay_text, freq_text, error_text, floor_text = ("unchanged" if unchanged else "moved"), "", "", ""
        else:
            floor = floor_db(case)
            good = (result["flags"] & CONVERGED and not result["flags"] & SINGULAR
                    and abs(figures["delay_error"]) < ONE_64TH and abs(figures["freq_error"]) < FREQ_LIMIT)
            near_floor = (not result["flags"] & DIVERGED and abs(figures["freq_error"]) < FREQ_LIMIT
                          and figures["error_db"] < floor + OFFSET_MARGIN)
            if case.check == "offset":
                good = near_floor and result["iterations"] >= 2
            if case.check == "no singular":
                good = near_floor and not result["flags"] & SINGULAR and abs(figures["delay_error"]) < ONE_64TH
            if case.check == "floor":
                good = good and figures["error_db"] < floor + FLOOR_MARGIN
            if case.check == "two refinements":
                good = result["flags"] == CONVERGED and result["iterations"] == 2
            delay_text = "%+.5f" % figures["delay_error"]
            freq_text = "%+.2e" % figures["freq_error"]
            error_text = "%.1f" % figures["error_db"]
            floor_text = "%.1f" % floor
        verdict = "figures" if case.check == "figures" else ("yes" if good else "no")
        if verdict == "no":
            misses.append(case.name)
        rows.append([case.name, status(result["flags"]), result["iterations"], result["lag_moves"],
                     failed_pivots(result), delay_text, freq_text, error_text, floor_text, verdict])
    return table(header, rows), misses


def seed_runs(cases, seeds):
    header = ["case", "seeds", "converged", "singular", "diverged", "most refinements", "worst delay error",
              "worst freq error", "worst error dB", "settled rms", "settled largest"]
    rows = []
    changes = []
    misses = []
    for case in cases:
        counts = dict(converged=0, singular=0, diverged=0)
        worst_delay = worst_freq = 0.0
        worst_db = -200.0
        most = 0
        settled = []
        for seed in range(1, seeds + 1):
            figures = measure(case, seed)
            result = figures["result"]
            counts["converged"] += bool(result["flags"] & CONVERGED)
            counts["singular"] += bool(result["flags"] & SINGULAR)
            counts["diverged"] += bool(result["flags"] & DIVERGED)
            most = max(most, result["iterations"])
            worst_delay = max(worst_delay, abs(figures["delay_error"]))
            worst_freq = max(worst_freq, abs(figures["freq_error"]))
            worst_db = max(worst_db, figures["error_db"])
            settled += settled_changes(case, seed)
        changes += settled
        if (counts["diverged"] or counts["singular"] or counts["converged"] < seeds or worst_delay >= ONE_64TH
                or worst_freq >= FREQ_LIMIT):
            misses.append(case.name)
        rows.append([case.name, seeds, counts["converged"], counts["singular"], counts["diverged"], most,
                     "%.5f" % worst_delay,
                     "%.2e" % worst_freq, "%.1f" % worst_db, "%.2f%%" % (100 * rms(settled)),
                     "%+.2f%%" % (100 * max(settled))])
    return table(header, rows), misses, changes


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=50, help="noise seeds per judged case, 0 to skip")
    parser.add_argument("--exact-rotation", action="store_true",
                        help="derotate exactly instead of through the quarter-wave table (not bit-exact)")
    args = parser.parse_args()
    if args.exact_rotation:
        frontend_module.derotate = exact_derotate

    rows = [[case.name, case.text, "%d" % case.sps, "%.2f" % case.delay, "%.2f" % case.start]
            for case in CASES + WORKLOAD]
    print("Cases\n")
    print(table(["case", "channel", "samples a symbol", "delay", "start"], rows))

    text, misses = single_runs(CASES + WORKLOAD)
    print("\nSingle runs\n")
    print(text)

    print("\nAsymmetric echo: best fixed delay for the six-tap filter\n")
    rows = []
    for case in CASES:
        if case.name.startswith("asym"):
            job = measure(case)
            best = best_fixed_delay(case)
            rows.append([case.name, "%+.5f" % job["delay_error"], "%.1f" % job["error_db"], "%+.5f" % best[0],
                         "%.1f" % best[1], "%.1f" % (job["error_db"] - best[1])])
    print(table(["case", "job delay error", "job error dB", "best delay error", "best error dB", "cost dB"], rows))

    print("\nPresent joint solve on the same captures\n")
    rows = []
    for case in CASES:
        if case.zero:
            continue
        joint = measure(case, flow="joint")
        result = joint["result"]
        rows.append([case.name, status(result["flags"]), len(result["trace"]), "%+.5f" % joint["delay_error"],
                     "%+.2e" % joint["freq_error"], "%.1f" % joint["error_db"]])
    print(table(["case", "status", "iterations", "delay error", "freq error", "error dB"], rows))

    print("\nSplit solve without the valid window\n")
    rows = []
    for case in CASES:
        if case.name in WINDOW_CASES:
            inside = measure(case)
            whole = measure(case, windowed=False)
            rows.append([case.name, status(whole["result"]["flags"]), "%+.5f" % whole["delay_error"],
                         "%.1f" % whole["error_db"], "%+.5f" % inside["delay_error"], "%.1f" % inside["error_db"]])
    print(table(["case", "whole capture status", "delay error", "error dB", "window delay error", "error dB"], rows))

    if args.seeds:
        judged = [case for case in CASES if case.check in ("accuracy", "floor")]
        text, seed_misses, changes = seed_runs(judged, args.seeds)
        print("\nNoise seeds at -45 dB\n")
        print(text)
        print("\nsettled residual changes: %d, rms %.2f%%, largest rise %+.2f%%, tolerance %.1f%%" % (
            len(changes), 100 * rms(changes), 100 * max(changes), 100.0 / (1 << DIVERGE_SHIFT)))
        misses += seed_misses

    print("\nmisses: %s" % (", ".join(misses) or "none"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
