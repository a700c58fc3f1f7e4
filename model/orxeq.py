"""Whole ORXEQ job: sweeps, peak search, solve, iteration rules and the output pass."""

import numpy as np

from datapath import corr_word, entry_sum, filter_pass, mac_job, residual_energy
from fixed import pack, to_signed, unpack
from frontend import frontend
from solver import system_word, solve

SAMPLES = 1024
SEGMENTS = 4
LAGS = 16
LAG_FIRST = -8
SYSTEM_JOBS = range(16, 60)
MAX_ITERATIONS = 3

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
    """Peak metric of one lag from its four u_corr words."""
    total = 0
    for word in words:
        re = to_signed(word, 32) >> 16
        im = to_signed(word >> 32, 32) >> 16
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


def sweep(ref, obs, tau, freq, taps, lanes):
    """One sweep with fixed parameters: residual energy, u_corr words and u_system words."""
    ops = frontend(ref, obs, tau, freq)
    residual = residual_energy(ops["xd"], filter_pass(ops, taps, lanes))

    corr = []
    for job in range(LAGS):
        segments = mac_job(job, ops)
        corr.append([corr_word(int(segments[s, 0]), int(segments[s, 1])) for s in range(SEGMENTS)])

    system = [system_word(*entry_sum(mac_job(job, ops))) for job in SYSTEM_JOBS]
    return residual, corr, system


def run_job(ref, obs, delay_init, freq_init, lanes=3):
    """Run one job on a capture pair. Returns output words, result registers and events."""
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
        residual, corr, system = sweep(ref, obs, tau, freq, taps, lanes)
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

    # Output pass with the final parameters
    ops = frontend(ref, obs, tau, freq)
    yf = filter_pass(ops, taps, lanes)
    out_residual = residual_energy(ops["xd"], yf)
    out_words = [(int(high) << 32) | int(low) for high, low in zip(pack(yf), pack(ops["xd"]))]

    iterations = len(trace)
    regs = dict(
        DELAY=tau & 0xFFFFFFFF,
        FREQ=freq & 0xFFFFFFFF,
        RESULT=flags | (iterations << 4),
        RESIDUAL=(last_residual >> 16) & 0xFFFFFFFF,
        OUT_RESIDUAL=(out_residual >> 16) & 0xFFFFFFFF,
    )
    for index in range(6):
        regs["TAP%d" % index] = int(pack(int(taps[index, 0]), int(taps[index, 1])))

    events = DONE | (flags & (SINGULAR | NOT_CONVERGED | DIVERGED))
    return dict(out=out_words, regs=regs, events=events, iterations=iterations, flags=flags,
                tau=tau, freq=freq, taps=taps, residual=last_residual, out_residual=out_residual,
                trace=trace)
