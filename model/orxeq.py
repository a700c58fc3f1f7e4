"""Whole ORXEQ job: sweeps, peak search, solve, iteration rules and the output pass."""

import numpy as np

from datapath import corr_word, entry_sum, filter_pass, mac_job, residual_energy
from fixed import pack, rhe_shift, sat, to_signed, unpack
from frontend import frontend
from solver import ALIGN_G1, solve, solve_alignment, solve_filter, system_word

SAMPLES = 1024
SEGMENTS = 4
LAGS = 16
LAG_FIRST = -8
SYSTEM_JOBS = range(16, 60)
MAX_ITERATIONS = 3
MAX_REFINEMENTS = 3
MAX_LAG_MOVES = 3

# A refinement sweep has diverged when its residual exceeds the previous one by more than a quarter of it
DIVERGE_SHIFT = 2

TAU_BITS = 26
TAU_MIN = -(1 << (TAU_BITS - 1))
TAU_MAX = (1 << (TAU_BITS - 1)) - 1

# RESULT and IRQ_STATUS bits
CONVERGED = 1 << 0
SINGULAR = 1 << 1
NOT_CONVERGED = 1 << 2
DIVERGED = 1 << 3
DONE = 1 << 0
OVERRUN = 1 << 4

UNIT_TAPS = np.array([[0, 0], [16384, 0], [0, 0], [0, 0], [0, 0], [0, 0]], dtype=np.int64)


def samples(capture):
    """A capture as int64 (1024, 2) [re, im], from packed words or from pairs."""
    array = np.asarray(capture, dtype=np.int64)
    if array.ndim == 1:
        array = unpack(array)
    return array


def add_tau(tau, step):
    """Delay update, saturated to the signed 26-bit register."""
    return max(TAU_MIN, min(TAU_MAX, tau + step))


def add_freq(freq, step):
    """Frequency update, modulo 2^32 like the phase it drives."""
    return to_signed(freq + step, 32)


def lag_metric(words):
    """Peak metric of one lag from its four u_corr words, each part rounded to 16 bits."""
    total = 0
    for word in words:
        re = sat(rhe_shift(to_signed(word, 32), 16), -32768, 32767)
        im = sat(rhe_shift(to_signed(word >> 32, 32), 16), -32768, 32767)
        total += re * re + im * im
    return total


def peak_lag(corr):
    """Winning lag: the first largest metric in order -8..+7, except that lag 0 wins a tie."""
    metrics = [lag_metric(corr[job]) for job in range(LAGS)]
    best = 0
    for job in range(1, LAGS):
        if metrics[job] > metrics[best]:
            best = job
    if metrics[-LAG_FIRST] == metrics[best]:
        best = -LAG_FIRST
    return best + LAG_FIRST, metrics


def sweep(ref, obs, tau, freq, taps, lanes, windowed=True):
    """One sweep with fixed parameters: residual energy, u_corr words and u_system words."""
    ops = frontend(ref, obs, tau, freq)
    inside = ops["inside"] if windowed else None
    residual = residual_energy(ops["xd"], filter_pass(ops, taps, lanes), inside)

    corr = []
    for job in range(LAGS):
        segments = mac_job(job, ops)
        corr.append([corr_word(int(segments[s, 0]), int(segments[s, 1])) for s in range(SEGMENTS)])

    system = [system_word(*entry_sum(mac_job(job, ops, windowed))) for job in SYSTEM_JOBS]
    return residual, corr, system


def output_pass(ref, obs, tau, freq, taps, lanes, windowed=True):
    """Output words and residual energy of the output pass."""
    ops = frontend(ref, obs, tau, freq)
    yf = filter_pass(ops, taps, lanes)
    out_residual = residual_energy(ops["xd"], yf, ops["inside"] if windowed else None)
    out_words = [(int(high) << 32) | int(low) for high, low in zip(pack(yf), pack(ops["xd"]))]
    return out_words, out_residual


def pivot_bits(pivot_fail):
    return sum(int(bool(fail)) << unknown for unknown, fail in enumerate(pivot_fail))


def result_registers(tau, freq, taps, flags, count, residual, out_residual):
    regs = dict(
        DELAY=tau & 0xFFFFFFFF,
        FREQ=freq & 0xFFFFFFFF,
        RESULT=flags | (count << 4),
        RESIDUAL=(residual >> 16) & 0xFFFFFFFF,
        OUT_RESIDUAL=(out_residual >> 16) & 0xFFFFFFFF,
    )
    for index in range(6):
        regs["TAP%d" % index] = int(pack(int(taps[index, 0]), int(taps[index, 1])))
    return regs


def run_job(ref, obs, delay_init, freq_init, lanes=3, flow="split"):
    """Run one job on a capture pair. Returns output words, result registers and events.

    flow "split" is the alignment and filter solve over the valid window. flow "joint" is the
    previous joint 8-unknown increment solve over the whole capture, kept for the before figures.
    """
    if flow == "joint":
        return run_joint_job(ref, obs, delay_init, freq_init, lanes)
    if flow != "split":
        raise ValueError(flow)
    return run_split_job(ref, obs, delay_init, freq_init, lanes)


def run_split_job(ref, obs, delay_init, freq_init, lanes=3, windowed=True):
    # windowed=False sums over the whole capture, which only the window comparison uses
    ref = samples(ref)
    obs = samples(obs)
    tau = to_signed(int(delay_init), TAU_BITS)
    freq = to_signed(int(freq_init), 32)
    taps = UNIT_TAPS.copy()

    flags = 0
    refinements = 0
    lag_moves = 0
    align_fail = ()
    filter_fail = ()
    previous = None
    trace = []

    while True:
        residual, corr, system = sweep(ref, obs, tau, freq, taps, lanes, windowed)
        lag, metrics = peak_lag(corr)
        step = dict(tau=tau, freq=freq, residual=residual, lag=lag)
        trace.append(step)

        # Lag move, not a refinement
        if lag != 0:
            if lag_moves == MAX_LAG_MOVES:
                flags |= NOT_CONVERGED
                break
            lag_moves += 1
            tau = add_tau(tau, lag << 16)
            previous = None
            continue

        # Residual rose beyond the tolerance: back to the parameters of the previous refinement sweep
        if previous is not None and residual > previous["residual"] + (previous["residual"] >> DIVERGE_SHIFT):
            tau, freq, taps = previous["tau"], previous["freq"], previous["taps"]
            flags |= DIVERGED
            break
        previous = dict(tau=tau, freq=freq, taps=taps.copy(), residual=residual)
        refinements += 1

        align = solve_alignment(system)
        step.update(refinement=refinements, tau_step=align["tau_step"], freq_step=align["freq_step"],
                    step_small=align["step_small"], freq_small=align["freq_small"], pivot_fail=align["pivot_fail"],
                    align_taps=align["taps"])
        align_fail = align["pivot_fail"]
        if align["singular"]:
            flags |= SINGULAR

        # A muted observation: no filter solve, because its subsystem lacks the reference's column and would
        # fit the noise
        if align["main_failed"]:
            taps = align["taps"]
            flags |= NOT_CONVERGED
            break

        ends = align["converged"] or refinements == MAX_REFINEMENTS
        if not ends:
            taps = align["taps"]
            tau = add_tau(tau, align["tau_step"])
            freq = add_freq(freq, align["freq_step"])
            continue

        # Last refinement: the filter solve sets the output taps and frequency, the delay stays
        final = solve_filter(system, conjugate=not align["pivot_fail"][ALIGN_G1])
        step.update(filter_freq_step=final["freq_step"], filter_pivot_fail=final["pivot_fail"])
        filter_fail = final["pivot_fail"]
        if final["singular"]:
            flags |= SINGULAR
        taps = final["taps"]
        freq = add_freq(freq, final["freq_step"])
        flags |= CONVERGED if align["converged"] else NOT_CONVERGED
        break

    out_words, out_residual = output_pass(ref, obs, tau, freq, taps, lanes, windowed)
    last_residual = trace[-1]["residual"]
    count = refinements | (lag_moves << 2)
    regs = result_registers(tau, freq, taps, flags, count, last_residual, out_residual)
    regs["PIVOTS"] = pivot_bits(align_fail) | (pivot_bits(filter_fail) << 8)
    events = DONE | (flags & (SINGULAR | NOT_CONVERGED | DIVERGED))
    return dict(out=out_words, regs=regs, events=events, iterations=refinements, lag_moves=lag_moves,
                flags=flags, tau=tau, freq=freq, taps=taps, residual=last_residual, out_residual=out_residual,
                trace=trace)


def run_joint_job(ref, obs, delay_init, freq_init, lanes=3):
    ref = samples(ref)
    obs = samples(obs)
    tau = to_signed(int(delay_init), TAU_BITS)
    freq = to_signed(int(freq_init), 32)
    taps = UNIT_TAPS.copy()

    flags = 0
    previous = None
    last_residual = 0
    trace = []

    for iteration in range(1, MAX_ITERATIONS + 1):
        residual, corr, system = sweep(ref, obs, tau, freq, taps, lanes, windowed=False)
        last_residual = residual
        lag, metrics = peak_lag(corr)
        step = dict(iteration=iteration, tau=tau, freq=freq, residual=residual, lag=lag)
        trace.append(step)

        # Residual rose: back to the parameters of the sweep before
        if previous is not None and residual > previous["residual"]:
            tau, freq, taps = previous["tau"], previous["freq"], previous["taps"]
            flags |= DIVERGED
            break

        previous = dict(tau=tau, freq=freq, taps=taps.copy(), residual=residual)

        if lag != 0:
            tau = add_tau(tau, lag << 16)
        else:
            result = solve(system, taps)
            step.update(tau_step=result["tau_step"], freq_step=result["freq_step"],
                        step_small=result["step_small"], pivot_fail=result["pivot_fail"])
            taps = np.asarray(result["new_taps"], dtype=np.int64).reshape(6, 2)
            tau = add_tau(tau, result["tau_step"])
            freq = add_freq(freq, result["freq_step"])
            if result["singular"]:
                flags |= SINGULAR
            if result["step_small"] and not result["pivot_fail"][6]:
                flags |= CONVERGED
                break

        if iteration == MAX_ITERATIONS:
            flags |= NOT_CONVERGED

    out_words, out_residual = output_pass(ref, obs, tau, freq, taps, lanes, windowed=False)
    iterations = len(trace)
    regs = result_registers(tau, freq, taps, flags, iterations, last_residual, out_residual)
    events = DONE | (flags & (SINGULAR | NOT_CONVERGED | DIVERGED))
    return dict(out=out_words, regs=regs, events=events, iterations=iterations, flags=flags,
                tau=tau, freq=freq, taps=taps, residual=last_residual, out_residual=out_residual,
                trace=trace)
