#!/usr/bin/env python3
"""Job vectors for the sequencer unit bench, from the model's job flow on real and scripted captures."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import alignment_cases  # noqa: E402
import orxeq  # noqa: E402
from fixed import pack  # noqa: E402

REAL_CASES = ("workload_0", "lag_5", "clean_2", "freq_4", "bpsk_lo", "zero_obs", "lag_14")

# Cases checked against the cycle budget tables: two refinements (1) and the longest job (2)
BUDGET_CASES = {"workload_0": 1, "lag_14": 2}
NAME_CHARS = 16

ALIGN_UNKNOWNS = 5
FILTER_UNKNOWNS = 7
FILTER_CONJUGATE = (4, 5, 6)
H1, FREQ, DELAY, SYMMETRIC, G1 = range(5)
ALIGN_SINGULAR = (H1, FREQ, DELAY)
FILTER_SINGULAR = (0, 1)
SMALL_STEP = 64
SMALL_FREQ = 1 << 16
TAU_LIMIT = 32768
FREQ_LIMIT = 1 << 20


def tap_words(taps):
    return [int(pack(int(taps[index][0]), int(taps[index][1]))) & 0xFFFFFFFF for index in range(6)]


def pivot_bits(flags):
    return sum(1 << bit for bit, failed in enumerate(flags) if failed)


# Recording of one job

def record_job(ref, obs, delay_init, freq_init, scripted=None):
    """Run the model's split flow and record every sweep, solve and output pass that the sequencer sees."""
    steps = []
    names = ("sweep", "solve_alignment", "solve_filter", "output_pass")
    real = {name: getattr(orxeq, name) for name in names}
    use = dict(real)
    use.update(scripted or {})

    def sweep(ref, obs, tau, freq, taps, lanes, windowed=True):
        residual, corr, system = use["sweep"](ref, obs, tau, freq, taps, lanes, windowed)
        steps.append(dict(kind="sweep", tau=tau, freq=freq, taps=np.array(taps), residual=residual, corr=corr))
        return residual, corr, system

    def solve_alignment(system):
        result = use["solve_alignment"](system)
        steps.append(dict(kind="solve", solve_kind=0, conjugate=1, result=result))
        return result

    def solve_filter(system, conjugate=True):
        result = use["solve_filter"](system, conjugate)
        steps.append(dict(kind="solve", solve_kind=1, conjugate=int(conjugate), result=result))
        return result

    def output_pass(ref, obs, tau, freq, taps, lanes, windowed=True):
        words, residual = use["output_pass"](ref, obs, tau, freq, taps, lanes, windowed)
        steps.append(dict(kind="output", tau=tau, freq=freq, taps=np.array(taps), residual=residual))
        return words, residual

    for name, function in zip(names, (sweep, solve_alignment, solve_filter, output_pass)):
        setattr(orxeq, name, function)
    try:
        job = orxeq.run_split_job(ref, obs, delay_init, freq_init)
    finally:
        for name in names:
            setattr(orxeq, name, real[name])
    return job, steps


# Scripted outcomes, run through the model's own iteration rules

def corr_words(rng, lag, tie=None):
    """u_corr words whose peak is at lag. tie names a lag given the same metric as the peak."""
    corr = []
    for job in range(16):
        scale = 1 << 28 if job - 8 in (lag, tie) else 1 << 24
        words = []
        for segment in range(4):
            if tie is not None and job - 8 in (lag, tie):
                re, im = (3 << 26) + (segment << 16), -(5 << 25)
            else:
                re, im = (int(value) for value in rng.integers(-scale, scale, 2))
            words.append(((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF))
        corr.append(words)
    return corr


def corr_word(re, im):
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def placed_words(rng, placed):
    """u_corr words with small random parts, except at the lags in placed, which get the words given."""
    corr = []
    for job in range(16):
        if job - 8 in placed:
            words = list(placed[job - 8])
            corr.append(words + [0] * (4 - len(words)))
        else:
            corr.append([corr_word(*(int(part) for part in rng.integers(-(1 << 24), 1 << 24, 2)))
                         for segment in range(4)])
    return corr


def random_taps(rng, form):
    taps = np.zeros((6, 2), dtype=np.int64)
    for index in range(6):
        taps[index] = rng.integers(-32768, 32768, 2)
    if form == "alignment":
        taps[2] = taps[0]
        taps[3] = 0
        taps[5] = 0
    return taps


def scripted_job(rng, delay_init, freq_init, sweeps, aligns, filters, out_residual=0x1234_5678):
    """sweeps: (residual, lag[, tie or placed words]) each. aligns: dict(tau_step, freq_step, fail), with both small
    flags taken from the steps before their limits. filters: dict(freq_step, fail)."""
    sweeps = list(sweeps)
    aligns = list(aligns)
    filters = list(filters)

    def sweep(ref, obs, tau, freq, taps, lanes, windowed=True):
        residual, lag, *extra = sweeps.pop(0)
        if extra and isinstance(extra[0], dict):
            corr = placed_words(rng, extra[0])
        else:
            corr = corr_words(rng, lag, extra[0] if extra else None)
        assert orxeq.peak_lag(corr)[0] == lag
        return residual, corr, None

    def solve_alignment(system):
        outcome = aligns.pop(0)
        fail = [unknown in outcome.get("fail", ()) for unknown in range(ALIGN_UNKNOWNS)]
        taps = random_taps(rng, "alignment")
        tau_raw = outcome.get("tau_step", 0)
        freq_raw = outcome.get("freq_step", 0)
        if fail[H1]:
            taps[1] = 0
            tau_raw = 0
            freq_raw = 0
        step_small = abs(tau_raw) < SMALL_STEP
        freq_small = abs(freq_raw) < SMALL_FREQ
        return dict(taps=taps, tau_step=max(-TAU_LIMIT, min(TAU_LIMIT, tau_raw)),
                    freq_step=max(-FREQ_LIMIT, min(FREQ_LIMIT, freq_raw)), step_small=step_small,
                    freq_small=freq_small, pivot_fail=fail, singular=any(fail[unknown] for unknown in ALIGN_SINGULAR),
                    converged=step_small and freq_small and not fail[H1] and not fail[DELAY], main_failed=fail[H1])

    def solve_filter(system, conjugate=True):
        outcome = filters.pop(0)
        fail = [unknown in outcome.get("fail", ()) or (not conjugate and unknown in FILTER_CONJUGATE)
                for unknown in range(FILTER_UNKNOWNS)]
        taps = random_taps(rng, "filter")
        for unknown, tap in ((4, 4), (5, 3), (6, 5), (0, 1), (2, 0), (3, 2)):
            if fail[unknown]:
                taps[tap] = 0
        freq_raw = outcome.get("freq_step", 0)
        return dict(taps=taps, freq_step=max(-FREQ_LIMIT, min(FREQ_LIMIT, freq_raw)),
                    freq_small=abs(freq_raw) < SMALL_FREQ, pivot_fail=fail,
                    singular=any(fail[unknown] for unknown in FILTER_SINGULAR))

    def output_pass(ref, obs, tau, freq, taps, lanes, windowed=True):
        return [], out_residual

    blank = np.zeros((1024, 2), dtype=np.int64)
    job, steps = record_job(blank, blank, delay_init, freq_init,
                            dict(sweep=sweep, solve_alignment=solve_alignment, solve_filter=solve_filter,
                                 output_pass=output_pass))
    assert not sweeps and not aligns and not filters, "script not used up"
    return job, steps


def scripted_cases(rng):
    tau0 = 3 << 16
    small = dict(tau_step=40, freq_step=-1500)
    large = dict(tau_step=-9000, freq_step=70000)
    slow = dict(tau_step=-63, freq_step=-65536)
    yield "lag_moves_3", scripted_job(rng, tau0, 0, [(5000, 7), (5000, -8), (5000, 3), (4000, 0)], [small], [{}])
    yield "lag_refine", scripted_job(
        rng, tau0, 0, [(1000, 0), (800, 2), (9000, 0), (9000, -2), (700, 1), (650, 5)], [large, large], [])
    yield "three_refinements", scripted_job(
        rng, tau0, -200, [(1000, 0), (900, 0), (1100, 0)],
        [large, dict(tau_step=10, freq_step=5, fail=(DELAY,)), large], [dict(freq_step=-77)])
    yield "diverged_first", scripted_job(rng, tau0, 0, [(1003, 0), (1254, 0)], [large], [])
    yield "diverged_late", scripted_job(rng, tau0, 0, [(4000, 0), (1000, 0), (1500, 0)],
                                        [large, dict(large, fail=(G1,))], [])
    yield "tolerance_edge", scripted_job(rng, tau0, 0, [(1003, 0), (1253, 0)], [large, small], [{}])
    yield "tolerance_top", scripted_job(rng, tau0, 0, [(0xF000_0000_0003, 0), (0xFFFF_FFFF_FFFF, 0)],
                                        [large, small], [{}])
    yield "tolerance_carry", scripted_job(rng, tau0, 0, [(0x1FF_FFFF, 0), (0x27F_FFFE, 0)], [large, small], [{}])
    yield "lag_tie", scripted_job(rng, tau0, 0, [(1000, 0, -3), (900, 5, 7), (800, 0)], [large, small], [{}])
    yield "muted_late", scripted_job(rng, tau0, 3000, [(1000, 0), (900, 0)],
                                     [large, dict(large, fail=(H1,))], [])
    yield "g1_failed", scripted_job(rng, tau0, 0, [(1000, 0)], [dict(small, fail=(G1,))],
                                    [dict(freq_step=4096)])
    yield "filter_singular", scripted_job(rng, tau0, 0, [(1000, 0), (990, 0)], [large, small],
                                          [dict(freq_step=-4096, fail=(0,))])
    yield "freq_not_small", scripted_job(rng, tau0, 0, [(1000, 0), (990, 0)],
                                         [slow, dict(tau_step=-63, freq_step=65535)], [dict(freq_step=-3)])
    yield "freq_limited", scripted_job(rng, tau0, 0, [(1000, 0), (990, 0), (980, 0)],
                                       [dict(tau_step=1, freq_step=5 << 20), dict(tau_step=1, freq_step=-5 << 20),
                                        small], [dict(freq_step=3 << 20)])
    yield "side_pivots", scripted_job(rng, tau0, 0, [(1000, 0), (990, 0)],
                                      [dict(large, fail=(SYMMETRIC,)), dict(small, fail=(SYMMETRIC,))],
                                      [dict(fail=(2, 3, 5))])
    # After a job with failed pivots, one without a filter solve and one without any solve show the clearing
    yield "muted", scripted_job(rng, tau0, 3000, [(1000, 0)], [dict(large, fail=(H1, FREQ, SYMMETRIC, G1))], [])
    yield "lag_limit", scripted_job(rng, tau0, 100, [(5000, -1), (5000, 2), (5000, -3), (6000, 4)], [], [])
    yield "freq_pivot", scripted_job(rng, tau0, 0, [(1000, 0)], [dict(small, fail=(FREQ,))], [dict(fail=(1,))])
    yield "delay_pivot", scripted_job(rng, tau0, 0, [(1000, 0), (990, 0), (980, 0)],
                                      [dict(small, fail=(DELAY,)), dict(small, fail=(DELAY,)), small], [{}])
    yield "tau_high", scripted_job(rng, 0x1FC_0000, 0x7FFF_F000, [(1000, 7), (900, 0), (800, 0)],
                                   [dict(tau_step=32768, freq_step=0x10_0000), small], [dict(freq_step=0x10_0000)])
    yield "tau_low", scripted_job(rng, 0x203_0000, -0x7FFF_F000, [(1000, -8), (900, 0), (800, 0)],
                                  [dict(tau_step=-32768, freq_step=-0x10_0000), small],
                                  [dict(freq_step=-0x10_0000)])

    # Peak search on parts at a rounding edge
    # In each case the first lag named beats the second by less than one step of a single rounded part. A tie with
    # bit 16 odd turns the result under a floor, a tie with bit 16 even under rounding half up, and a part at
    # 0x7FFF8000 or above under a narrowing that wraps instead of saturating.
    half = 1 << 15
    yield "tie_odd_re", scripted_job(
        rng, tau0, 0, [(5000, 3, {3: [corr_word((2001 << 16) | half, 0)], 0: [corr_word(2001 << 16, 40 << 16)]}),
                       (4000, 0)], [small], [{}])
    yield "tie_odd_im", scripted_job(
        rng, tau0, 0, [(4000, 0, {0: [corr_word(40 << 16, -2000 << 16)], -2: [corr_word(0, -((2000 << 16) | half))]})],
        [small], [{}])
    yield "tie_even_re", scripted_job(
        rng, tau0, 0, [(5000, -5, {-5: [corr_word(2000 << 16, 40 << 16)], 0: [corr_word((2000 << 16) | half, 0)]}),
                       (4000, 0)], [small], [{}])
    yield "tie_even_im", scripted_job(
        rng, tau0, 0, [(4000, 0, {0: [corr_word(0, -((2001 << 16) | half))], 6: [corr_word(2001 << 16, 40 << 16)]})],
        [small], [{}])
    yield "part_saturated", scripted_job(
        rng, tau0, 0, [(4000, 0, {0: [corr_word(0x7FFF_0000, 200 << 16), corr_word(0, 0x7FFF_0000)],
                                  4: [corr_word(0x7FFF_8000, 0), corr_word(0, 0x7FFF_FFFF)]})],
        [small], [{}])


def real_cases():
    for case in alignment_cases.CASES + alignment_cases.WORKLOAD:
        if case.name in REAL_CASES:
            ref, obs, delay_init, freq_init = case.capture()
            yield case.name, record_job(ref, obs, delay_init, freq_init)


# Vector file

def write_case(out, name, job, steps, delay_init, freq_init):
    label = name.encode()[:NAME_CHARS].rjust(NAME_CHARS, b"\0").hex()
    budget = BUDGET_CASES.get(name, 0)
    out.write("1 %s %07x %08x %x\n" % (label, delay_init & 0x3FFFFFF, freq_init & 0xFFFFFFFF, budget))
    for step in steps:
        if step["kind"] == "sweep":
            lag, _ = orxeq.peak_lag(step["corr"])
            words = [word for job_words in step["corr"] for word in job_words]
            out.write("2 %07x %08x %s %012x %x\n" % (
                step["tau"] & 0x3FFFFFF, step["freq"] & 0xFFFFFFFF,
                " ".join("%08x" % word for word in tap_words(step["taps"])), step["residual"], lag + 8))
            out.write("  " + " ".join("%016x" % word for word in words) + "\n")
        elif step["kind"] == "solve":
            result = step["result"]
            tau_step = result.get("tau_step", 0) if step["solve_kind"] == 0 else 0
            step_small = result.get("step_small", True) if step["solve_kind"] == 0 else True
            out.write("3 %x %x %s %07x %08x %x %x %02x %x\n" % (
                step["solve_kind"], step["conjugate"], " ".join("%08x" % word for word in tap_words(result["taps"])),
                tau_step & 0x3FFFFFF, result["freq_step"] & 0xFFFFFFFF, int(step_small), int(result["freq_small"]),
                pivot_bits(result["pivot_fail"]), int(result["singular"])))
        else:
            out.write("4 %07x %08x %s %012x\n" % (
                step["tau"] & 0x3FFFFFF, step["freq"] & 0xFFFFFFFF,
                " ".join("%08x" % word for word in tap_words(step["taps"])), step["residual"]))
    regs = job["regs"]
    out.write("5 %08x %08x %08x %08x %08x %s %08x %x\n" % (
        regs["DELAY"], regs["FREQ"], regs["RESULT"], regs["RESIDUAL"], regs["OUT_RESIDUAL"],
        " ".join("%08x" % regs["TAP%d" % index] for index in range(6)), regs["PIVOTS"], job["events"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    args = parser.parse_args()

    rng = np.random.default_rng(2027)
    cases = []
    for name, (job, steps) in real_cases():
        cases.append((name, job, steps))
    for name, (job, steps) in scripted_cases(rng):
        cases.append((name, job, steps))

    with open(args.output, "w") as out:
        for name, job, steps in cases:
            first = steps[0]
            write_case(out, name, job, steps, first["tau"], first["freq"])
            flags = [flag for flag, bit in (("converged", 1), ("singular", 2), ("not converged", 4),
                                            ("diverged", 8)) if job["flags"] & bit]
            print("%-18s refinements %d  lag moves %d  sweeps %d  %s" % (
                name, job["iterations"], job["lag_moves"], len(job["trace"]), ", ".join(flags)))
        out.write("0\n")


if __name__ == "__main__":
    main()
